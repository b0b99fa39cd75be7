# ----------------------------------------------------------------------------
# report_place.tcl  Timing, route and drop estimates after placement
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------------
set report [open $reports/3_place_timing.rpt w]
puts $report [format "worst setup slack, slow corner: %.3f ns" [worst_slack -max -corner slow]]
close $report
report_checks -path_delay max -corner slow -sort_by_slack -fields {fanout cap slew} -digits 3 \
  >> $reports/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 >> $reports/3_place_timing.rpt

# ----------------------------------------------------------------------------
# Route estimate
# ----------------------------------------------------------------------------
# The ideal clocks are left out, since the tree will carry them. The layers
# have the capacities of the global route stage.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 \
  -congestion_report_file $reports/3_place_congestion.rpt

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
# Every SRAM draws the 12 mW of the specification. The cells draw what the
# slow corner gives at the default activity, and every met5 strap is a source.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.012 -corner slow
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type FULL
}
