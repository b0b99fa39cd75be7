# ----------------------------------------------------------------------------
# tapcell.tcl  Row cuts at the SRAM halos, well taps
# ----------------------------------------------------------------------------

# Rows are cut 10 um clear of every SRAM, which makes the halo.
tapcell \
  -distance         14 \
  -tapcell_master   $::env(TAP_CELL_NAME) \
  -halo_width_x     10 \
  -halo_width_y     10
