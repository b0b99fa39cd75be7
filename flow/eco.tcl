# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed layout
# ----------------------------------------------------------------------------

# The fill stage has copied the routed database when this runs. Timing is
# read on extracted wires, each corner with its own rules, and the layout is
# changed only where a corner misses or a slew or load limit is broken.
set_propagated_clock [all_clocks]

proc extract_corners {} {
  foreach {corner rules} $::env(EXTRACT_RULES) {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/6_1_eco_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/6_1_eco_$corner.spef
  }
}

proc eco_state {when} {
  set setup  [worst_slack -max -corner slow]
  set hold   [worst_slack -min -corner fast]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "ECO %s: setup %.3f ns at slow, hold %.3f ns at fast, %d slew or load limits broken" \
    $when $setup $hold $limits]
  return [expr {$setup >= 0 && $hold >= 0 && $limits == 0}]
}

extract_corners
if {[eco_state before]} {
  puts "ECO: timing and limits met on extracted wires, layout unchanged"
  return
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Fillers would block the new cells, so they come out first. Each cell's
# master and place are noted, so that the nets of new, resized and moved
# cells can be found afterwards.
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# The router keeps the old wires of a net unless they are removed, so the
# wires of every net on a changed cell go before the incremental route.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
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
puts "ECO: $changed cells new, resized or moved"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "ECO: $violations routing violations left, listed in $::env(REPORTS_DIR)/6_1_eco_drc.rpt"
}

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

extract_corners
eco_state after
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
