# ----------------------------------------------------------------------------
# floorplan_90mhz.tcl  Floorplan of the 90 MHz grade
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan.tcl]

# ----------------------------------------------------------------------------
# Channel density of the grade
# ----------------------------------------------------------------------------
# The grade's arbiter and grant logic, mapped for the shorter period, pack
# the strip between the keep-out and the grant pins, and their wires west
# along the keep-out's south edge overflowed the gcells there by one track.
# A limit on that strip spreads the logic south over more rows.
set channels [list \
  "keep-out south, east" 45.0 [expr {$keepout_llx + [microns 120]}] [expr {$keepout_lly - [microns 60]}] \
                              [$core xMax] $keepout_lly]
foreach {name density x1 y1 x2 y2} $channels {
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setMaxDensity $density
  puts [format "Channel %-13s %9.3f %9.3f %9.3f %9.3f at most %.0f%%" $name \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $density]
}
