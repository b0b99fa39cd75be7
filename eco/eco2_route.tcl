# ----------------------------------------------------------------------------
# eco2_route.tcl  Changed nets routed alone around the held wiring
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO2_PATCHED_DEF)

set block [ord::get_db_block]

set channel [open $::env(ECO2_CHANGED_NETS)]
set changed [split [string trim [read $channel]] \n]
close $channel
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    error "eco2_route: no changed net $name in the patched layout"
  }
  dict set routed $name 1
}

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------
# The router moves wires that are already in the design to make way, and
# neither dont_touch nor FIXED wires stop it. Every other routed net is
# therefore made special here, each shape of its wire a special box, so
# that its wires stand as obstacles and only the changed nets are routed.
# Changed nets that kept their wires stay plain, and the router adds their
# new branches. This session is a scratch copy: only the changed nets'
# wires leave it.
set held {}
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set walk [odb::dbWireShapeItr]
  $walk begin [$net getWire]
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  lappend held $net
}
puts "eco2_route: [llength $held] nets held as $shapes special shapes"

set cells [lsort [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]}]]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
source $::env(ECO2_ROUTE_LAYERS)
global_route -congestion_iterations 30 -allow_congestion -guide_file $::env(ECO2_ROUTE_GUIDES) \
  -congestion_report_file $::env(REPORTS_DIR)/eco2_congestion.rpt
set category [$block findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "eco2_route: $overflow gcell edges over capacity after global route"
if {$overflow > $::env(ECO2_MAX_OVERFLOW)} {
  error "eco2_route: $overflow gcell edges over, more than $::env(ECO2_MAX_OVERFLOW); detailed routing is not tried"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# A route that has not converged after 20 iterations stops with its
# violations, which fail the stage below.
detailed_route -output_drc $::env(REPORTS_DIR)/eco2_drc.rpt -droute_end_iter 20 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set violations [detailed_route_num_drvs]
puts "eco2_route: $violations routing violations"
if {$violations > 0} {
  error "eco2_route: $violations routing violations left, listed in $::env(REPORTS_DIR)/eco2_drc.rpt"
}

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log]
puts "eco2_route: $antennas nets break an antenna rule"
if {$antennas > 0} {
  error "eco2_route: $antennas antenna violations, listed in $::env(REPORTS_DIR)/eco2_antennas.log"
}

# Antenna repair may only change layers here, since a diode is a cell.
set now [lsort [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]}]]
if {$now ne $cells} {
  error "eco2_route: the router added, removed or moved cells"
}

# ----------------------------------------------------------------------------
# Changed nets out
# ----------------------------------------------------------------------------
# The held nets go back to plain nets without wires, since some of their
# shapes can't be written as special wires, to a DEF or a database alike. Only the changed nets carry
# wiring in the file that this session writes.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
foreach name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco2_route: changed net $name has no route"
  }
}
write_def $::env(ECO2_ROUTED_DEF)
puts "eco2_route: [llength $changed] nets routed"
