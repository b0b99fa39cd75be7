# ----------------------------------------------------------------------------
# bad_floorplan.tcl  Placed layouts that the floorplan check must fail
# ----------------------------------------------------------------------------

foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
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
# Two neighbouring ingress pins swapped
# ----------------------------------------------------------------------------
# The placer moves a pin off a track that another pin holds, so the first pin
# waits on a free track near the northwest corner during the swap.
set first  {ing1_data[4]}
set second {ing1_data[5]}
foreach name [list $first $second] {
  set box [[$block findBTerm $name] getBBox]
  lappend centres [list [expr {double([$box xMin]) / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
lassign $centres first_centre second_centre
set spare [list 0 [expr {double([$die yMax]) / $dbu - 10}]]

foreach {name location} [list $first $spare $second $first_centre $first $second_centre] {
  place_pin -pin_name $name -layer met3 -location $location -force_to_die_boundary
}
puts "pin_swap: $first at y [lindex $second_centre 1] um and $second at y [lindex $first_centre 1] um"
write_def $dir/pin_swap.def
foreach {name location} [list $first $spare $second $second_centre $first $first_centre] {
  place_pin -pin_name $name -layer met3 -location $location -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# An ingress pin moved to the east edge
# ----------------------------------------------------------------------------
set x   [expr {double([$die xMax]) / $dbu}]
set y   [expr {double([$die yMin] + [$die dy] / 8) / $dbu}]
place_pin -pin_name {ing0_data[0]} -layer met3 -location [list $x $y] -force_to_die_boundary
puts "pin_side: ing0_data\[0\] moved to the east edge at y $y um"
write_def $dir/pin_side.def
