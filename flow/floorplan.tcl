# ----------------------------------------------------------------------------
# floorplan.tcl  Keep-out, SRAM grid, channel limits and clock gates
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site_width  [[$row getSite] getWidth]
set site_height [[$row getSite] getHeight]

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value origin pitch} {
  return [expr {$origin + (($value - $origin) / $pitch) * $pitch}]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# Northeast fifth of the width by quarter of the height, snapped outward to
# the site and row grid so that rows end on its edge.
set keepout_llx [snap_down [expr {[$die xMax] - [$die dx] / 5}] [$core xMin] $site_width]
set keepout_lly [snap_down [expr {[$die yMax] - [$die dy] / 4}] [$core yMin] $site_height]
set keepout_urx [$die xMax]
set keepout_ury [$die yMax]

odb::dbBlockage_create $block $keepout_llx $keepout_lly $keepout_urx $keepout_ury
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $keepout_llx $keepout_lly $keepout_urx $keepout_ury
  }
}

# Rows under the keep-out, and the row below it, whose upper rail would
# otherwise run along the keep-out edge. They stop six sites short of it,
# since the met1 pins of cells at the edge itself came closer to its
# obstruction than the spacing rule allows.
set keepout_gap 6
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $keepout_lly || [$box xMax] <= $keepout_llx} {
    continue
  }
  set name    [$row getName]
  set site    [$row getSite]
  set orient  [$row getOrient]
  set origin  [$row getOrigin]
  set sites   [expr {($keepout_llx - [lindex $origin 0]) / $site_width - $keepout_gap}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \
      $orient HORIZONTAL $sites $site_width
  }
}

puts [format "Keep-out %.2f %.2f %.2f %.2f" \
  [expr {double($keepout_llx) / $dbu}] [expr {double($keepout_lly) / $dbu}] \
  [expr {double($keepout_urx) / $dbu}] [expr {double($keepout_ury) / $dbu}]]

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# Columns A, B, C run west to east and rows 0, 1, 2 south to north. Bank 0 of
# each buffer takes the west or south place of its pair.
# Instance names keep the netlist's escapes, as in buffer\[0\].u_bank_1.u_sram.
set sram_master  sky130_sram_1kbyte_1rw1r_32x256_8
set bank_pattern {buffer\\?\[(\d+)\\?\]\.u_bank_(\d+)}
set places {
  0,0 {A 2}  0,1 {B 2}
  1,0 {A 1}  1,1 {B 1}
  2,0 {A 0}  2,1 {B 0}
  3,0 {C 0}  3,1 {C 1}
}

set west_band      [microns 250]
set column_channel [microns 60]
set south_band     [microns 33]
set read_channel   [microns 80]
set write_channel  [microns 70]
set halo           [microns 10]
set min_row_span   [microns 14]

# The read data face of each SRAM sits 0.8 um beyond a multiple of 6.9 um,
# where routing was seen to pass.
set edge_grid   [microns 6.9]
set edge_offset [microns 0.8]

set master [[ord::get_db] findMaster $sram_master]
if {$master eq "NULL"} {
  error "floorplan: no LEF master $sram_master"
}
set macro_width  [$master getWidth]
set macro_height [$master getHeight]

proc grid_top {bottom height grid offset} {
  set top [expr {$bottom + $height}]
  return [expr {round(double($top - $offset) / $grid) * $grid + $offset}]
}

# Columns, flush with the core edge where the band beside them would hold
# rows narrower than taps allow
set column_x(A) [expr {[$core xMin] + $west_band}]
if {$column_x(A) - [$core xMin] - $halo < $min_row_span} {
  set column_x(A) [$core xMin]
}
set column_x(A) [snap_down $column_x(A) [$core xMin] $site_width]
set column_x(B) [snap_down [expr {$column_x(A) + $macro_width + $column_channel}] [$core xMin] $site_width]
set column_x(C) [snap_down [expr {$column_x(B) + $macro_width + $column_channel}] [$core xMin] $site_width]
if {[$core xMax] - ($column_x(C) + $macro_width) - $halo < $min_row_span} {
  set column_x(C) [expr {[$core xMax] - $macro_width}]
}

# Rows, with the read channel between rows 0 and 1. Row 1 is mirrored, so
# its read data face is the bottom edge, which is set 0.8 um below a
# multiple of 6.9 um. Its top edge then cuts a routing cell, and that edge
# faces the less crowded write channel.
set row_top(0) [grid_top [expr {[$core yMin] + $south_band}] $macro_height $edge_grid $edge_offset]
set row_top(1) [expr {round(double($row_top(0) + $read_channel + $edge_offset) / $edge_grid) * $edge_grid \
  - $edge_offset + $macro_height}]
set row_top(2) [grid_top [expr {$row_top(1) + $write_channel}] $macro_height $edge_grid $edge_offset]
if {$row_top(0) - $macro_height - [$core yMin] - $halo < $min_row_span} {
  set row_top(0) [expr {[$core yMin] + $macro_height}]
}
if {[$core yMax] - $row_top(2) - $halo < $min_row_span} {
  set row_top(2) [$core yMax]
}

# Read data faces north in rows 0 and 2 and south in row 1, so row 1 is
# mirrored about its horizontal axis and the supply bars stay vertical.
set row_orient(0) R0
set row_orient(1) MX
set row_orient(2) R0

set grid [$tech getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp $bank_pattern $name -> buffer bank]} {
    error "floorplan: SRAM $name does not match $bank_pattern"
  }
  if {![dict exists $places $buffer,$bank]} {
    error "floorplan: SRAM $name is buffer $buffer bank $bank, which has no place"
  }
  if {[dict exists $placed $buffer,$bank]} {
    error "floorplan: SRAM $name and [dict get $placed $buffer,$bank] share buffer $buffer bank $bank"
  }
  lassign [dict get $places $buffer,$bank] column grid_row
  set x [expr {$column_x($column) / $grid * $grid}]
  set y [expr {($row_top($grid_row) - $macro_height) / $grid * $grid}]
  $inst setOrient $row_orient($grid_row)
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set placed $buffer,$bank $name
  set box [$inst getBBox]
  puts [format "SRAM %-24s buffer %s bank %s at %s%s %-3s %9.3f %9.3f" $name $buffer $bank \
    $column $grid_row $row_orient($grid_row) \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
if {[dict size $placed] != [dict size $places]} {
  error "floorplan: [dict size $placed] SRAMs placed, [dict size $places] expected"
}

# ----------------------------------------------------------------------------
# Channel density
# ----------------------------------------------------------------------------
# The placer would fill the channels and bands between the SRAMs as densely
# as the open regions, and their horizontal tracks then overflow. A partial
# blockage keeps room there for the wires that pass through. The limits leave
# room for the capture and write registers at the SRAM pins and keep other
# logic out: the north band and the write channel carry the most buses for
# their size, so they get the lowest limits. The east mouth of the read
# channel, where the read data of six banks turn toward the crossbar, and the
# corner of the keep-out, past which the queue managers reach the arbiter,
# get limits of their own. So does the upper half of the strip east of C1,
# where the wires from the north of the east region down to the crossbar,
# egress ports and link pins pass, to keep the match arbiter's dense
# wiring out of their way.
set edge(A) $column_x(A)
set edge(B) $column_x(B)
set edge(C) $column_x(C)
foreach column {A B C} {
  set edge(${column}r) [expr {$column_x($column) + $macro_width}]
}
foreach grid_row {0 1 2} {
  set bottom($grid_row) [expr {$row_top($grid_row) - $macro_height}]
}
set channels [list \
  "south band"    20.0  $edge(A)  [$core yMin]  $edge(Cr) $bottom(0) \
  "read channel"  15.0  $edge(A)  $row_top(0)   $edge(Cr) $bottom(1) \
  "write channel" 10.0  $edge(A)  $row_top(1)   $edge(Br) $bottom(2) \
  "north band"     5.0  $edge(A)  $row_top(2)   $edge(Br) [$core yMax] \
  "A-B row 0"     20.0  $edge(Ar) $bottom(0)    $edge(B)  $row_top(0) \
  "A-B row 1"     20.0  $edge(Ar) $bottom(1)    $edge(B)  $row_top(1) \
  "A-B row 2"     20.0  $edge(Ar) $bottom(2)    $edge(B)  $row_top(2) \
  "B-C row 0"     10.0  $edge(Br) $bottom(0)    $edge(C)  $row_top(0) \
  "B-C row 1"     10.0  $edge(Br) $bottom(1)    $edge(C)  $row_top(1) \
  "read mouth"    30.0  $edge(Cr) [expr {$row_top(0) - $halo}] [expr {$edge(Cr) + [microns 60]}] \
                        [expr {$bottom(1) + $halo}] \
  "keep-out west" 10.0  [expr {$keepout_llx - [microns 60]}] [expr {$keepout_lly - [microns 30]}] \
                        $keepout_llx [expr {$keepout_lly + [microns 60]}] \
  "keep-out south" 10.0 $keepout_llx [expr {$keepout_lly - [microns 60]}] \
                        [expr {$keepout_llx + [microns 120]}] $keepout_lly \
  "C1 east, upper" 30.0 $edge(Cr) [expr {($bottom(1) + $row_top(1)) / 2}] [$core xMax] $row_top(1)]
foreach {name density x1 y1 x2 y2} $channels {
  if {$x2 - $x1 <= 0 || $y2 - $y1 <= 0} {
    continue
  }
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setMaxDensity $density
  puts [format "Channel %-13s %9.3f %9.3f %9.3f %9.3f at most %.0f%%" $name \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $density]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Repair may remove or merge cells it sees as spare, so every clock gate is
# marked dont_touch here, before the first repair of the flow.
set clock_gates 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr clock_gates
  }
}
puts "Clock gates kept: $clock_gates"
