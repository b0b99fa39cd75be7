# ----------------------------------------------------------------------------
# bad_floorplan.tcl  Placed layouts that the floorplan check must fail
# ----------------------------------------------------------------------------

foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set dir   $::env(CASE_DIR)

# ----------------------------------------------------------------------------
# An SRAM turned a quarter, so its supply bars lie along the met5 straps
# ----------------------------------------------------------------------------
set turned ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set turned $inst
    break
  }
}
if {$turned eq ""} {
  error "bad_floorplan: no SRAM in $::env(CASE_DEF)"
}
set origin [$turned getLocation]
set status [$turned getPlacementStatus]
set orient [$turned getOrient]
$turned setPlacementStatus PLACED
$turned setOrient R90
$turned setLocation {*}$origin
$turned setPlacementStatus $status
puts "macro_r90: [$turned getName] turned R90"
write_def $dir/macro_r90.def
$turned setPlacementStatus PLACED
$turned setOrient $orient
$turned setLocation {*}$origin
$turned setPlacementStatus $status

# ----------------------------------------------------------------------------
# An ingress pin moved to the east edge
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x   [expr {double([$die xMax]) / $dbu}]
set y   [expr {double([$die yMin] + [$die dy] / 8) / $dbu}]
place_pin -pin_name {ing0_data[0]} -layer met3 -location [list $x $y] -force_to_die_boundary
puts "pin_side: ing0_data\[0\] moved to the east edge at y $y um"
write_def $dir/pin_side.def
