# ----------------------------------------------------------------------------
# eco1.tcl  Patched counter cones on the released routed layout
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]

# eco_cells, eco_connections and eco_removed
source $::env(ECO_CONES)

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name in the layout"
  }
  return $net
}

proc signal_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Released cells
# ----------------------------------------------------------------------------
# Fillers make room for the new cells. Every released cell is locked, so
# that legalization and antenna repair move only cells that this stage adds.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
puts "eco1: [llength $locked] released cells locked"

source $::env(ECO_ROUTE_LAYERS)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patched cones
# ----------------------------------------------------------------------------
set touched [dict create]

foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach pin_net $pins {
    lassign $pin_net pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match $::env(ECO_PREFIX)net* $net_name]} {
        error "eco1: no net $net_name in the layout"
      }
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
    dict set touched $net_name 1
  }
}

# Each changed register pin moves from its released cone to its patched one.
set released_nets {}
foreach entry $eco_connections {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: no register $inst_name in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend released_nets [$old getName]
    dict set touched [$old getName] 1
  }
  $iterm disconnect
  $iterm connect [eco_net $net_name]
  dict set touched $net_name 1
}
puts "eco1: [llength $eco_cells] cells added, [llength $eco_connections] register pins connected to the patched cones"

# ----------------------------------------------------------------------------
# Released gates that drive nothing
# ----------------------------------------------------------------------------
# A net without loads loses its driver, its antenna diodes and its wires, and
# the driver's inputs are looked at in turn. Registers and macros stay.
set removed_gates {}
set removed_diodes {}
set queue $released_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [signal_loads $net] > 0} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL"} {
    if {[[$driver getMaster] getType] ne "CORE" || [[$driver getMaster] isSequential]} {
      continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [signal_loads [$iterm getNet]] > 0} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend queue [$input getName]
        dict set touched [$input getName] 1
      }
    }
    lappend removed_gates [$driver getName]
    odb::dbInst_destroy $driver
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend removed_diodes [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

set expected [lsort $eco_removed]
if {[lsort $removed_gates] ne $expected} {
  error "eco1: [llength $removed_gates] gates removed, [llength $expected] expected from the netlist"
}
set report [open $reports/eco1_removed.txt w]
puts $report [join [lsort $removed_gates] \n]
close $report
puts "eco1: [llength $removed_gates] gates and [llength $removed_diodes] antenna diodes removed, the gates as the netlist comparison expected"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell moves to the weighted centre of the cells that it connects
# to, a net of n pins weighing 1/(n-1), and the passes repeat until the new
# cells settle between their released neighbours. Legalization then takes
# them to the nearest free sites.
set added [lmap entry $eco_cells {$block findInst [lindex $entry 0]}]
set neighbours [dict create]
foreach inst $added {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others [lsearch -all -inline -not -exact [lmap other [$net getITerms] {$other getInst}] $inst]
    if {[llength $others]} {
      set weight [expr {1.0 / [llength $others]}]
      foreach other $others {
        lappend list $other $weight
      }
    }
  }
  dict set neighbours $inst $list
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set place [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE"} {
    dict set place $inst [centre $inst]
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $added {
    set x 0.0
    set y 0.0
    set total 0.0
    foreach {other weight} [dict get $neighbours $inst] {
      if {[dict exists $place $other]} {
        lassign [dict get $place $other] px py
        set x [expr {$x + $weight * $px}]
        set y [expr {$y + $weight * $py}]
        set total [expr {$total + $weight}]
      }
    }
    if {$total > 0} {
      dict set place $inst [list [expr {$x / $total}] [expr {$y / $total}]]
    }
  }
}
set unplaced 0
foreach inst $added {
  if {![dict exists $place $inst]} {
    incr unplaced
    continue
  }
  lassign [dict get $place $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
if {$unplaced} {
  error "eco1: $unplaced new cells have no placed neighbour"
}
global_connect

# The counters sit in a crowded part of the core, so the placer spreads the
# new cells to the flow's density, with the released cells held.
global_placement -incremental -density $::env(PLACE_DENSITY) -overflow 0.02 -routability_driven

# Synthesis leaves the buffers of wide nets to layout, so the new nets get
# them here. Released cells keep their masters.
set locked [lmap name $locked {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]
foreach name $locked {
  [$block findInst $name] setDoNotTouch 1
}
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
estimate_parasitics -placement
puts [format "eco1: setup %.3f ns on placed wires" [worst_slack -max]]
if {[worst_slack -max] < $::env(SETUP_SLACK_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  detailed_placement
  estimate_parasitics -placement
  puts [format "eco1: setup %.3f ns on placed wires after repair" [worst_slack -max]]
}
check_placement -verbose

# New cells only have moved, so every released cell is where it was.
set moved 0
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] ne "LOCKED"} {
    incr moved
  }
}
if {$moved} {
  error "eco1: $moved released cells lost their lock"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The router keeps a net's old wires unless they are removed, so every net
# that gained or lost a pin is routed again.
set rerouted 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco1: $rerouted nets to route"
# The incremental route leaves a few gcell edges over capacity along the
# west edge, where the counters meet the ingress pins. They are counted and
# left to detailed routing, which must end without a violation.
global_route -end_incremental -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $reports/eco1_congestion.rpt
set category [$block findMarkerCategory "Global route"]
set edges [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "eco1: $edges gcell edges over capacity after the incremental global route"

# Placed wires read too short for the wide select nets of the counters, so
# timing is read again on the global routes and repaired there if it misses,
# in a session of its own. The nets of every cell that the repair adds,
# sizes or moves are routed again.
proc limits_broken {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

estimate_parasitics -global_routing
puts [format "eco1: setup %.3f ns, %d slew or load limits broken on global routes" [worst_slack -max] [limits_broken]]
if {[worst_slack -max] < $::env(SETUP_SLACK_MARGIN) || [limits_broken] > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  detailed_placement
  check_placement -verbose
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco1: $changed cells new, resized or moved by the repair on global routes"
  global_route -end_incremental -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $reports/eco1_congestion_repair.rpt
  estimate_parasitics -global_routing
  puts [format "eco1: setup %.3f ns, %d slew or load limits broken on global routes after repair" \
    [worst_slack -max] [limits_broken]]
}

proc route {round} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc_$round.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    error "eco1: $violations routing violations left, listed in $::env(REPORTS_DIR)/eco1_drc_$round.rpt"
  }
}

# Rerouted nets can break the antenna rule again, so repair and routing
# repeat until the check is clean.
route 1
for {set round 2} {[check_antennas -report_file $reports/eco1_antennas.log] > 0} {incr round} {
  if {$round > 4} {
    error "eco1: antenna violations left after [expr {$round - 2}] repairs"
  }
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  route $round
}

# ----------------------------------------------------------------------------
# Fill and release of the locks
# ----------------------------------------------------------------------------
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

# Timing on extracted wires, and repair only where a corner misses, with the
# released cells still held
source $::env(ECO_TIMING)

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
  }
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
