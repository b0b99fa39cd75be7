# ----------------------------------------------------------------------------
# eco2_picture.tcl  Pictures of the four changed port regions
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set channel [open $::env(PICTURE_CHANGED_NETS)]
set changed [split [string trim [read $channel]] \n]
close $channel

# Only the changed nets keep their wires here, and the spare cells are
# highlighted, so that the change stands out against the cells. The file
# read is a copy; nothing is written back.
set kept [dict create]
foreach name $changed {
  dict set kept $name 1
}
foreach net [$block getNets] {
  if {![dict exists $kept [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst $inst 2
  }
}

# Each port's region is the box of the pins of its new nets and of its
# lookup, framing and framing error registers, with 20 um around it.
set margin [expr {20 * $dbu}]
foreach port {0 1 2 3} {
  set iterms {}
  foreach name $changed {
    if {[regexp {^buffer\\\[(\d+)\\\]\.u_ingress\.framing_} $name -> number] && $number == $port} {
      lappend iterms {*}[[$block findNet $name] getITerms]
    }
  }
  foreach register {lookup_done framing_q count_framing_error} {
    set inst [$block findInst "buffer\\\[$port\\\].u_ingress.$register\$_DFF_PP0_"]
    if {$inst eq "NULL"} {
      error "eco2_picture: no register $register in port $port"
    }
    lappend iterms {*}[$inst getITerms]
  }
  if {[llength $iterms] == 0} {
    error "eco2_picture: no new net of port $port"
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set bounds [$iterm getBBox]
    lappend xs [$bounds xMin] [$bounds xMax]
    lappend ys [$bounds yMin] [$bounds yMax]
  }
  # The box widens to 4:3 about its centre, the shape of the tiles.
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  set width  [expr {max($x1 - $x0, ($y1 - $y0) * 4 / 3)}]
  set height [expr {max($y1 - $y0, $width * 3 / 4)}]
  set x0 [expr {max([$die xMin], min([$die xMax] - $width, ($x0 + $x1 - $width) / 2))}]
  set y0 [expr {max([$die yMin], min([$die yMax] - $height, ($y0 + $y1 - $height) / 2))}]
  set area [lmap value [list $x0 $y0 [expr {min([$die xMax], $x0 + $width)}] [expr {min([$die yMax], $y0 + $height)}]] \
              {expr {double($value) / $dbu}}]
  save_image -area $area -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/li1 false} \
    -display_option {Layers/mcon false} \
    $::env(PICTURE_DIR)/port$port.png
  puts [format "eco2_picture: port %d region %.0f %.0f %.0f %.0f um" $port {*}$area]
}
