# ----------------------------------------------------------------------------
# report_paths.tcl  Worst functional paths with their wires, one corner
# ----------------------------------------------------------------------------

# The sign-off reports fold each wire into the delay of the cell it drives.
# This session reports the same kind of paths with input pins, so that
# cells and wires can be told apart. One corner is loaded per session.
# The constraints name the slow library in their driving cells, so each
# corner reads a copy that names its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_$::env(CORNERS).sdc

set corner $::env(CORNERS)
read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
set_propagated_clock [all_clocks]

# Functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set side [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4 \
  > $::env(REPORTS_DIR)/paths_$corner.rpt
puts "report_paths: $side paths at $corner"
