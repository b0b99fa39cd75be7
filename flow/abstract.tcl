# ----------------------------------------------------------------------------
# abstract.tcl  Abstract LEF for the chip, keep-out cut, antenna areas
# ----------------------------------------------------------------------------

set_thread_count 4
read_db $::env(ABSTRACT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set name  [$block getName]

proc microns {value} {
  set text [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  return [regsub {\.?0+$} $text ""]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  error "abstract: no keep-out blockage in the northeast corner"
}
lassign $keepout keepout_llx keepout_lly keepout_urx keepout_ury

proc in_keepout {llx lly urx ury} {
  upvar #0 keepout_llx kx keepout_lly ky keepout_urx kxx keepout_ury kyy
  return [expr {$urx > $kx && $llx < $kxx && $ury > $ky && $lly < $kyy}]
}

# ----------------------------------------------------------------------------
# Layout clear of the keep-out
# ----------------------------------------------------------------------------
# The abstract leaves the keep-out open to the chip, so the layout under it
# must really be empty. The floorplan's own obstructions are the exception.
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders "instance [$inst getName]"
  }
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[in_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          lappend intruders "wire of [$net getName]"
          break
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders "supply shape of [$net getName]"
        break
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}

if {[llength $intruders] > 0} {
  error "abstract: [llength $intruders] objects in the keep-out, such as [lindex $intruders 0]"
}
puts [format "abstract: keep-out %.2f %.2f %.2f %.2f clear of cells, wires and pins" \
  [microns $keepout_llx] [microns $keepout_lly] [microns $keepout_urx] [microns $keepout_ury]]

# ----------------------------------------------------------------------------
# Antenna areas of the ports
# ----------------------------------------------------------------------------
# Gate area is summed over every cell input on the port's net, and diffusion
# area over every driver and diode there, both from the cell LEFs.
proc area_sum {pairs} {
  set sum 0.0
  foreach pair $pairs {
    set sum [expr {$sum + [lindex $pair 0]}]
  }
  return $sum
}

# Highest routing layer of the net inside the block, vias included
proc top_layer {net fallback} {
  set top $fallback
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $top
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > [$top getRoutingLevel]} {
      set top $layer
    }
  }
  return $top
}

set antenna {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set gate_area 0.0
  set diff_area 0.0
  set gates 0
  set diffs 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set gate 0.0
    if {[$mterm hasDefaultAntennaModel]} {
      set gate [area_sum [[$mterm getDefaultAntennaModel] getGateArea]]
    }
    set diff [area_sum [$mterm getDiffArea]]
    set gate_area [expr {$gate_area + $gate}]
    set diff_area [expr {$diff_area + $diff}]
    incr gates [expr {$gate > 0}]
    incr diffs [expr {$diff > 0}]
  }
  dict set antenna [$bterm getName] [dict create direction [$bterm getIoType] \
    pin_layer [$pin_layer getName] top_layer [[top_layer $net $pin_layer] getName] \
    gate $gate_area diff $diff_area gates $gates diffs $diffs]
}

# ----------------------------------------------------------------------------
# Abstract from the layout tool
# ----------------------------------------------------------------------------
# Every occupied layer comes out as one rectangle over the whole die, which
# is cut to the L shape below.
set raw $::env(ABSTRACT_RAW)
write_abstract_lef -bloat_occupied_layers $raw
set handle [open $raw]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

# ----------------------------------------------------------------------------
# Antenna lines and obstructions
# ----------------------------------------------------------------------------
# The tool states each area on the layer at which the routing inside joins
# the cells to the pin. Its lines stay where their totals match the sums
# above. A pin without them gets the sum on the highest layer that its net
# reaches inside, which never claims the cells earlier than the chip's
# wiring really meets them.
set tool_areas {}
proc tool_area {pin kind} {
  upvar #0 tool_areas tool_areas
  if {[dict exists $tool_areas $pin $kind]} {
    return [dict get $tool_areas $pin $kind]
  }
  return 0.0
}

proc differs {ours theirs} {
  return [expr {abs($ours - $theirs) > 1e-6 * max(1.0, abs($ours))}]
}

proc antenna_line {pin kind} {
  upvar #0 antenna antenna
  set value [dict get $antenna $pin $kind]
  set keyword [dict get {gate ANTENNAGATEAREA diff ANTENNADIFFAREA} $kind]
  return [format "    %s %.6f LAYER %s ;" $keyword $value [dict get $antenna $pin top_layer]]
}

# Rectangle less the keep-out, as the part south of it and the part west of it
proc cut_keepout {llx lly urx ury} {
  upvar #0 keepout_llx kx keepout_lly ky
  set pieces {}
  if {$lly < $ky} {
    lappend pieces [list $llx $lly $urx [expr {min($ury, $ky)}]]
  }
  if {$ury > $ky && $llx < $kx} {
    lappend pieces [list $llx [expr {max($lly, $ky)}] [expr {min($urx, $kx)}] $ury]
  }
  return $pieces
}

set out [list "# Abstract of $name from [file tail $::env(ABSTRACT_DB)], written by flow/abstract.tcl"]
set pin ""
set in_obs 0
set obs_rects 0
set added 0
set mismatches {}
foreach line $lines {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    if {![dict exists $antenna $pin]} {
      set pin ""
    }
    lappend out $line
    continue
  }

  if {$pin ne ""} {
    if {[regexp {^    ANTENNA(GATE|DIFF)AREA (\S+) } $line -> kind value]} {
      set kind [string tolower $kind]
      dict set tool_areas $pin $kind [expr {[tool_area $pin $kind] + $value}]
    }
    if {$line eq "    PORT"} {
      foreach kind {diff gate} {
        set ours [dict get $antenna $pin $kind]
        if {[dict exists $tool_areas $pin $kind]} {
          if {[differs $ours [tool_area $pin $kind]]} {
            lappend mismatches "$pin $kind $ours [tool_area $pin $kind]"
          }
        } elseif {$ours > 0} {
          lappend out [antenna_line $pin $kind]
          incr added
        }
      }
      set pin ""
    }
    lappend out $line
    continue
  }

  if {$line eq "  OBS"} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
    set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    foreach piece [cut_keepout {*}$rect] {
      lappend out [format "     RECT  %s %s %s %s ;" {*}[lmap value $piece {microns $value}]]
      incr obs_rects
    }
    continue
  } elseif {$in_obs && $line eq "  END"} {
    # The kit's technology LEF has no OVERLAP layer, and OpenROAD drops the
    # obstructions that follow an unknown layer. The outline is therefore
    # written only on request, and last.
    if {$::env(ABSTRACT_OVERLAP)} {
      set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMin] [$die xMax] $keepout_lly \
        $keepout_llx $keepout_lly $keepout_llx [$die yMax] [$die xMin] [$die yMax]]
      lappend out "    LAYER OVERLAP ;"
      lappend out "     POLYGON  [join [lmap value $outline {microns $value}]] ;"
    }
    set in_obs 0
  } elseif {$in_obs && ![regexp {^    LAYER \S+ ;$} $line]} {
    error "abstract: unexpected obstruction line '$line'"
  }
  lappend out $line
}

if {[llength $mismatches] > 0} {
  error "abstract: [llength $mismatches] antenna areas differ from the sums over the cell LEFs,\
    such as [lindex $mismatches 0] (pin, kind, sum, tool)"
}
if {$obs_rects == 0} {
  error "abstract: no obstruction in the abstract of the layout tool"
}

set handle [open $::env(ABSTRACT_LEF) w]
puts $handle [join $out "\n"]
close $handle

# ----------------------------------------------------------------------------
# Antenna report
# ----------------------------------------------------------------------------
set report [open $::env(ABSTRACT_REPORT) w]
puts $report [format "%-18s %-6s %-5s %-5s %12s %6s %12s %6s %12s %12s" \
  Pin Dir Pin Top "Gate um2" Gates "Diff um2" Diffs "Tool gate" "Tool diff"]
set bare 0
foreach pin [lsort -dictionary [dict keys $antenna]] {
  set entry [dict get $antenna $pin]
  puts $report [format "%-18s %-6s %-5s %-5s %12.6f %6d %12.6f %6d %12.6f %12.6f" $pin \
    [string range [dict get $entry direction] 0 5] [dict get $entry pin_layer] [dict get $entry top_layer] \
    [dict get $entry gate] [dict get $entry gates] [dict get $entry diff] [dict get $entry diffs] \
    [tool_area $pin gate] [tool_area $pin diff]]
  if {[dict get $entry gate] <= 0 && [dict get $entry diff] <= 0} {
    incr bare
  }
}
close $report

puts "abstract: [dict size $antenna] signal pins, $bare without antenna area"
puts "abstract: antenna areas as the layout tool gave them, all matching the sums over the cell LEFs,\
  and $added areas added where it gave none"
puts "abstract: $obs_rects obstruction rectangles, overlap outline\
  [expr {$::env(ABSTRACT_OVERLAP) ? "written" : "left out"}]"
puts "abstract: wrote $::env(ABSTRACT_LEF)"
