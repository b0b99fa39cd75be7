# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a placed or routed DEF
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps would hide the cells, so only the macros, cells, signal
# wires, blockages and pins are drawn. Cells under a few pixels are left
# out of a picture, so it is drawn large and scaled down afterwards.
save_image -width 2800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
