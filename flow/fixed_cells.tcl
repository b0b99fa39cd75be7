# ----------------------------------------------------------------------------
# fixed_cells.tcl  Port buffers and SRAM clock gates at their pins
# ----------------------------------------------------------------------------

# Each cell goes to the free row site nearest its pin and is fixed there
# before global placement. Only fixed cells count as obstacles, since the
# stitch's first placement is not legal and global placement redoes it.
set block [ord::get_db_block]
set ::fixed_dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------------
set ::fixed_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::fixed_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}

set ::fixed_taken [dict create]
proc take {y x1 x2} {
  dict lappend ::fixed_taken $y [list $x1 $x2]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $::fixed_rows {
    lassign $row y1 y2
    if {[$box yMin] < $y2 && [$box yMax] > $y1} {
      take $y1 [$box xMin] [$box xMax]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  foreach row $::fixed_rows {
    lassign $row y1 y2
    if {[$box yMin] < $y2 && [$box yMax] > $y1} {
      take $y1 [$box xMin] [$box xMax]
    }
  }
}

# Lower left corner and orientation of the free site span nearest a point,
# with one site kept free on each side of the cell
proc nearest_site {x y width} {
  set best {}
  foreach row $::fixed_rows {
    lassign $row y1 y2 x1 x2 site orient
    set dy [expr {abs(($y1 + $y2) / 2.0 - $y)}]
    if {$best ne {} && $dy >= [lindex $best 0]} {
      continue
    }
    set span [expr {$width + 2 * $site}]
    set used [lsort -integer -index 0 [expr {[dict exists $::fixed_taken $y1] ? [dict get $::fixed_taken $y1] : {}}]]
    set start $x1
    foreach gap [concat $used [list [list $x2 $x2]]] {
      lassign $gap a b
      set low  $start
      set high [expr {min($a, $x2) - $span}]
      if {$high >= $low} {
        set left [expr {min(max($x - $span / 2, $low), $high)}]
        set left [expr {$x1 + (($left - $x1 + $site - 1) / $site) * $site}]
        if {$left > $high} {
          set left [expr {$left - $site}]
        }
        if {$left >= $low} {
          set distance [expr {hypot($left + $span / 2.0 - $x, $dy)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance [expr {$left + $site}] $y1 $orient $site]
          }
        }
      }
      set start [expr {max($start, $b)}]
    }
  }
  return $best
}

proc fix_at {inst x y} {
  set width [[$inst getMaster] getWidth]
  set place [nearest_site $x $y $width]
  if {$place eq {}} {
    error "fixed_cells: no free row site for [$inst getName]"
  }
  lassign $place distance left bottom orient site
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  take $bottom [expr {$left - $site}] [expr {$left + $width + $site}]
  return [expr {$distance / $::fixed_dbu}]
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Inputs get a buf_4, which drives the wire into the core; outputs a buf_2,
# which drives the chip's 20 fF. Each buffer and the net between it and its
# pin are kept as they are by the repairs, which would otherwise put hold
# buffers ahead of an input's buffer.
#
# The clock gates' test enables hang on scan_en with dont_touch, which stops
# the port buffering, so the mark is lifted around it.
set held {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 0
      lappend held [$iterm getInst]
    }
  }
}

buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_4
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_2

foreach inst $held {
  $inst setDoNotTouch 1
}

set buffers 0
set worst   0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]]} {
    continue
  }
  set cells [$net getITerms]
  if {[llength $cells] != 1} {
    error "fixed_cells: port [$bterm getName] meets [llength $cells] cell pins, not one buffer"
  }
  set inst [[lindex $cells 0] getInst]
  lassign [pin_centre $bterm] x y
  set distance [fix_at $inst $x $y]
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  set worst [expr {max($worst, $distance)}]
  incr buffers
}
puts [format "fixed_cells: %d port buffers fixed, the farthest %.1f um from its pin" $buffers $worst]

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------
set gates 0
set worst 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
      error "fixed_cells: [$inst getName]/$pin is not driven by a clock gate"
    }
    set box [$iterm getBBox]
    set distance [fix_at [$driver getInst] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts [format "fixed_cells: %s at %s/%s, %.1f um" [[$driver getInst] getName] [$inst getName] $pin $distance]
    set worst [expr {max($worst, $distance)}]
    incr gates
  }
}
puts [format "fixed_cells: %d SRAM clock gates fixed, the farthest %.1f um from its pin" $gates $worst]
