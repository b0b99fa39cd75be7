# ----------------------------------------------------------------------------
# stitch_fixed.tcl  Scan stitching, then port buffers and clock gates
# ----------------------------------------------------------------------------

# The port buffers follow the stitch, which connects the scan ports.
source [file join [file dirname [info script]] stitch.tcl]
source [file join [file dirname [info script]] fixed_cells.tcl]
