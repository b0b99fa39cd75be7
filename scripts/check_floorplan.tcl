# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan targets
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set aspect_target       1.4
set aspect_tolerance    0.005
set keepout_width       0.20
set keepout_height      0.25
set utilization_target  45.0
set utilization_margin  2.0
set region_density_max  65.0
set halo                10.0
set column_channel      60.0
set read_channel        80.0
set write_channel       70.0
set channel_tolerance   0.10
set edge_grid           6.9
set edge_offset         0.8
set edge_tolerance      0.05
set scan_chain_count    8
set signal_layers       {met1 met2 met3 met4}
set supply_layers       {met1 met4 met5}
set supply_pin_layer    met5
set pin_tolerance       0.005
set max_routing_layer   met4
set min_routing_layer   met1
set clock_gate_master   sky130_fd_sc_hd__sdlclkp_*
set port_buffer_reach   50.0
set port_buffer_master  {__(buf|bufbuf|clkbuf|inv|clkinv)_\d+$}
set port_buffer_exempt  {clk_core clk_reg}

set sram_master  sky130_sram_1kbyte_1rw1r_32x256_8
set bank_pattern {buffer\\?\[(\d+)\\?\]\.u_bank_(\d+)}
set places {
  0,0 {A 2}  0,1 {B 2}
  1,0 {A 1}  1,1 {B 1}
  2,0 {A 0}  2,1 {B 0}
  3,0 {C 0}  3,1 {C 1}
}

# Read data (dout1) faces north in rows 0 and 2 and south in row 1
set row_orients {0 {R0 MY} 1 {MX R180} 2 {R0 MY}}
set def_orient  {R0 N MX FS MY FN R180 S R90 W R270 E MXR90 FW MYR90 FE}

# Side of each port, first match wins
set pin_sides {
  ing*       west
  lnk*       east
  req_*      east
  gnt*       east
  reg_*      south
  clk_*      south
  rst_*      south
  scan_*     south
  test_mode  south
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
array set tally {PASS 0 FAIL 0 NOTE 0 {NOT CHECKED} 0}

proc report {status item detail} {
  incr ::tally($status)
  puts "$status $item: $detail"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [um [lindex $box 0]] [um [lindex $box 1]] \
    [um [lindex $box 2]] [um [lindex $box 3]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc covers {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  return [expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ox2 >= $ix2 && $oy2 >= $iy2}]
}

proc clip {box limit} {
  lassign $box x1 y1 x2 y2
  lassign $limit lx1 ly1 lx2 ly2
  return [list [expr {max($x1, $lx1)}] [expr {max($y1, $ly1)}] [expr {min($x2, $lx2)}] [expr {min($y2, $ly2)}]]
}

# Area of the union of boxes, in square microns
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x2 <= $x1 || $y2 <= $y1} {
      continue
    }
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x1 [lindex $xs $i]
    set x2 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y1 [lindex $ys $j]
      set y2 [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        if {[covers $box [list $x1 $y1 $x2 $y2]]} {
          set area [expr {$area + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
          break
        }
      }
    }
  }
  return $area
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc bbox_of {object} {
  return [box_of [$object getBBox]]
}

# Routed shapes of a signal net, vias apart, as {layer x1 y1 x2 y2}
proc route_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set walker [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {![$shape isVia]} {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CHECK_LEFS CHECK_DEF CHECK_CONFIG CHECK_NETLIST CHECK_PIN_ORDER} {
  if {![info exists ::env($name)]} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}
# CHECK_SPARES_USED names the list of spare cells that a metal-only change
# has taken. Without it no spare is in use.
set used_list [expr {[info exists ::env(CHECK_SPARES_USED)] ? [list $::env(CHECK_SPARES_USED)] : {}}]
foreach path [concat $::env(CHECK_LEFS) [list $::env(CHECK_DEF) $::env(CHECK_CONFIG) $::env(CHECK_NETLIST) \
                                            $::env(CHECK_PIN_ORDER)] $used_list] {
  if {![file readable $path]} {
    puts "FAIL inputs: cannot read $path"
    exit 1
  }
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [box_of [$block getDieArea]]
set core  [box_of [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2
puts "check_floorplan: [file tail $::env(CHECK_DEF)], die [box_text $die], core [box_text $core]"

# Flow settings, from lines of the form 'export NAME = VALUE'
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {CORE_WIDTH CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y FLOORPLAN_FROZEN
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    report FAIL settings "no 'export $name = ...' line in [file tail $::env(CHECK_CONFIG)]"
  }
}
set frozen [expr {[dict exists $settings FLOORPLAN_FROZEN] && [dict get $settings FLOORPLAN_FROZEN] == 1}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die_width  [um [expr {$die_x2 - $die_x1}]]
set die_height [um [expr {$die_y2 - $die_y1}]]
set aspect     [expr {$die_width / $die_height}]
set detail     [format "%.2f x %.2f um, %.4f:1 (target %.1f:1 within %.1f%%)" $die_width $die_height \
  $aspect $aspect_target [expr {100 * $aspect_tolerance}]]
if {abs($aspect / $aspect_target - 1) <= $aspect_tolerance} {
  report PASS outline $detail
} else {
  report FAIL outline $detail
}

if {[dict exists $settings CORE_WIDTH] && [dict exists $settings CORE_MARGIN_Y]} {
  set expected_width  [expr {[dict get $settings CORE_WIDTH] + 2 * [dict get $settings CORE_MARGIN_X]}]
  set expected_height [expr {[dict get $settings CORE_HEIGHT] + 2 * [dict get $settings CORE_MARGIN_Y]}]
  set detail [format "outline %.2f x %.2f um, settings give %.2f x %.2f um" $die_width $die_height \
    $expected_width $expected_height]
  if {abs($die_width - $expected_width) < 0.01 && abs($die_height - $expected_height) < 0.01} {
    report PASS outline_settings $detail
  } else {
    report FAIL outline_settings $detail
  }
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
set macros      {}
set cells       {}
set cell_area   0.0
set tap_area    0.0
set unplaced    {}
set clock_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {$type eq "CORE_SPACER" || [string match *decap* [$master getName]]} {
    continue
  }
  if {[string match $clock_gate_master [$master getName]]} {
    incr clock_gates
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + $area}]
}

if {[llength $unplaced] == 0} {
  report PASS placed "every instance is placed"
} else {
  report FAIL placed "[llength $unplaced] instances unplaced, such as [lindex $unplaced 0]"
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
set keepout [list [expr {$die_x2 - round(($die_x2 - $die_x1) * $keepout_width)}] \
                  [expr {$die_y2 - round(($die_y2 - $die_y1) * $keepout_height)}] $die_x2 $die_y2]
puts "check_floorplan: keep-out [box_text $keepout]"

set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [covers [bbox_of $blockage] $keepout]} {
    set blocked 1
  }
}
if {$blocked} {
  report PASS keepout_blockage "a hard placement blockage covers the keep-out"
} else {
  report FAIL keepout_blockage "no hard placement blockage covers the keep-out"
}

set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [covers [box_of $box] $keepout]} {
      set found 1
    }
  }
  if {!$found} {
    lappend open_layers [$layer getName]
  }
}
# The final stage deletes every routing obstruction before it writes its
# DEF, so there the routes themselves are checked (keepout_wires).
set final [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL) == 1}]
if {$final && [llength [$block getObstructions]] == 0} {
  report {NOT CHECKED} keepout_obstructions "the final DEF holds no routing obstructions, since the final stage deletes them"
} elseif {[llength $open_layers] == 0} {
  report PASS keepout_obstructions "routing obstructions cover the keep-out on every routing layer"
} else {
  report FAIL keepout_obstructions "no obstruction over the keep-out on [join $open_layers {, }]"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [bbox_of $inst] $keepout]} {
    lappend intruders [$inst getName]
  }
}
if {[llength $intruders] == 0} {
  report PASS keepout_instances "no instance in the keep-out"
} else {
  report FAIL keepout_instances "[llength $intruders] instances in the keep-out, such as [lindex $intruders 0]"
}

set intruders {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [overlaps [box_of $wire] $keepout]} {
        lappend intruders "[$net getName] on [[$wire getTechLayer] getName] [box_text [box_of $wire]]"
      }
    }
  }
  foreach shape [route_shapes $net] {
    if {[overlaps [lrange $shape 1 4] $keepout]} {
      lappend intruders "[$net getName] on [lindex $shape 0] [box_text [lrange $shape 1 4]]"
    }
  }
}
if {[llength $intruders] == 0} {
  report PASS keepout_wires "no supply strap, rail or signal wire in the keep-out"
} else {
  report FAIL keepout_wires "[llength $intruders] wires in the keep-out, such as [lindex $intruders 0]"
}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
set sram_places [dict create]
set problems {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $sram_master} {
    lappend problems "$name is a [[$inst getMaster] getName]"
    continue
  }
  if {![regexp $bank_pattern $name -> buffer bank] || ![dict exists $places $buffer,$bank]} {
    lappend problems "$name names no buffer and bank of the grid"
    continue
  }
  if {[dict exists $sram_places $buffer,$bank]} {
    lappend problems "$name repeats buffer $buffer bank $bank"
    continue
  }
  dict set sram_places $buffer,$bank $inst
}
if {[dict size $sram_places] == [dict size $places] && [llength $problems] == 0} {
  report PASS sram_count "[dict size $sram_places] SRAMs, one for each bank of the four buffers"
} else {
  report FAIL sram_count "[dict size $sram_places] of [dict size $places] banks found; [join $problems {; }]"
}

# Orientation: a mirror of the drawn view at most, with read data to the right side
set problems {}
set fixed_problems {}
dict for {key inst} $sram_places {
  lassign [dict get $places $key] column row
  set orient [$inst getOrient]
  set shown  [dict get $def_orient $orient]
  if {$orient ni [dict get $row_orients $row]} {
    lappend problems "[$inst getName] at $column$row is $shown"
  }
  if {![$inst isFixed]} {
    lappend fixed_problems "[$inst getName] is [$inst getPlacementStatus]"
  }
}
set allowed [lmap row {0 1 2} {
  format "row %s %s" $row [join [lmap orient [dict get $row_orients $row] {dict get $def_orient $orient}] /]
}]
if {[llength $problems] == 0} {
  report PASS sram_orientation "every SRAM a mirror of its drawn view, read data to its channel ([join $allowed {, }])"
} else {
  report FAIL sram_orientation "[join $problems {; }] (allowed: [join $allowed {, }])"
}
if {[llength $fixed_problems] == 0} {
  report PASS sram_fixed "every SRAM is fixed"
} else {
  report FAIL sram_fixed [join $fixed_problems {; }]
}

# Grid: shared column x and row y, order, channel sizes and top edges
if {[dict size $sram_places] == [dict size $places]} {
  set problems {}
  set column_x [dict create]
  set row_y    [dict create]
  set column_right [dict create]
  set row_top  [dict create]
  dict for {key inst} $sram_places {
    lassign [dict get $places $key] column row
    lassign [bbox_of $inst] x1 y1 x2 y2
    foreach {table index value edge} [list column_x $column $x1 "west edge of column" \
        row_y $row $y1 "bottom of row" column_right $column $x2 "east edge of column" \
        row_top $row $y2 "top of row"] {
      if {[dict exists [set $table] $index] && [dict get [set $table] $index] != $value} {
        lappend problems "[$inst getName] is off the $edge $index"
      }
      dict set $table $index $value
    }
  }
  set gaps [list \
    "columns A-B" [expr {[dict get $column_x B] - [dict get $column_right A]}] $column_channel \
    "columns B-C" [expr {[dict get $column_x C] - [dict get $column_right B]}] $column_channel \
    "rows 0-1"    [expr {[dict get $row_y 1] - [dict get $row_top 0]}]        $read_channel \
    "rows 1-2"    [expr {[dict get $row_y 2] - [dict get $row_top 1]}]        $write_channel]
  set sizes {}
  foreach {name gap target} $gaps {
    set gap [um $gap]
    lappend sizes [format "%s %.1f um" $name $gap]
    if {abs($gap - $target) > $channel_tolerance * $target} {
      lappend problems [format "channel %s is %.1f um, target %.0f um" $name $gap $target]
    }
  }
  if {[llength $problems] == 0} {
    report PASS sram_grid "columns and rows aligned, channels [join $sizes {, }]"
  } else {
    report FAIL sram_grid [join $problems {; }]
  }

  # The read data face is the top edge in rows 0 and 2 and the bottom edge
  # in the mirrored row 1.
  set problems {}
  dict for {row top} $row_top {
    if {$row == 1} {
      set face_um [um [dict get $row_y $row]]
      set rest    [expr {fmod($face_um + $edge_offset, $edge_grid)}]
      set at_edge [expr {[dict get $row_y $row] == $core_y1}]
      set face    bottom
    } else {
      set face_um [um $top]
      set rest    [expr {fmod($face_um - $edge_offset, $edge_grid)}]
      set at_edge [expr {$top == $core_y2}]
      set face    top
    }
    set off [expr {min($rest, $edge_grid - $rest)}]
    if {!$at_edge && $off > $edge_tolerance} {
      lappend problems [format "row %s %s %.3f um is %.3f um off the grid" $row $face $face_um $off]
    }
  }
  if {[llength $problems] == 0} {
    report PASS sram_edges "read data faces $edge_offset um beyond a multiple of $edge_grid um (tops of rows 0 and 2, bottom of row 1), or at the core edge"
  } else {
    report FAIL sram_edges [join $problems {; }]
  }
}

# Halo: no standard cell within the halo of an SRAM
set halo_boxes {}
foreach inst $macros {
  lassign [bbox_of $inst] x1 y1 x2 y2
  set margin [expr {round($halo * $dbu)}]
  lappend halo_boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
set intruders {}
foreach inst $cells {
  set box [bbox_of $inst]
  foreach halo_box $halo_boxes {
    if {[overlaps $box $halo_box]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
if {[llength $intruders] == 0} {
  report PASS sram_halo "no cell within $halo um of an SRAM"
} else {
  report FAIL sram_halo "[llength $intruders] cells within $halo um of an SRAM, such as [lindex $intruders 0]"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set core_area    [union_area [list $core]]
set blocked_area [union_area [concat [lmap box $halo_boxes {clip $box $core}] [list [clip $keepout $core]]]]
set free_area    [expr {$core_area - $blocked_area}]
set utilization  [expr {100.0 * $cell_area / $free_area}]
set detail [format "%d cells, %.0f um2 (taps %.0f um2 apart) over a free area of %.0f um2 (core %.0f less SRAMs, halos and keep-out %.0f): %.1f%%, target %.0f%% within %.0f points" \
  [llength $cells] $cell_area $tap_area $free_area $core_area $blocked_area $utilization \
  $utilization_target $utilization_margin]
if {!$frozen} {
  report NOTE utilization "$detail; judged from the outline freeze on (FLOORPLAN_FROZEN = 0)"
} elseif {$utilization <= $utilization_target + $utilization_margin} {
  report PASS utilization $detail
} else {
  report FAIL utilization $detail
}

# Density by region, measured at each cell's centre
if {[dict size $sram_places] == [dict size $places]} {
  set margin     [expr {round($halo * $dbu)}]
  set west_edge  [expr {[dict get $column_x A] - $margin}]
  set east_edge  [expr {[dict get $column_right C] + $margin}]
  set b_east     [expr {[dict get $column_right B] + $margin}]
  set c1_top     [expr {[[[dict get $sram_places 3,1] getBBox] yMax] + $margin}]
  set regions [dict create \
    "west band" [list [list $core_x1 $core_y1 $west_edge $core_y2]] \
    "east region" [list [list $east_edge $core_y1 $core_x2 $c1_top] [list $b_east $c1_top $core_x2 $core_y2]]]
  set blocked [concat $halo_boxes [list $keepout]]
  set detail {}
  set rest_area  $free_area
  set rest_cells $cell_area
  dict for {name boxes} $regions {
    set region_area 0.0
    foreach box $boxes {
      set inside [lmap other $blocked {clip $other $box}]
      set region_area [expr {$region_area + [union_area [list $box]] - [union_area $inside]}]
    }
    set area 0.0
    foreach inst $cells {
      lassign [bbox_of $inst] x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x >= $bx1 && $x < $bx2 && $y >= $by1 && $y < $by2} {
          set area [expr {$area + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
          break
        }
      }
    }
    lappend detail [format "%s %.1f%% of %.0f um2" $name [expr {100.0 * $area / $region_area}] $region_area]
    set rest_area  [expr {$rest_area - $region_area}]
    set rest_cells [expr {$rest_cells - $area}]
  }
  lappend detail [format "channels and bands %.1f%% of %.0f um2" [expr {100.0 * $rest_cells / $rest_area}] $rest_area]
  report NOTE region_density "[join $detail {, }]; planned at $region_density_max% or less"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set keepout_y1 [lindex $keepout 1]
set pin_box [dict create]
set pin_place [dict create]
set signal_ports {}
set problems {}
set layer_problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_ports $name
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  if {[llength $shapes] != 1} {
    lappend problems "$name has [llength $shapes] pin shapes"
    continue
  }
  lassign [lindex $shapes 0] x1 y1 x2 y2 layer
  dict set pin_box $name [list $x1 $y1 $x2 $y2]
  if {$layer ni $signal_layers} {
    lappend layer_problems "$name on $layer"
  }
  set side none
  if {$x1 == $die_x1} {
    set side west
  } elseif {$x2 == $die_x2} {
    set side east
  } elseif {$y1 == $die_y1} {
    set side south
  } elseif {$y2 == $die_y2} {
    set side north
  }
  set wanted ""
  foreach {pattern rule_side} $pin_sides {
    if {[string match $pattern $name]} {
      set wanted $rule_side
      break
    }
  }
  set centre [expr {$side in {west east} ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
  dict set pin_place $name [list $side $layer [um $centre]]
  if {$wanted eq ""} {
    lappend problems "$name has no side in the specification"
  } elseif {$side ne $wanted} {
    lappend problems "$name is on the $side edge, not $wanted"
  } elseif {$side eq "east" && $y2 > $keepout_y1} {
    lappend problems "$name is beside the keep-out"
  }
}
if {[llength $problems] == 0} {
  report PASS pin_sides "[dict size $pin_box] ports: ingress west, links, requests and grants east below the keep-out, register, clock, reset and test south"
} else {
  report FAIL pin_sides "[llength $problems] faults: [join [lrange $problems 0 4] {; }]"
}
if {[llength $layer_problems] == 0} {
  report PASS pin_layers "every signal pin on [join $signal_layers {, }]"
} else {
  report FAIL pin_layers [join [lrange $layer_problems 0 4] {; }]
}

# Order: groups that must not interleave, listed north to south or west to east
proc pin_span {pattern axis} {
  set low  ""
  set high ""
  dict for {name box} $::pin_box {
    if {[string match $pattern $name]} {
      lassign $box x1 y1 x2 y2
      set a [expr {$axis eq "y" ? $y1 : $x1}]
      set b [expr {$axis eq "y" ? $y2 : $x2}]
      set low  [expr {$low eq "" ? $a : min($low, $a)}]
      set high [expr {$high eq "" ? $b : max($high, $b)}]
    }
  }
  return [list $low $high]
}

set orders {
  "ingress ports, port 0 northmost" y {ing0_* ing1_* ing2_* ing3_*}
  "east edge: grants, requests, links 0 to 3" y {gnt* req_* lnk0_* lnk1_* lnk2_* lnk3_*}
  "south edge: register port west of the test pins and the core clock" x {{reg_* clk_reg rst_reg_n} {scan_* test_mode clk_core rst_core_n}}
}
set problems {}
foreach {title axis groups} $orders {
  set spans {}
  foreach group $groups {
    set low ""
    set high ""
    foreach pattern $group {
      lassign [pin_span $pattern $axis] a b
      if {$a eq ""} {
        lappend problems "$title: no port matches $pattern"
        continue
      }
      set low  [expr {$low eq "" ? $a : min($low, $a)}]
      set high [expr {$high eq "" ? $b : max($high, $b)}]
    }
    lappend spans [list $group $low $high]
  }
  for {set i 0} {$i < [llength $spans] - 1} {incr i} {
    lassign [lindex $spans $i] first first_low first_high
    lassign [lindex $spans [expr {$i + 1}]] second second_low second_high
    if {$first_low eq "" || $second_low eq ""} {
      continue
    }
    if {$axis eq "y" && $first_low <= $second_high} {
      lappend problems "$title: $first is not north of $second"
    }
    if {$axis eq "x" && $first_high >= $second_low} {
      lappend problems "$title: $first is not west of $second"
    }
  }
}
if {[llength $problems] == 0} {
  set titles {}
  foreach {title axis groups} $orders {
    lappend titles $title
  }
  report PASS pin_groups [join $titles {; }]
} else {
  report FAIL pin_groups [join $problems {; }]
}

# ----------------------------------------------------------------------------
# Pin-order file
# ----------------------------------------------------------------------------
# West and east edges run north to south in the file, south and north west
# to east. Pins are fixed from the floorplan on, and the file gives their
# centres on the track grid to 0.01 um, so the tolerance takes up only the
# rounding of its values. A pin moved by one track (0.46 um on met2, 0.68 um
# on met3) fails.
set order_name [file tail $::env(CHECK_PIN_ORDER)]
set file_pins  [dict create]
set file_edges [dict create]
set problems {}
set order [open $::env(CHECK_PIN_ORDER)]
foreach line [split [read $order] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(west|east|south|north)\s+(met\d)\s+([\d.]+)\s*$} $line -> name edge layer centre]} {
    lappend problems "unparsed line '$line' in $order_name"
  } elseif {[dict exists $file_pins $name]} {
    lappend problems "$name is listed twice in $order_name"
  } else {
    dict set file_pins $name [list $edge $layer $centre]
    dict lappend file_edges $edge $name
  }
}
close $order

# Edge, layer and centre of each pin
dict for {name place} $pin_place {
  if {![dict exists $file_pins $name]} {
    lappend problems "$name is not in $order_name"
    continue
  }
  lassign $place side layer centre
  lassign [dict get $file_pins $name] file_edge file_layer file_centre
  if {$side ne $file_edge} {
    lappend problems "$name is on the $side edge, not $file_edge"
  } elseif {$layer ne $file_layer} {
    lappend problems "$name is on $layer, not $file_layer"
  } elseif {abs($centre - $file_centre) > $pin_tolerance} {
    lappend problems [format "%s is at %.3f um, not %.2f um" $name $centre $file_centre]
  }
}
dict for {name place} $file_pins {
  if {$name ni $signal_ports} {
    lappend problems "$name in $order_name is no signal port of the layout"
  } elseif {![dict exists $pin_place $name]} {
    lappend problems "$name has no single pin shape to compare"
  }
}

# Order along each edge, in the file and in the layout
dict for {edge names} $file_edges {
  set descending [expr {$edge in {west east}}]
  set direction  [expr {$descending ? "-decreasing" : "-increasing"}]
  set previous ""
  foreach name $names {
    set centre [lindex [dict get $file_pins $name] 2]
    if {$previous ne "" && ($descending ? $centre >= $previous_centre : $centre <= $previous_centre)} {
      lappend problems "$name follows $previous in $order_name but is not beyond it along the $edge edge"
    }
    set previous $name
    set previous_centre $centre
  }
  set placed {}
  foreach name $names {
    if {[dict exists $pin_place $name] && [lindex [dict get $pin_place $name] 0] eq $edge} {
      lappend placed [list $name [lindex [dict get $pin_place $name] 2]]
    }
  }
  set listed [lmap entry $placed {lindex $entry 0}]
  set sorted [lmap entry [lsort -real -index 1 $direction $placed] {lindex $entry 0}]
  for {set i 0} {$i < [llength $listed]} {incr i} {
    if {[lindex $sorted $i] ne [lindex $listed $i]} {
      lappend problems "[lindex $sorted $i] is pin [expr {$i + 1}] along the $edge edge, where $order_name has [lindex $listed $i]"
      break
    }
  }
}
set counts [lmap edge [lsort [dict keys $file_edges]] {format "%s %d" $edge [llength [dict get $file_edges $edge]]}]
if {[llength $problems] == 0} {
  report PASS pin_order "[dict size $pin_place] signal pins ([join $counts {, }]) on the edge and layer, in the order and within $pin_tolerance um of the centre given in $order_name"
} else {
  report FAIL pin_order "[llength $problems] faults: [join [lrange $problems 0 4] {; }]"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# With CHECK_PORT_BUFFERS set, every signal port but the clocks has a buffer
# or inverter of its own: the only load of an input's net, the only driver
# of an output's. The cell is fixed and lies within the reach of its pin,
# measured from the centre of the pin shape to the nearest point of the
# cell's outline. Antenna diodes on the net are left out.
if {[info exists ::env(CHECK_PORT_BUFFERS)] && $::env(CHECK_PORT_BUFFERS) == 1} {
  set unbuffered {}
  set unfixed {}
  set distant {}
  set buffered 0
  set worst_distance -1.0
  set worst_port ""
  set buffer_ports [lmap name $signal_ports {expr {$name in $port_buffer_exempt ? [continue] : $name}}]
  foreach name $buffer_ports {
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
      lappend unbuffered "$name has no net"
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set role  [expr {$input ? "load" : "driver"}]
    set cells {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match *__diode_* [[$inst getMaster] getName]]} {
        continue
      }
      if {$input || [$iterm isOutputSignal]} {
        lappend cells $inst
      }
    }
    if {[llength [$net getBTerms]] != 1} {
      lappend unbuffered "$name shares its net with [expr {[llength [$net getBTerms]] - 1}] other ports"
      continue
    }
    if {[llength $cells] != 1} {
      lappend unbuffered "$name has [llength $cells] cells as ${role}s"
      continue
    }
    set inst   [lindex $cells 0]
    set master [[$inst getMaster] getName]
    if {![regexp $port_buffer_master $master]} {
      lappend unbuffered "$name has [$inst getName], a [regsub {^sky130_fd_sc_hd__} $master {}], as its $role"
      continue
    }
    incr buffered
    if {![$inst isFixed]} {
      lappend unfixed "[$inst getName] of $name is [$inst getPlacementStatus]"
    }
    if {![dict exists $pin_box $name]} {
      lappend distant "$name, which has no single pin shape to measure from"
      continue
    }
    lassign [dict get $pin_box $name] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    lassign [bbox_of $inst] cx1 cy1 cx2 cy2
    set distance [um [expr {hypot(max($cx1 - $x, 0, $x - $cx2), max($cy1 - $y, 0, $y - $cy2))}]]
    if {$distance > $worst_distance} {
      set worst_distance $distance
      set worst_port "$name ([$inst getName])"
    }
    if {$distance > $port_buffer_reach} {
      lappend distant [format "%s %.1f um from %s" [$inst getName] $distance $name]
    }
  }
  if {[llength $buffer_ports] == 0} {
    lappend unbuffered "no signal ports"
  }

  set detail "$buffered of [llength $buffer_ports] signal ports with a buffer of their own"
  if {$worst_port ne ""} {
    append detail [format ", worst distance %.1f um at %s, limit %.0f um from the pin centre to the nearest point of the cell" \
      $worst_distance $worst_port $port_buffer_reach]
  }
  set faults {}
  foreach {list title} {unbuffered "unbuffered" unfixed "not fixed" distant "beyond the limit"} {
    set count [llength [set $list]]
    if {$count > 0} {
      lappend faults "$count $title, such as [join [lrange [set $list] 0 2] {, }]"
    }
  }
  if {[llength $faults] == 0} {
    report PASS port_buffers "$detail; each the only load of an input's net or the only driver of an output's, and fixed"
  } else {
    report FAIL port_buffers "$detail; [join $faults {; }]"
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set problems {}
foreach {name wanted} [list MAX_ROUTING_LAYER $max_routing_layer MIN_ROUTING_LAYER $min_routing_layer] {
  if {[dict exists $settings $name] && [dict get $settings $name] ne $wanted} {
    lappend problems "$name is [dict get $settings $name], not $wanted"
  }
}
set signal_wire_layers {}
set supply_wire_layers {}
set supply_pin_layers  {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
          lappend supply_wire_layers [[$wire getTechLayer] getName]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_pin_layers [[$box getTechLayer] getName]
        }
      }
    }
  } else {
    foreach shape [route_shapes $net] {
      lappend signal_wire_layers [lindex $shape 0]
    }
  }
}
foreach layer [lsort -unique $signal_wire_layers] {
  if {$layer ni $signal_layers} {
    lappend problems "signal wires on $layer"
  }
}
foreach layer [lsort -unique $supply_wire_layers] {
  if {$layer ni $supply_layers} {
    lappend problems "supply wires on $layer"
  }
}
if {[llength $supply_pin_layers] == 0} {
  lappend problems "no supply pins"
}
foreach layer [lsort -unique $supply_pin_layers] {
  if {$layer ne $supply_pin_layer} {
    lappend problems "supply pins on $layer"
  }
}
set detail "signals on $min_routing_layer to $max_routing_layer, supply rails and straps on [join [lsort -unique $supply_wire_layers] {, }] (via pads apart), supply pins on [join [lsort -unique $supply_pin_layers] {, }]"
if {[llength $signal_wire_layers] == 0} {
  append detail "; no signal wires yet"
}
if {[llength $problems] == 0} {
  report PASS routing_layers $detail
} else {
  report FAIL routing_layers [join $problems {; }]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
set netlist_gates 0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*sky130_fd_sc_hd__sdlclkp_\w+\s} $line]} {
    incr netlist_gates
  }
}
close $netlist
set detail "$clock_gates clock gates placed, $netlist_gates in [file tail $::env(CHECK_NETLIST)]"
if {$netlist_gates == 0} {
  report FAIL clock_gates "$detail; the netlist has none"
} elseif {$clock_gates == $netlist_gates} {
  report PASS clock_gates $detail
} else {
  report FAIL clock_gates $detail
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain runs from scan_in[i] through the scan data pins (SCD) of its flops,
# with only buffers and inverters between them, to a scan_out port. A spare
# flop taken as a flag by a metal-only change joins a chain through the spare
# multiplexer on its D pin, from the multiplexer's A1 input. Both must be
# listed as used, and the multiplexer's select must come from scan_en. Any
# other spare cell that would carry a chain fails it.
set buffer_pattern {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)\w*_\d+$}
set spare_pattern  {^spare_x\d+y\d+_\w+$}
set uses           {flag scan_mux set_term count_gate hold relay}

# Used spares, one a line: INSTANCE MASTER PORT USE
set spares_used [dict create]
if {[llength $used_list] > 0} {
  set used_name [file tail $used_list]
  set problems {}
  set listing [open $used_list]
  foreach line [split [read $listing] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\d+)\s+(\w+)\s*$} $line -> name master port use] || $use ni $uses} {
      puts "FAIL inputs: unparsed line '$line' in $used_name"
      exit 1
    }
    if {[dict exists $spares_used $name]} {
      lappend problems "$name is listed twice"
    }
    dict set spares_used $name [list $master $use]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is not in the layout"
    } elseif {![regexp $spare_pattern $name]} {
      lappend problems "$name is no spare cell"
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is a [[$inst getMaster] getName], listed as $master"
    }
  }
  close $listing
  set counts {}
  foreach use $uses {
    set count [llength [lsearch -all -index 1 [dict values $spares_used] $use]]
    if {$count > 0} {
      lappend counts "$use $count"
    }
  }
  if {[llength $problems] == 0} {
    set counts [expr {[llength $counts] > 0 ? [join $counts {, }] : "none"}]
    report PASS spares_used "[dict size $spares_used] spare cells in $used_name ($counts), each in the layout with its listed master"
  } else {
    report FAIL spares_used "[llength $problems] faults in $used_name: [join [lrange $problems 0 4] {; }]"
  }
}

proc listed_as {inst use} {
  set name [$inst getName]
  return [expr {[dict exists $::spares_used $name] && [lindex [dict get $::spares_used $name] 1] eq $use}]
}

# Parity of the inverters between a net and the scan_en port, or -1 where
# buffers and inverters alone do not lead back to the port
proc scan_enable_parity {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} {
      return 0
    }
  }
  if {$depth >= 32} {
    return -1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set input  [[$iterm getInst] findITerm A]
    if {![regexp $::buffer_pattern $master] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return -1
    }
    set parity [scan_enable_parity [$input getNet] [expr {$depth + 1}]]
    if {$parity < 0} {
      return -1
    }
    return [expr {$parity ^ [regexp {__(clk)?inv} $master]}]
  }
  return -1
}

proc buffer_next {inst depth} {
  set found {}
  foreach pin {X Y} {
    set output [$inst findITerm $pin]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[scan_next [$output getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

proc scan_mux_next {inst} {
  set name [$inst getName]
  if {![listed_as $inst scan_mux]} {
    return [list [list spare "$name/A1, a spare multiplexer not listed as scan_mux"]]
  }
  set select [[$inst findITerm S] getNet]
  set parity [expr {$select eq "NULL" ? -1 : [scan_enable_parity $select 0]}]
  if {$parity == 1} {
    return [list [list spare "$name/S is on scan_en inverted"]]
  } elseif {$parity != 0} {
    return [list [list spare "$name/S is off the scan_en network"]]
  }
  set flags {}
  set output [[$inst findITerm X] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [listed_as [$iterm getInst] flag]} {
        lappend flags [$iterm getInst]
      }
    }
  }
  if {[llength $flags] != 1} {
    return [list [list spare "$name/X reaches [llength $flags] flag flops of the list"]]
  }
  return [list [list flag [lindex $flags 0]]]
}

# Each find is {flop INST}, {flag INST}, {port NAME} or {spare FAULT}
proc scan_next {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {![regexp $::spare_pattern [$inst getName]]} {
      if {$depth < 32 && [regexp $::buffer_pattern $master]} {
        lappend found {*}[buffer_next $inst $depth]
      }
    } elseif {$pin eq "A1" && [regexp {__mux2_\d+$} $master]} {
      lappend found {*}[scan_mux_next $inst]
    } elseif {$depth < 32 && [regexp $::buffer_pattern $master]} {
      set beyond [buffer_next $inst $depth]
      if {[llength $beyond] == 0 || [listed_as $inst hold]} {
        lappend found {*}$beyond
      } else {
        lappend found [list spare "[$inst getName], a spare [regsub {^sky130_fd_sc_hd__} $master {}] not listed as hold"]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set stitch_script [file join [file dirname $::env(CHECK_CONFIG)] scan_stitch.tcl]
if {$scan_flops == 0 && ![file exists $stitch_script]} {
  report {NOT CHECKED} scan_chains "no scan flops and no [file tail $stitch_script]: scan is not inserted by this flow"
} else {
  set chains {}
  set problems {}
  set flags_found [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set net    [$bterm getNet]
    set length 0
    set flags  0
    set end    ""
    set seen   [dict create]
    while {$net ne "NULL" && $end eq ""} {
      set next [scan_next $net 0]
      set faults [lsearch -all -inline -index 0 $next spare]
      if {[llength $faults] > 0} {
        lappend problems "[$bterm getName] after $length flops meets [join [lmap fault $faults {lindex $fault 1}] {, }]"
        break
      }
      if {[llength $next] != 1} {
        lappend problems "[$bterm getName] reaches [llength $next] scan inputs after $length flops"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[dict exists $seen [$object getName]]} {
        lappend problems "[$bterm getName] loops at [$object getName]"
        break
      }
      dict set seen [$object getName] 1
      incr length
      if {$kind eq "flag"} {
        incr flags
        dict set flags_found [$object getName] [$bterm getName]
      }
      set output [$object findITerm Q]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    }
    if {$end ne ""} {
      set chain "[$bterm getName] $length to $end"
      if {$flags > 0} {
        append chain " with $flags spare flag [expr {$flags == 1 ? "flop" : "flops"}]"
      }
      lappend chains $chain
    }
  }
  if {[llength $problems] == 0} {
    dict for {name entry} $spares_used {
      if {[lindex $entry 1] eq "flag" && ![dict exists $flags_found $name]} {
        lappend problems "$name, listed as flag, is on no chain"
      }
    }
  }
  set detail "[llength $chains] of $scan_chain_count chains traced: [join $chains {, }]; $scan_flops scan flops"
  if {[llength $used_list] > 0} {
    set count [dict size $flags_found]
    append detail " and $count spare flag [expr {$count == 1 ? "flop" : "flops"}]"
  }
  if {[llength $chains] == $scan_chain_count && [llength $problems] == 0} {
    report PASS scan_chains $detail
  } else {
    report FAIL scan_chains "$detail; [join $problems {; }]"
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
puts [format "check_floorplan: %d failed, %d passed, %d notes, %d not checked" \
  $tally(FAIL) $tally(PASS) $tally(NOTE) $tally(NOT\ CHECKED)]
if {$tally(FAIL) > 0} {
  exit 1
}
