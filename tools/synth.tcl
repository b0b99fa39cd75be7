# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of clos_im at the slow corner
# ----------------------------------------------------------------------------

set out $::env(SYNTH_OUT)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first Liberty file sets the units, so the SRAM comes last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIB_SLOW)
read_liberty $::env(SYNTH_LIB_SRAM)
read_lef -tech $::env(SYNTH_TECH_LEF)
flow_source [file join $::env(SYNTH_PLATFORM_DIR) setRC.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)
set_reset_inputs {rst_core_n rst_reg_n}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the sign-off comparison with the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set includes {}
foreach folder $::env(RTL_INCLUDES) {
    lappend includes -include $folder
}
read_rtl -top $::env(SYNTH_TOP) {*}$includes $::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay as instantiated, the always-enabled ones too.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages [file join $out stages]

report_results                > [file join $out results.txt]
report_cell_usage             > [file join $out cell_usage.txt]
report_estimate               > [file join $out estimate.txt]
report_self_check             > [file join $out self_check.txt]
write_register_record           [file join $out registers.tsv]
write_netlist                   [file join $out $::env(SYNTH_TOP).v]
