# ----------------------------------------------------------------------------
# eco2.tcl  Framing flag of release 2.1 wired from spare cells
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO2_START_DB) $::env(ECO2_START_SDC)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $name in the layout"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc pin_net {inst pin} {
  set net [[find_iterm $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "eco2: no place for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Manhattan distance from a place to the nearest pin of a net
proc reach {net to} {
  set best {}
  foreach iterm [$net getITerms] {
    set d [distance [place $iterm] $to]
    if {$best eq {} || $d < $best} {
      set best $d
    }
  }
  return $best
}

proc um {value} {
  format %.1f [expr {double($value) / $::dbu}]
}

# Output resistance of a net's driver at the slow corner, in kohm
set slow_library [file rootname [file tail [lindex $::env(SLOW_LIB_FILES) 0]]]
proc drive_resistance {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      set port [get_lib_pins $::slow_library/$master/[[$iterm getMTerm] getName]]
      return [get_property $port drive_resistance]
    }
  }
  error "eco2: net [$net getName] has no driver among the cells"
}

# ----------------------------------------------------------------------------
# Registers of the four ports
# ----------------------------------------------------------------------------
set ports {0 1 2 3}
set registers [dict create lookup lookup_done framing framing_q count count_framing_error]

foreach port $ports {
  dict for {role name} $registers {
    dict set port_info $port $role [find_inst "buffer\\\[$port\\\].u_ingress.${name}\$_DFF_PP0_"]
  }
  set lookup [dict get $port_info $port lookup]
  set count  [dict get $port_info $port count]
  dict set port_info $port first_q [pin_net $lookup D]
  dict set port_info $port framing_net [pin_net $count D]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# A cluster is free while every input of its cells is on its tie net.
set cluster_roles {flop0 mux0 inv0 inv1 buf0 buf1 nand0 nor0 and0}
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_x\d+y\d+)_tie$} [$inst getName] -> cluster]} {
    continue
  }
  set tie_net [$block findNet ${cluster}_lo]
  if {$tie_net eq "NULL"} {
    error "eco2: cluster $cluster has no tie net ${cluster}_lo"
  }
  foreach role $cluster_roles {
    foreach iterm [[find_inst ${cluster}_$role] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
        error "eco2: ${cluster}_$role/[[$iterm getMTerm] getName] is already off its tie net"
      }
    }
  }
  lappend clusters $cluster
}
set clusters [lsort -dictionary $clusters]
puts "eco2: [llength $clusters] free spare clusters"

# Each port takes the free cluster whose slowest new wire is the fastest,
# a wire counting as its driver's output resistance times its length. The
# new wires are the branch of first_q to nor0, the branch of the framing
# net to and0 and the wire from and0 to the framing error register.
set and_resistance [get_property [get_lib_pins $slow_library/sky130_fd_sc_hd__and2_1/X] drive_resistance]
# ECO2_CLUSTERS may name a port's cluster (port:cluster ...), and
# ECO2_RELAYS the clusters whose buf0 relay first_q to it in order
# (port:cluster,cluster ...), for a first_q driver that can't carry the
# branch alone. A port's own cluster may give its buf0 as a relay, since
# the five cells of the flag leave it unused.
set chosen [dict create]
foreach entry $::env(ECO2_CLUSTERS) {
  lassign [split $entry :] port cluster
  dict set chosen $port $cluster
}
set relays [dict create]
foreach entry $::env(ECO2_RELAYS) {
  lassign [split $entry :] port names
  dict set relays $port [split $names ,]
}
set relay_clusters [concat {*}[dict values $relays]]
set taken [concat [dict values $chosen] $relay_clusters]
foreach cluster $taken {
  if {$cluster ni $clusters} {
    error "eco2: $cluster is no free cluster"
  }
}
foreach {setting names} [list ECO2_CLUSTERS [dict values $chosen] ECO2_RELAYS $relay_clusters] {
  if {[llength [lsort -unique $names]] != [llength $names]} {
    error "eco2: a cluster is named twice in $setting"
  }
}

# ECO2_LOAD_MOVES puts the other loads of a relayed port's first_q on the
# output of its first relay (port:others), or every load including the D
# pin of lookup_done (port:all), so that the driver carries little more
# than the wire to the relay.
set load_moves [dict create]
foreach entry $::env(ECO2_LOAD_MOVES) {
  lassign [split $entry :] port which
  if {$which ni {others all} || ![dict exists $relays $port]} {
    error "eco2: ECO2_LOAD_MOVES entry $entry needs others or all and a relayed port"
  }
  dict set load_moves $port $which
}

foreach port $ports {
  set first_q     [dict get $port_info $port first_q]
  set framing_net [dict get $port_info $port framing_net]
  set count_pin   [find_iterm [dict get $port_info $port count] D]
  set first_r     [drive_resistance $first_q]
  set framing_r   [drive_resistance $framing_net]
  set best {}
  foreach cluster $clusters {
    if {[dict exists $chosen $port] ? $cluster ne [dict get $chosen $port] : $cluster in $taken} {
      continue
    }
    set lengths [list \
      [reach $first_q [place [find_iterm [find_inst ${cluster}_nor0] A]]] \
      [reach $framing_net [place [find_iterm [find_inst ${cluster}_and0] A]]] \
      [distance [place [find_iterm [find_inst ${cluster}_and0] X]] [place $count_pin]]]
    set weights [list $first_r $framing_r $and_resistance]
    set cost [tcl::mathfunc::max {*}[lmap length $lengths weight $weights {expr {$length * $weight}}]]
    set total [tcl::mathop::+ {*}$lengths]
    if {$best eq {} || $cost < [lindex $best 1] || ($cost == [lindex $best 1] && $total < [lindex $best 2])} {
      set best [list $cluster $cost $total $lengths]
    }
  }
  if {$best eq {}} {
    error "eco2: no free cluster is left for port $port"
  }
  lassign $best cluster cost total lengths
  if {![dict exists $chosen $port]} {
    lappend taken $cluster
  }
  dict set port_info $port cluster $cluster
  dict set port_info $port lengths $lengths
  puts [format "eco2: port %d takes %s: first_q %s um, framing net %s um, framing error register %s um" \
    $port $cluster {*}[lmap length $lengths {um $length}]]
}

# ----------------------------------------------------------------------------
# Clock leaf table
# ----------------------------------------------------------------------------
# The leaf table of release 2.0 gives each leaf's clock slew at typical and
# the slew with a spare flop's pin and wire hung on it. The slew that this
# flop adds is taken in proportion to its own pin and wire, at the table's
# wire value.
set channel [open $::env(ECO2_LEAVES)]
set title [gets $channel]
set header [split [gets $channel] ,]
set leaf_rows [dict create]
while {[gets $channel line] >= 0} {
  set row [dict create]
  foreach field $header value [split $line ,] {
    dict set row $field $value
  }
  dict set leaf_rows [dict get $row net] $row
}
close $channel
if {![regexp {clock pin ([\d.]+) fF and \S+ at ([\d.]+) fF/um} $title -> pin_ff wire_ff_per_um]} {
  error "eco2: $::env(ECO2_LEAVES) gives no spare clock pin and wire value in its first line"
}
foreach field {net clock gate slew_ps added_ff slew_with_spare_ps} {
  if {$field ni $header} {
    error "eco2: $::env(ECO2_LEAVES) has no column $field"
  }
}

# Only leaves with no clock gate upstream may take the flag flop, since it
# must count in every cycle.
proc leaf_free {leaf} {
  set name [$leaf getName]
  expr {[dict exists $::leaf_rows $name] && [dict get $::leaf_rows $name clock] eq "clk_core"
        && [dict get $::leaf_rows $name gate] eq "-"}
}

# ----------------------------------------------------------------------------
# Scan chain places
# ----------------------------------------------------------------------------
# Chain file of release 2.0: header lines, then POSITION INSTANCE MASTER EDGE
set channel [open $::env(ECO2_CHAINS)]
set chain_lines [split [string trimright [read $channel] \n] \n]
close $channel
set chain_order {}
foreach line $chain_lines {
  if {[string match "#*" $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock scan_in scan_out length]} {
    lappend chain_order $index
    dict set chains $index [dict create clock $clock scan_in $scan_in scan_out $scan_out length $length members {}]
  } elseif {[regexp {^\s*(\d+) (\S+) (\S+) (rise|fall)$} $line -> position name master edge]} {
    dict with chains $index {
      lappend members [list $name $master $edge]
    }
  } else {
    error "eco2: $::env(ECO2_CHAINS): line does not parse: $line"
  }
}
dict for {index chain} $chains {
  if {[llength [dict get $chain members]] != [dict get $chain length]} {
    error "eco2: chain $index lists [llength [dict get $chain members]] cells, its header $length"
  }
}

# The flag flop goes between two neighbours of a core-clock chain, nearest
# its cluster. No pair may hold a synchronizer stage, so that no chain puts
# a cell ahead of a first stage or between the two stages, and both must
# hang on leaves without a clock gate, which the flag flop can share.
set synchronizer_patterns {*.first_stage$* *.second_stage$* *_sync.q$*}
proc synchronizer {name} {
  foreach pattern $::synchronizer_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

foreach port $ports {
  set cluster [dict get $port_info $port cluster]
  set flop    [find_inst ${cluster}_flop0]
  set mux     [find_inst ${cluster}_mux0]
  set flop_q  [place [find_iterm $flop Q]]
  set mux_a1  [place [find_iterm $mux A1]]
  set best {}
  dict for {index chain} $chains {
    if {[dict get $chain clock] ne "clk_core"} {
      continue
    }
    set members [dict get $chain members]
    for {set at 0} {$at < [llength $members] - 1} {incr at} {
      set previous [lindex $members $at 0]
      set next     [lindex $members $at+1 0]
      if {[synchronizer $previous] || [synchronizer $next] || [string match spare_* $previous] || [string match spare_* $next]} {
        continue
      }
      set next_inst [find_inst $next]
      if {![leaf_free [pin_net $next_inst CLK]] || ![leaf_free [pin_net [find_inst $previous] CLK]]} {
        continue
      }
      set scan_pin [find_iterm $next_inst SCD]
      set cost [expr {[distance $flop_q [place $scan_pin]] + [reach [$scan_pin getNet] $mux_a1]}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $index $at]
      }
    }
  }
  if {$best eq {}} {
    error "eco2: no chain place for the flag flop of port $port"
  }
  lassign $best cost index at
  set previous [lindex [dict get $chains $index members] $at 0]
  set next     [lindex [dict get $chains $index members] $at+1 0]
  dict set port_info $port chain [list $index [expr {$at + 1}] $previous $next]
  dict with chains $index {
    set members [linsert $members [expr {$at + 1}] [list [$flop getName] [[$flop getMaster] getName] rise]]
    incr length
  }
  puts [format "eco2: port %d flag flop in chain %d after %s, before %s, %s um of scan wire" \
    $port $index $previous $next [um $cost]]
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# A 10 ps margin covers the detour and resistance of the routed branch,
# which the estimate leaves out.
set slew_limit_ps  150.0
set slew_margin_ps 10.0

proc leaf_estimate {leaf clock_pin} {
  set row [dict get $::leaf_rows [$leaf getName]]
  set added [expr {$::pin_ff + $::wire_ff_per_um * [reach $leaf $clock_pin] / double($::dbu)}]
  set slew [dict get $row slew_ps]
  set table_added [dict get $row added_ff]
  expr {$slew + ([dict get $row slew_with_spare_ps] - $slew) * $added / $table_added}
}

# The leaves of the chain neighbours and of the port's framing error and
# lookup registers come first, nearest first, so that hold sees little
# skew. Any other free leaf is taken only when none of those keeps the
# margin.
foreach port $ports {
  set cluster   [dict get $port_info $port cluster]
  set clock_pin [place [find_iterm [find_inst ${cluster}_flop0] CLK]]
  lassign [dict get $port_info $port chain] index position previous next
  set near {}
  foreach inst [list [find_inst $next] [find_inst $previous] [dict get $port_info $port count] [dict get $port_info $port lookup]] {
    set leaf [pin_net $inst CLK]
    if {[leaf_free $leaf] && $leaf ni $near} {
      lappend near $leaf
    }
  }
  set choice {}
  foreach group [list $near [lmap name [dict keys $leaf_rows] {$block findNet $name}]] {
    foreach leaf $group {
      if {$leaf eq "NULL" || ![leaf_free $leaf]} {
        continue
      }
      set estimate [leaf_estimate $leaf $clock_pin]
      set length [reach $leaf $clock_pin]
      if {$estimate <= $slew_limit_ps - $slew_margin_ps && ($choice eq {} || $length < [lindex $choice 1])} {
        set choice [list $leaf $length $estimate]
      }
    }
    if {$choice ne {}} {
      break
    }
  }
  if {$choice eq {}} {
    error "eco2: no free clk_core leaf keeps [expr {$slew_limit_ps - $slew_margin_ps}] ps with the flag flop of port $port"
  }
  lassign $choice leaf length estimate
  dict set port_info $port leaf $leaf
  dict set port_info $port leaf_slew [list [dict get $leaf_rows [$leaf getName] slew_ps] $estimate [um $length]]
  puts [format "eco2: port %d clock from %s, %s um away, slew %s ps, about %.1f ps with the flag flop" \
    $port [$leaf getName] [um $length] [dict get $leaf_rows [$leaf getName] slew_ps] $estimate]
}

# ----------------------------------------------------------------------------
# Scan enable and reset nets
# ----------------------------------------------------------------------------
# The scan mux takes the scan enable net with the nearest SCE pin, and the
# flag flop the core reset net of the lookup or framing error register
# whose nearest pin is the closer.
set enable_pins {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend enable_pins $iterm
  }
}
foreach port $ports {
  set cluster [dict get $port_info $port cluster]
  set select  [place [find_iterm [find_inst ${cluster}_mux0] S]]
  set best {}
  foreach iterm $enable_pins {
    set d [distance [place $iterm] $select]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d [$iterm getNet]]
    }
  }
  dict set port_info $port scan_enable [lindex $best 1]

  set reset_pin [place [find_iterm [find_inst ${cluster}_flop0] RESET_B]]
  set best {}
  foreach role {lookup count} {
    set net [pin_net [dict get $port_info $port $role] RESET_B]
    set d [reach $net $reset_pin]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d $net]
    }
  }
  dict set port_info $port reset [lindex $best 1]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
set changed [dict create]
set lost    [dict create]

proc join_pin {inst pin net} {
  set iterm [find_iterm $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    dict set ::lost [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco2: net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::changed $name 1
  return $net
}

# The spare gates are dont_touch, which holds their pins too, so the mark
# is lifted while they are wired and set again afterwards.
set load_records {}
foreach port $ports {
  set cluster [dict get $port_info $port cluster]
  foreach role {flop0 mux0 inv0 nor0 and0} {
    set $role [find_inst ${cluster}_$role]
    dict set held_marks [[set $role] getName] [[set $role] isDoNotTouch]
    [set $role] setDoNotTouch 0
  }
  lassign [dict get $port_info $port chain] index position previous next
  set next_inst [find_inst $next]
  set count     [dict get $port_info $port count]
  set scan_net  [pin_net $next_inst SCD]
  set framing   [dict get $port_info $port framing_net]

  set prefix "buffer\\\[$port\\\].u_ingress"
  set armed      [new_net $prefix.framing_armed]
  set next_n     [new_net $prefix.framing_armed_next_n]
  set armed_next [new_net $prefix.framing_armed_next]
  set armed_d    [new_net $prefix.framing_armed_scan]
  set error_d    [new_net $prefix.framing_error_armed]

  # first_q reaches nor0 directly or through the relay buffers
  set first_q [dict get $port_info $port first_q]
  set source $first_q
  set stage 0
  foreach relay [expr {[dict exists $relays $port] ? [dict get $relays $port] : {}}] {
    set buffer [find_inst ${relay}_buf0]
    dict set held_marks [$buffer getName] [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    join_pin $buffer A $source
    set source [new_net $prefix.first_q_relay[incr stage]]
    join_pin $buffer X $source
    if {$stage == 1} {
      set relay_output $source
      set relay_input [find_iterm $buffer A]
    }
  }

  # Loads that leave first_q for the first relay's output
  set moved {}
  if {[dict exists $load_moves $port]} {
    set lookup_d [find_iterm [dict get $port_info $port lookup] D]
    foreach iterm [$first_q getITerms] {
      if {[$iterm isOutputSignal] || $iterm eq $relay_input
          || ([dict get $load_moves $port] eq "others" && $iterm eq $lookup_d)} {
        continue
      }
      lappend moved [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
    if {[llength $moved] == 0} {
      error "eco2: port $port has no load of [$first_q getName] to move"
    }
  }
  foreach load $moved {
    lassign $load inst pin
    if {![dict exists $held_marks [$inst getName]]} {
      dict set held_marks [$inst getName] [$inst isDoNotTouch]
    }
    $inst setDoNotTouch 0
    join_pin $inst $pin $relay_output
    lappend load_records [list $port [$inst getName]/$pin [$first_q getName] [$relay_output getName]]
  }

  # armed takes first_q | armed, through nor0 and inv0
  join_pin $nor0 A $source
  join_pin $nor0 B $armed
  join_pin $nor0 Y $next_n
  join_pin $inv0 A $next_n
  join_pin $inv0 Y $armed_next

  # Scan mux ahead of the flag flop
  join_pin $mux0 A0 $armed_next
  join_pin $mux0 A1 $scan_net
  join_pin $mux0 S  [dict get $port_info $port scan_enable]
  join_pin $mux0 X  $armed_d

  join_pin $flop0 D       $armed_d
  join_pin $flop0 CLK     [dict get $port_info $port leaf]
  join_pin $flop0 RESET_B [dict get $port_info $port reset]
  join_pin $flop0 Q       $armed

  # The next chain cell shifts from the flag, and the framing error
  # register counts only once the port is armed.
  join_pin $next_inst SCD $armed
  join_pin $and0 A $framing
  join_pin $and0 B $armed
  join_pin $and0 X $error_d
  join_pin $count D $error_d

  dict set port_info $port scan_net $scan_net
  dict set port_info $port armed $armed
}
dict for {name mark} $held_marks {
  [find_inst $name] setDoNotTouch $mark
}

# Used inputs are off the tie nets, unused ones still on them
set relay_cells [lmap cluster $relay_clusters {string cat $cluster _buf0}]
foreach port $ports {
  set cluster [dict get $port_info $port cluster]
  set tie_net [$block findNet ${cluster}_lo]
  set kept {}
  foreach role $cluster_roles {
    set inst [find_inst ${cluster}_$role]
    if {[$inst getName] in $relay_cells} {
      continue
    }
    set tied [llength [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] eq $tie_net ? 1 : [continue]}}]]
    set inputs [llength [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$role in {flop0 mux0 inv0 nor0 and0}} {
      if {$tied != 0} {
        error "eco2: ${cluster}_$role keeps $tied inputs on its tie net"
      }
    } elseif {$tied != $inputs} {
      error "eco2: unused ${cluster}_$role has [expr {$inputs - $tied}] inputs off its tie net"
    } else {
      lappend kept $role
    }
  }
  dict set port_info $port kept $kept
  foreach relay [expr {[dict exists $relays $port] ? [dict get $relays $port] : {}}] {
    if {[[find_iterm [find_inst ${relay}_buf0] A] getNet] eq [$block findNet ${relay}_lo]} {
      error "eco2: relay ${relay}_buf0 is still on its tie net"
    }
  }
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
# A net that lost a pin loses its wires, which still reach that pin, and
# is routed again in full. A net that only gained a pin keeps its wires,
# and the router adds the branch to the new pin, so that a clock leaf
# keeps the wiring that its tree was built with.
set changed_nets [lsort -dictionary [dict keys $changed]]
set unwired 0
set extended 0
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco2: changed net $name is missing or special"
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $lost $name]} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  } else {
    incr extended
  }
}
puts "eco2: [llength $changed_nets] changed nets: $unwired lost a pin and are routed again, $extended gain a branch"


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
set channel [open $results/changed_nets.txt w]
puts $channel [join $changed_nets \n]
close $channel

set channel [open $results/spares_used.txt w]
puts $channel "# spares_used.txt  Spare cells taken by the metal-only change of release 2.1, generated by eco/eco2.tcl"
puts $channel "# INSTANCE MASTER PORT USE"
foreach port $ports {
  set cluster [dict get $port_info $port cluster]
  foreach {role use} {flop0 flag mux0 scan_mux nor0 set_term inv0 set_term and0 count_gate} {
    set inst [find_inst ${cluster}_$role]
    puts $channel "[$inst getName] [[$inst getMaster] getName] $port $use"
  }
  foreach relay [expr {[dict exists $relays $port] ? [dict get $relays $port] : {}}] {
    set inst [find_inst ${relay}_buf0]
    puts $channel "[$inst getName] [[$inst getMaster] getName] $port relay"
  }
}
close $channel

set channel [open $results/moved_loads.txt w]
puts $channel "# moved_loads.txt  Loads of first_q moved to a relay's output, generated by eco/eco2.tcl"
puts $channel "# PORT PIN FROM_NET TO_NET"
foreach record $load_records {
  puts $channel [join $record " "]
}
close $channel

set channel [open $results/scan_chains.txt w]
puts $channel "# scan_chains.txt  Scan chain order, generated by eco/eco2.tcl from the chains of release 2.0"
puts $channel "# chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH, then POSITION INSTANCE MASTER EDGE from scan_in on"
foreach index $chain_order {
  dict with chains $index {
    puts $channel "chain $index $clock $scan_in $scan_out $length"
    set position 0
    foreach member $members {
      puts $channel [format "%6d %s" $position [join $member " "]]
      incr position
    }
  }
}
close $channel

set channel [open $results/eco2_report.txt w]
puts $channel "# eco2_report.txt  Spare clusters, clock leaves, chain places and changed nets, generated by eco/eco2.tcl"
puts $channel ""
puts $channel [format "%-4s  %-12s  %9s  %9s  %9s  %-24s  %s" Port Cluster "first_q" "Framing" "Register" "Kept" "Relays"]
foreach port $ports {
  puts $channel [format "%-4s  %-12s  %9s  %9s  %9s  %-24s  %s" $port [dict get $port_info $port cluster] \
    {*}[lmap length [dict get $port_info $port lengths] {um $length}] [join [dict get $port_info $port kept] " "] \
    [expr {[dict exists $relays $port] ? [join [lmap relay [dict get $relays $port] {string cat $relay _buf0}] " "] : "-"}]]
}
puts $channel ""
puts $channel [format "%-4s  %-48s  %-12s  %s" Port "Moved load" "From" "To"]
foreach record $load_records {
  puts $channel [format "%-4s  %-48s  %-12s  %s" {*}$record]
}
puts $channel ""
puts $channel [format "%-4s  %-28s  %8s  %9s  %14s" Port Leaf "Wire um" "Slew ps" "Estimate ps"]
foreach port $ports {
  lassign [dict get $port_info $port leaf_slew] slew estimate length
  puts $channel [format "%-4s  %-28s  %8s  %9s  %14.1f" $port [[dict get $port_info $port leaf] getName] $length $slew $estimate]
}
puts $channel ""
puts $channel [format "%-4s  %5s  %8s  %s" Port Chain Position "Between"]
foreach port $ports {
  lassign [dict get $port_info $port chain] index position previous next
  set flop [dict get $port_info $port cluster]_flop0
  set position [lsearch -exact -index 0 [dict get $chains $index members] $flop]
  puts $channel [format "%-4s  %5s  %8s  %s -> %s" $port $index $position $previous $next]
}
puts $channel ""
puts $channel [format "%-5s  %6s  %6s" Chain "2.0" "2.1"]
foreach index $chain_order {
  set before [regexp -inline -line "^chain $index \\S+ \\S+ \\S+ (\\d+)$" [join $chain_lines \n]]
  puts $channel [format "%-5s  %6s  %6s" $index [lindex $before 1] [dict get $chains $index length]]
}
puts $channel ""
puts $channel "Changed nets: [llength $changed_nets]"
foreach name $changed_nets {
  puts $channel "  $name"
}
close $channel

orfs_write_db $results/eco2_patched.odb
write_def $results/eco2_patched.def
puts "eco2: patched layout written, [llength $changed_nets] nets to route"
