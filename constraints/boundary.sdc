# ----------------------------------------------------------------------------
# boundary.sdc  Drivers, loads and transition limit at the block edge
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_reg}]
set_load 0.020 [all_outputs]

# The design limit is the cells' own. The SRAM address and mask pins carry a
# 0.04 ns limit in the macro's view, which no cell meets, and the kit set-up
# removes it; the view's default of 0.5 ns binds only the macro's outputs.
# Releases 1.0 to 2.1 therefore hold the macro's input pins to this limit,
# and release 2.2 reads the kit set-up's copy of the view that holds each
# signal input pin to 0.5 ns.
set_max_transition 1.50 [current_design]
