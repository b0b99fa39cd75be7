# ----------------------------------------------------------------------------
# report_classes.tcl  Worst path of every endpoint, for the class table
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLASSES_DB) $::env(CLASSES_SDC)

# Placed and built layouts are timed on estimates, routed ones on their
# extracted parasitics
if {$::env(CLASSES_SPEF_DIR) eq "placement"} {
  estimate_parasitics -placement
} elseif {$::env(CLASSES_SPEF_DIR) eq "global_route"} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -allow_congestion -skip_large_fanout_nets 1000
  estimate_parasitics -global_routing
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(CLASSES_SPEF_DIR) 6_final_$corner.spef]
  }
}

# ----------------------------------------------------------------------------
# Worst path to each endpoint
# ----------------------------------------------------------------------------
set output $::env(CLASSES_OUT)
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -digits 3 > $output.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
  -digits 3 > $output.hold.rpt
puts "report_classes: wrote $output.setup.rpt and $output.hold.rpt"
