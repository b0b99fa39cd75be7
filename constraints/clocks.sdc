# ----------------------------------------------------------------------------
# clocks.sdc  Core and register clocks, resets and their crossings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period     [get_ports clk_core]
create_clock -name clk_reg  -period $register_period [get_ports clk_reg]

set_clock_uncertainty -setup 0.40 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only, so its delays carry 10%.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every signal between them passes a two-flop
# synchronizer or is held under a synchronized handshake, so each direction
# is bounded by one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each pin reset is asserted asynchronously and released through a reset
# synchronizer of its own clock. It is bounded by one period of that clock,
# and removal from the pin is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $register_period -ignore_clock_latency -from [get_ports rst_reg_n] -to [get_clocks clk_reg]
set_false_path -hold -from [get_ports rst_reg_n]
