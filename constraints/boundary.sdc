# ----------------------------------------------------------------------------
# boundary.sdc  Drivers, loads and transition limit at the block edge
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_reg}]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns limit in the macro's view,
# which no cell meets. The kit set-up removes it, and the macro's default of
# 0.5 ns then holds every SRAM pin. The design limit is the cells' own.
set_max_transition 1.50 [current_design]
