# ----------------------------------------------------------------------------
# scan_replace.tcl  Flip-flops swapped for their scan twins
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

# Clock pin and active edge, from the Liberty clock-to-output arc
proc scan_clock_arc {cell} {
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] eq "Reg Clk to Q"} {
      set arc [lindex [$arc_set timing_arcs] 0]
      return [list [[$arc_set from] name] [$arc from_edge_name]]
    }
  }
  return {}
}

# Pin names, directions and output functions of a flip-flop, scan pins left out
proc scan_signature {master} {
  if {[$master isBlock]} {
    return {}
  }
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    return {}
  }
  set clock [scan_clock_arc $cell]
  if {$clock eq {}} {
    return {}
  }
  set pins {}
  set scan_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set port [$cell find_liberty_port [$mterm getName]]
    if {$port eq "NULL"} {
      continue
    }
    if {[$port scan_signal_type] in {test_scan_in test_scan_enable}} {
      incr scan_pins
      continue
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [$port function]]
  }
  return [list [expr {$scan_pins == 2}] $clock [lsort $pins]]
}

proc scan_pin {master type} {
  set cell [sta::find_liberty_cell [$master getName]]
  foreach mterm [$master getMTerms] {
    set port [$cell find_liberty_port [$mterm getName]]
    if {$port ne "NULL" && [$port scan_signal_type] eq $type} {
      return [$mterm getName]
    }
  }
  error "scan_replace: [$master getName] has no $type pin"
}

proc scan_drive {master} {
  if {[regexp {_([0-9]+)$} [$master getName] -> drive]} {
    return $drive
  }
  return 0
}

# ----------------------------------------------------------------------------
# Scan twins in the loaded libraries
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set dont_use {}
if {[info exists ::env(DONT_USE_CELLS)]} {
  set dont_use $::env(DONT_USE_CELLS)
}

set twins [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signature [scan_signature $master]
    if {$signature eq {} || ![lindex $signature 0]} {
      continue
    }
    set name [$master getName]
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      dict lappend twins [lrange $signature 1 end] $master
    }
  }
}

# ----------------------------------------------------------------------------
# Twin of each flip-flop master in the netlist
# ----------------------------------------------------------------------------

set used [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set used [$master getName] $master
}

# The same drive where the library has it, else the nearest stronger one,
# else the strongest
set twin_of   [dict create]
set is_scan   [dict create]
set missing   {}
dict for {name master} $used {
  set signature [scan_signature $master]
  if {$signature eq {}} {
    continue
  }
  if {[lindex $signature 0]} {
    dict set is_scan $name 1
    continue
  }
  set key [lrange $signature 1 end]
  if {![dict exists $twins $key]} {
    lappend missing $name
    continue
  }
  set drive      [scan_drive $master]
  set candidates {}
  foreach candidate [dict get $twins $key] {
    lappend candidates [list [scan_drive $candidate] $candidate]
  }
  set candidates [lsort -integer -index 0 $candidates]
  set choice     [lindex $candidates end 1]
  foreach candidate $candidates {
    if {[lindex $candidate 0] >= $drive} {
      set choice [lindex $candidate 1]
      break
    }
  }
  dict set twin_of $name $choice
  dict set is_scan [$choice getName] 1
}

if {[llength $missing] > 0} {
  error "scan_replace: no scan twin for [join [lsort -unique $missing] {, }]"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# dbInst swapMaster refuses masters with more pins, so each flip-flop is
# rebuilt under its own name with its connections.
proc scan_rebuild {block inst twin} {
  set name   [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set touch  [$inst isDoNotTouch]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [list [[$iterm getMTerm] getName] $net [$iterm isSpecial]]
    }
  }
  if {$touch} {
    $inst setDoNotTouch 0
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orient
  $inst setOrigin {*}$origin
  $inst setPlacementStatus $status
  foreach pin $pins {
    lassign $pin pin_name net special
    set iterm [$inst findITerm $pin_name]
    $iterm connect $net
    if {$special} {
      $iterm setSpecial
    }
  }
  if {$touch} {
    $inst setDoNotTouch 1
  }
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $twin_of $name]} {
    continue
  }
  set twin [dict get $twin_of $name]
  scan_rebuild $block $inst $twin
  dict incr swapped "$name -> [$twin getName]"
}

# ----------------------------------------------------------------------------
# Scan enable and temporary scan data
# ----------------------------------------------------------------------------

# Until the chains are stitched, each scan input takes its own flip-flop's
# output, which adds no pull to the first placement.
set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
  error "scan_replace: the netlist has no scan_en port"
}
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

set scan_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $is_scan [$master getName]]} {
    continue
  }
  incr scan_cells

  set enable [$inst findITerm [scan_pin $master test_scan_enable]]
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_en_net
  }

  set data   [$inst findITerm [scan_pin $master test_scan_in]]
  set output [$inst findITerm [scan_pin $master test_scan_out]]
  set q_net  [$output getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $output connect $q_net
  }
  if {[$data getNet] eq "NULL"} {
    $data connect $q_net
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "scan_replace: [format %6d $scan_cells] scan flip-flops"
dict for {pair count} $swapped {
  puts [format "scan_replace: %6d  %s" $count $pair]
}
