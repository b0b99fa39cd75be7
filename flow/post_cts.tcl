# ----------------------------------------------------------------------------
# post_cts.tcl  Constraints on the built tree, then timing repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# is known only now. The flow no longer names the constraints file here.
set ::clock_tree_built 1
source [file join $::env(CONSTRAINTS_DIR) flow.sdc]

# ----------------------------------------------------------------------------
# Register clock
# ----------------------------------------------------------------------------
# The tree builder may leave a small clock without buffers, and sign-off
# wants a tree on each clock. A tree stands where the port drives one buffer
# or inverter, and a root buffer is added otherwise.
set port_net [[[ord::get_db_block] findBTerm clk_reg] getNet]
set loads [$port_net getITerms]
set root_master [[[lindex $loads 0] getInst] getMaster]
if {[llength $loads] != 1 || ![regexp {__(clk)?(buf|inv)} [$root_master getName]]} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [$port_net getName] \
    -buffer_name clk_reg_root -net_name clk_reg_root
  puts "Register clock: root buffer added before [llength $loads] loads"
} else {
  puts "Register clock: tree rooted at [[[lindex $loads 0] getInst] getName] ([$root_master getName])"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
