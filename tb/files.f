rtl/clos_im_pkg.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/reg_port.sv
rtl/reg_bridge.sv
rtl/label_table.sv
rtl/ingress_port.sv
rtl/queue_manager.sv
rtl/sram_bank.sv
rtl/request_grant.sv
rtl/match_arbiter.sv
rtl/read_crossbar.sv
rtl/egress_port.sv
rtl/stats_counters.sv
rtl/clos_im.sv
+define+FUNCTIONAL
+define+UNIT_DELAY=
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/sram_fault_pkg.sv
tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv
tb/clos_im_model_pkg.sv
tb/clos_im_tb.sv
