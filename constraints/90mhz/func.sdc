# ----------------------------------------------------------------------------
# func.sdc  Functional mode of the 90 MHz grade, core clock at 11.111 ns
# ----------------------------------------------------------------------------

# The grade's own budgets stand in this folder and the files that both
# grades share in the one above. The flow reads a copy of this file from its
# results folder, and then finds this folder through CONSTRAINTS_DIR.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir core_ports.sdc]]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
}

set core_period     11.111
set register_period 50.0
source [file join $constraints_dir .. clocks.sdc]

# Functional operation holds both test pins low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir .. boundary.sdc]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge     [at_mean_arrival clk_core]
set register_edge [at_mean_arrival clk_reg]
source [file join $constraints_dir core_ports.sdc]
source [file join $constraints_dir .. register_port.sdc]
source [file join $constraints_dir test_ports.sdc]
