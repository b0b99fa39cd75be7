# ----------------------------------------------------------------------------
# stitch.tcl  First placement and scan stitching
# ----------------------------------------------------------------------------

# The pins are fixed, so the stock flow skips this placement. Chains are
# stitched by location, so a quick placement without timing comes first.
global_placement -skip_io -density $::env(PLACE_DENSITY)

# The stitch moves the clock gates' test enables onto the scan_en tree, which
# their dont_touch mark forbids, so the mark is lifted around it.
set clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend clock_gates $inst
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]

foreach inst $clock_gates {
  $inst setDoNotTouch 1
}

# The stitch adds the scan_en tree after the supply nets were connected.
global_connect
