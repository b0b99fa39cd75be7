# ----------------------------------------------------------------------------
# gate_picture.tcl  Pictures of one bank's SRAM clock gates
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bank  $::env(PICTURE_BANK)
set macro [$block findInst "$bank.u_sram"]
if {$macro eq "NULL"} {
  error "gate_picture: no macro $bank.u_sram"
}

# Only the nets of the two gates keep their wires, and the gates are
# highlighted. The file read is a copy; nothing is written back.
set kept [dict create]
set regions {}
foreach {gate pin} {u_write_gate clk0 u_read_gate clk1} {
  set inst [$block findInst "$bank.$gate.u_cell"]
  if {$inst eq "NULL"} {
    error "gate_picture: no clock gate $bank.$gate"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set kept [[$iterm getNet] getName] 1
    }
  }
  gui::highlight_inst $inst 2
  lappend regions [list $inst [$macro findITerm $pin]]
}
foreach net [$block getNets] {
  if {![dict exists $kept [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Each picture spans the gate and its macro clock pin with 30 um around,
# widened to 4:3.
set margin [expr {30 * $dbu}]
set index 0
foreach region $regions {
  lassign $region inst iterm
  set gate_box [$inst getBBox]
  set pin_box  [$iterm getBBox]
  set x0 [expr {min([$gate_box xMin], [$pin_box xMin]) - $margin}]
  set y0 [expr {min([$gate_box yMin], [$pin_box yMin]) - $margin}]
  set x1 [expr {max([$gate_box xMax], [$pin_box xMax]) + $margin}]
  set y1 [expr {max([$gate_box yMax], [$pin_box yMax]) + $margin}]
  set width  [expr {max($x1 - $x0, ($y1 - $y0) * 4 / 3)}]
  set height [expr {$width * 3 / 4}]
  set x0 [expr {($x0 + $x1 - $width) / 2}]
  set y0 [expr {($y0 + $y1 - $height) / 2}]
  set area [lmap value [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]] {expr {double($value) / $dbu}}]
  save_image -area $area -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/li1 false} \
    -display_option {Layers/mcon false} \
    $::env(PICTURE_DIR)/gate$index.png
  puts [format "gate_picture: %s region %.1f %.1f %.1f %.1f um" [$inst getName] {*}$area]
  incr index
}
