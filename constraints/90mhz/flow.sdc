# ----------------------------------------------------------------------------
# flow.sdc  Functional clocks of the 90 MHz grade with the test pins free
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
source [file join $constraints_dir .. boundary.sdc]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge     [at_mean_arrival clk_core]
set register_edge [at_mean_arrival clk_reg]
source [file join $constraints_dir core_ports.sdc]
source [file join $constraints_dir .. register_port.sdc]
source [file join $constraints_dir test_ports.sdc]

# Scan enable and test mode are left free, so that repair sees functional and
# shift paths at once. Hold is not checked from them, since they are static in
# each mode.
set_false_path -hold -from [get_ports {scan_en test_mode}]
