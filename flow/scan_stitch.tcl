# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# ----------------------------------------------------------------------------

namespace eval ::scan {
  variable cell_info [dict create]
  variable net_clock [dict create]
}

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

# Kind and pins of a master, from its Liberty arcs and scan attributes
proc scan_cell_info {master} {
  set name [$master getName]
  if {[dict exists $::scan::cell_info $name]} {
    return [dict get $::scan::cell_info $name]
  }
  set info [dict create kind other]
  set cell [sta::find_liberty_cell $name]
  if {[$master isBlock] || $cell eq "NULL" || $cell eq ""} {
    dict set ::scan::cell_info $name $info
    return $info
  }

  set inputs  {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set port [$cell find_liberty_port [$mterm getName]]
    if {$port eq "NULL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { lappend inputs [$mterm getName] }
      OUTPUT { lappend outputs [list [$mterm getName] [$port function]] }
    }
    switch [$port scan_signal_type] {
      test_scan_in     { dict set info scan_in [$mterm getName] }
      test_scan_enable { dict set info scan_enable [$mterm getName] }
      test_scan_out    { dict set info scan_out [$mterm getName] }
    }
  }
  dict set info inputs $inputs

  set checked {}
  set clock   {}
  set through {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    set arc  [lindex [$arc_set timing_arcs] 0]
    if {$role eq "setup"} {
      lappend checked [list [[$arc_set from] name] [[$arc_set to] name]]
    } elseif {$role eq "Reg Clk to Q"} {
      set clock [list [[$arc_set from] name] [$arc from_edge_name]]
    } elseif {$role eq "combinational"} {
      lappend through [list [[$arc_set from] name] [expr {[$arc from_edge_name] ne [$arc to_edge_name]}]]
    }
  }

  if {[$cell is_buffer]} {
    dict set info kind buffer
  } elseif {[$cell is_inverter]} {
    dict set info kind inverter
  } elseif {$clock ne {} && [dict exists $info scan_in]} {
    dict set info kind scan
    dict set info clock [lindex $clock 0]
    dict set info edge [lindex $clock 1]
    set data {}
    foreach pair $checked {
      set pin [lindex $pair 1]
      if {$pin ni [list [dict get $info scan_in] [dict get $info scan_enable]]} {
        lappend data $pin
      }
    }
    dict set info data [lsort -unique $data]
  } elseif {$clock ne {}} {
    dict set info kind flop
  } elseif {[llength $inputs] == 0 && [llength $outputs] > 0} {
    set constant 1
    foreach output $outputs {
      if {[lindex $output 1] ni {0 1}} {
        set constant 0
      }
    }
    if {$constant} {
      dict set info kind tie
    }
  } else {
    # A clock gate passes its clock pin, which also clocks its enables
    foreach arc $through {
      lassign $arc pin inverting
      set enables {}
      foreach pair $checked {
        if {[lindex $pair 0] eq $pin} {
          lappend enables [lindex $pair 1]
        }
      }
      if {[llength $enables] > 0} {
        dict set info kind gate
        dict set info clock $pin
        dict set info inverting $inverting
        dict set info enables [lsort -unique $enables]
      }
    }
  }
  dict set ::scan::cell_info $name $info
  return $info
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Driver of a net seen through buffers: {port NAME}, {inst INST} or {none}
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {none}
    }
    set inst [$driver getInst]
    set info [scan_cell_info [$inst getMaster]]
    if {[dict get $info kind] ne "buffer"} {
      return [list inst $inst]
    }
    set net [[$inst findITerm [lindex [dict get $info inputs] 0]] getNet]
  }
  return {none}
}

# Clock port and inversion behind a clock net, through buffers, inverters and
# gates whose test enable is on scan_en
proc scan_trace_clock {net} {
  set key [$net getName]
  if {[dict exists $::scan::net_clock $key]} {
    return [dict get $::scan::net_clock $key]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] 0]
      dict set ::scan::net_clock $key $result
      return $result
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan_stitch: clock net $key has no driver"
  }
  set inst [$driver getInst]
  set info [scan_cell_info [$inst getMaster]]
  switch [dict get $info kind] {
    buffer {
      set result [scan_trace_clock [[$inst findITerm [lindex [dict get $info inputs] 0]] getNet]]
    }
    inverter {
      lassign [scan_trace_clock [[$inst findITerm [lindex [dict get $info inputs] 0]] getNet]] port inverted
      set result [list $port [expr {!$inverted}]]
    }
    gate {
      set tested 0
      foreach pin [dict get $info enables] {
        if {[scan_source [[$inst findITerm $pin] getNet]] eq {port scan_en}} {
          set tested 1
        }
      }
      if {!$tested} {
        error "scan_stitch: clock gate [$inst getName] has no enable on scan_en, so its registers can't shift"
      }
      lassign [scan_trace_clock [[$inst findITerm [dict get $info clock]] getNet]] port inverted
      set result [list $port [expr {$inverted ^ [dict get $info inverting]}]]
    }
    default {
      error "scan_stitch: clock net $key is driven by [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  dict set ::scan::net_clock $key $result
  return $result
}

# ----------------------------------------------------------------------------
# Ordering by location
# ----------------------------------------------------------------------------

# Walks to the nearest cell left, from the one nearest (x, y). Cells are kept
# in square bins of about two cells each, searched in rings.
proc scan_nearest_walk {cells x y} {
  if {[llength $cells] == 0} {
    return {}
  }
  set xs [lmap cell $cells {lindex $cell 1}]
  set ys [lmap cell $cells {lindex $cell 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set area  [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x_min + 1.0)
                          * ([tcl::mathfunc::max {*}$ys] - $y_min + 1.0))}]
  set bin   [expr {max(1, int(sqrt(2.0 * $area / [llength $cells])))}]

  array set bins {}
  set columns 0
  set rows    0
  foreach cell $cells {
    lassign $cell name cell_x cell_y
    set column [expr {int(($cell_x - $x_min) / $bin)}]
    set row    [expr {int(($cell_y - $y_min) / $bin)}]
    lappend bins($column,$row) $cell
    set columns [expr {max($columns, $column + 1)}]
    set rows    [expr {max($rows, $row + 1)}]
  }

  set order {}
  set left  [llength $cells]
  while {$left > 0} {
    set column [expr {min($columns - 1, max(0, int(($x - $x_min) / $bin)))}]
    set row    [expr {min($rows - 1, max(0, int(($y - $y_min) / $bin)))}]
    set best {}
    for {set ring 0} {$best eq {} || ($ring - 1) * $bin <= $best_distance} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $ring || ![info exists bins($i,$j)]} {
            continue
          }
          foreach cell $bins($i,$j) {
            set distance [expr {abs([lindex $cell 1] - $x) + abs([lindex $cell 2] - $y)}]
            if {$best eq {} || $distance < $best_distance} {
              set best          $cell
              set best_distance $distance
              set best_bin      $i,$j
            }
          }
        }
      }
    }
    set at [lsearch -exact $bins($best_bin) $best]
    set bins($best_bin) [lreplace $bins($best_bin) $at $at]
    lassign $best name x y
    lappend order $name
    incr left -1
  }
  return $order
}

# Load groups of at most `limit`, split at the median of the longer side
proc scan_bisect {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [scan_bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [scan_bisect [lrange $sorted $half end] $limit]]
}

# Moves a pin to another net, also on a cell kept from repair
proc scan_move {iterm net} {
  set inst  [$iterm getInst]
  set touch [$inst isDoNotTouch]
  if {$touch} {
    $inst setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  if {$touch} {
    $inst setDoNotTouch 1
  }
}

# Removes a constant driver left without loads, with its buffers
proc scan_sweep {net} {
  while {$net ne "NULL"} {
    if {[$net getBTermCount] > 0} {
      return
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver $iterm
    }
    if {$driver eq {}} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set info [scan_cell_info [$inst getMaster]]
    set next NULL
    switch [dict get $info kind] {
      buffer {
        set next [[$inst findITerm [lindex [dict get $info inputs] 0]] getNet]
      }
      tie {
        foreach iterm [$inst getITerms] {
          if {$iterm ne $driver && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            $driver disconnect
            odb::dbNet_destroy $net
            return
          }
        }
      }
      default {
        return
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# ----------------------------------------------------------------------------
# Scan cells and their clocks
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

set chain_clocks {
  clk_core {0 1 2 3 4 5 6}
  clk_reg  {7}
}

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL" || [$scan_en_term getNet] eq "NULL"} {
  error "scan_stitch: no scan_en port, or no net on it"
}
set scan_en_net [$scan_en_term getNet]

set cells    {}
set unplaced {}
foreach inst [$block getInsts] {
  set info [scan_cell_info [$inst getMaster]]
  if {[dict get $info kind] eq "flop"} {
    error "scan_stitch: [$inst getName] ([[$inst getMaster] getName]) is no scan cell"
  }
  if {[dict get $info kind] ne "scan"} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }

  set enable [$inst findITerm [dict get $info scan_enable]]
  if {[$enable getNet] eq "NULL"} {
    scan_move $enable $scan_en_net
  } elseif {[$enable getNet] ne $scan_en_net} {
    error "scan_stitch: [$inst getName]/[dict get $info scan_enable] is not on scan_en"
  }

  set clock_net [[$inst findITerm [dict get $info clock]] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  lassign [scan_trace_clock $clock_net] port inverted
  if {![dict exists $chain_clocks $port]} {
    error "scan_stitch: [$inst getName] is clocked from $port, which no chain takes"
  }
  set rising [expr {([dict get $info edge] eq "rise") ^ $inverted}]
  lassign [scan_center $inst] x y
  lappend cells [list [$inst getName] $x $y $port [expr {$rising ? "rise" : "fall"}]]
}
if {[llength $unplaced] > 0} {
  error "scan_stitch: [llength $unplaced] scan cells are not placed (such as [lindex $unplaced 0]); source this after a global placement"
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A first stage takes a constant (a reset synchronizer) or a register of the
# other clock. Its second stage is the register that its output alone feeds,
# and follows it in the chain, so that no chain ends on a first stage.
array set clock_of {}
foreach cell $cells {
  set clock_of([lindex $cell 0]) [lindex $cell 3]
}

array set second_stage {}
set first_stages {}
foreach cell $cells {
  lassign $cell name x y port edge
  set inst [$block findInst $name]
  set info [scan_cell_info [$inst getMaster]]
  set first 0
  foreach pin [dict get $info data] {
    lassign [scan_source [[$inst findITerm $pin] getNet]] kind source
    if {$kind ne "inst"} {
      continue
    }
    set source_kind [dict get [scan_cell_info [$source getMaster]] kind]
    if {$source_kind eq "tie"} {
      set first 1
    } elseif {$source_kind eq "scan" && [info exists clock_of([$source getName])]
              && $clock_of([$source getName]) ne $port} {
      set first 1
    }
  }
  if {!$first} {
    continue
  }
  lappend first_stages $name

  set output [$inst findITerm [dict get $info scan_out]]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set load [[lindex $loads 0] getInst]
    set load_info [scan_cell_info [$load getMaster]]
    if {[dict get $load_info kind] eq "scan"
        && [[[lindex $loads 0] getMTerm] getName] in [dict get $load_info data]
        && [info exists clock_of([$load getName])]
        && $clock_of([$load getName]) eq $port} {
      set second_stage($name) [$load getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each clock's cells are cut into strips along x, one a chain, and each strip
# is walked from its scan_in pin. Falling-edge cells lead their chain, so that
# shifting needs no lockup latch: a rising edge then takes each of their
# outputs half a cycle after it was launched.
array set chain {}
dict for {port indexes} $chain_clocks {
  set members [lsort -real -index 1 [lsearch -all -inline -exact -index 3 $cells $port]]
  set count   [llength $indexes]
  set total   [llength $members]
  set start   0
  for {set k 0} {$k < $count} {incr k} {
    set index [lindex $indexes $k]
    set size  [expr {($total * ($k + 1)) / $count - ($total * $k) / $count}]
    set strip [lrange $members $start [expr {$start + $size - 1}]]
    incr start $size
    if {$size == 0} {
      error "scan_stitch: no $port cells are left for chain $index"
    }

    set in_term [$block findBTerm "scan_in\[$index\]"]
    if {$in_term eq "NULL"} {
      error "scan_stitch: no port scan_in\[$index\]"
    }
    lassign [$in_term getFirstPinLocation] placed x y
    if {!$placed} {
      set x [tcl::mathfunc::min {*}[lmap cell $strip {lindex $cell 1}]]
      set y [tcl::mathfunc::min {*}[lmap cell $strip {lindex $cell 2}]]
    }
    set falling [scan_nearest_walk [lsearch -all -inline -exact -index 4 $strip fall] $x $y]
    if {[llength $falling] > 0} {
      set last [lsearch -inline -exact -index 0 $strip [lindex $falling end]]
      lassign $last name x y
    }
    set rising [scan_nearest_walk [lsearch -all -inline -exact -index 4 $strip rise] $x $y]
    set chain($index) [concat $falling $rising]
  }
}

array set edge_of {}
foreach cell $cells {
  set edge_of([lindex $cell 0]) [lindex $cell 4]
}

# Second stages move behind their first stage, across strips if need be
array set chain_index {}
foreach index [array names chain] {
  foreach name $chain($index) {
    set chain_index($name) $index
  }
}
foreach first [array names second_stage] {
  set second $second_stage($first)
  if {$edge_of($first) ne $edge_of($second)} {
    continue
  }
  set from $chain_index($second)
  set chain($from) [lsearch -all -inline -not -exact $chain($from) $second]
  set to $chain_index($first)
  set at [lsearch -exact $chain($to) $first]
  set chain($to) [linsert $chain($to) [expr {$at + 1}] $second]
  set chain_index($second) $to
}

# The last cell may not be a first stage, nor drive an output port itself
foreach index [array names chain] {
  set members $chain($index)
  set edge    $edge_of([lindex $members end])
  for {set at [expr {[llength $members] - 1}]} {$at >= 0} {incr at -1} {
    set name [lindex $members $at]
    set inst [$block findInst $name]
    set info [scan_cell_info [$inst getMaster]]
    set net  [[$inst findITerm [dict get $info scan_out]] getNet]
    set paired 0
    foreach first [array names second_stage] {
      if {$second_stage($first) eq $name && [lindex $members [expr {$at - 1}]] eq $first} {
        set paired 1
      }
    }
    if {$name ni $first_stages && !$paired && [$net getBTermCount] == 0 && $edge_of($name) eq $edge} {
      break
    }
  }
  if {$at < 0} {
    error "scan_stitch: chain $index has no cell that may end it"
  }
  set chain($index) [concat [lreplace $members $at $at] [list $name]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

foreach index [lsort -integer [array names chain]] {
  set in_term  [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$out_term eq "NULL"} {
    error "scan_stitch: no port scan_out\[$index\]"
  }

  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $previous
  }
  foreach name $chain($index) {
    set inst [$block findInst $name]
    set info [scan_cell_info [$inst getMaster]]
    scan_move [$inst findITerm [dict get $info scan_in]] $previous
    set previous [[$inst findITerm [dict get $info scan_out]] getNet]
  }

  # The netlist ties scan_out low; that constant and its buffers go
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    lassign [scan_source $old_net] kind source
    if {$kind ne "inst" || [dict get [scan_cell_info [$source getMaster]] kind] ne "tie"} {
      error "scan_stitch: scan_out\[$index\] is driven by logic, not by a constant"
    }
    $out_term disconnect
    scan_sweep $old_net
  }
  $out_term connect $previous
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Built by location down to one root, and kept from repair, which would
# otherwise strip it with the synthesis buffers ahead of the timing-driven
# placement
set leaf_fanout 24
set masters [dict create \
  leaf   [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] \
  branch [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] \
  root   [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]]

set sinks {}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [concat [list $iterm] [scan_center [$iterm getInst]]]
  }
}

set level 0
set tree_buffers {}
while {[llength $sinks] > 1} {
  set groups [scan_bisect $sinks $leaf_fanout]
  if {[llength $groups] == 1} {
    set master [dict get $masters root]
  } elseif {$level == 0} {
    set master [dict get $masters leaf]
  } else {
    set master [dict get $masters branch]
  }
  set next {}
  set group_index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_${group_index}"]
    set net    [odb::dbNet_create $block "scan_en_${level}_${group_index}"]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach sink $group {
      scan_move [lindex $sink 0] $net
    }
    [$buffer findITerm A] connect $scan_en_net
    lappend next [list [$buffer findITerm A] $x $y]
    lappend tree_buffers $buffer
    incr group_index
  }
  set sinks $next
  incr level
}
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set chains_file $::env(SCAN_CHAINS_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set chains_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
  error "scan_stitch: set SCAN_CHAINS_FILE to the chain file's path"
}
file mkdir [file dirname $chains_file]
set out [open $chains_file w]
puts $out "# [file tail $chains_file]  Scan chain order, generated by flow/scan_stitch.tcl"
puts $out "# chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH, then POSITION INSTANCE MASTER EDGE from scan_in on"
foreach index [lsort -integer [array names chain]] {
  set first_name [lindex $chain($index) 0]
  puts $out [format "chain %d %s scan_in\[%d\] scan_out\[%d\] %d" $index $clock_of($first_name) \
             $index $index [llength $chain($index)]]
  set position 0
  foreach name $chain($index) {
    puts $out [format "%6d %s %s %s" $position $name [[[$block findInst $name] getMaster] getName] $edge_of($name)]
    incr position
  }
}
close $out

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
array set center {}
foreach cell $cells {
  set center([lindex $cell 0]) [lrange $cell 1 2]
}
set spread {}
foreach index [lsort -integer [array names chain]] {
  set falling 0
  set wire    0.0
  set last    {}
  foreach name $chain($index) {
    if {$edge_of($name) eq "fall"} {
      incr falling
    }
    lassign $center($name) x y
    if {$last ne {}} {
      set wire [expr {$wire + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set last [list $x $y]
  }
  set clock $clock_of([lindex $chain($index) 0])
  dict lappend spread $clock [llength $chain($index)]
  puts [format "scan_stitch: chain %d  %-8s  %6d cells  %4d falling-edge  %8.0f um" $index $clock \
        [llength $chain($index)] $falling [expr {$wire / $dbu}]]
}
dict for {clock lengths} $spread {
  if {[llength $lengths] < 2} {
    continue
  }
  puts [format "scan_stitch: %-8s chains differ by %d cells at most" $clock \
        [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]]
}
puts [format "scan_stitch: %d synchronizer first stages, %d with their second stage behind them" \
      [llength $first_stages] [array size second_stage]]
set unpaired {}
foreach name $first_stages {
  if {![info exists second_stage($name)]} {
    lappend unpaired $name
  }
}
if {[llength $unpaired] > 0} {
  puts [format "scan_stitch: %d of them, with no single second stage, only kept from chain ends, such as %s" \
        [llength $unpaired] [lindex $unpaired 0]]
}
puts [format "scan_stitch: scan_en tree of %d buffers in %d levels" [llength $tree_buffers] $level]
puts "scan_stitch: chain order written to $chains_file"
