# ----------------------------------------------------------------------------
# moved_port_buffer.tcl  Placed layout with one port buffer moved inward
# ----------------------------------------------------------------------------

foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port  $::env(CASE_PORT)
set shift [expr {round($::env(CASE_SHIFT_UM) * $dbu)}]

# The buffer is the one cell on the input's net, diodes apart.
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "moved_port_buffer: no connected port $port in $::env(CASE_DEF)"
}
set cells {}
foreach iterm [[$bterm getNet] getITerms] {
  if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
    lappend cells [$iterm getInst]
  }
}
if {[llength $cells] != 1} {
  error "moved_port_buffer: $port has [llength $cells] loads, not one buffer"
}
set buffer [lindex $cells 0]

# Ingress pins stand on the west edge, so the cell moves east, whole sites.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$buffer getLocation] x y
set status [$buffer getPlacementStatus]
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {$x + $shift / $site * $site}] $y
$buffer setPlacementStatus $status
puts [format "port_buffer_moved: %s of %s moved %.2f um east, %s" [$buffer getName] $port \
  [expr {double($shift / $site * $site) / $dbu}] [expr {[$buffer isFixed] ? "fixed" : "not fixed"}]]
write_def $::env(CASE_DIR)/port_buffer_moved.def
