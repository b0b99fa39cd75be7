# ----------------------------------------------------------------------------
# config_90mhz_lp.mk  Layout flow settings of release 2.2
# ----------------------------------------------------------------------------
# Release 2.2 starts from the grade's settings and changes only what is its
# own, so that the grade's layout rebuilds unchanged.

include $(dir $(lastword $(MAKEFILE_LIST)))config_90mhz.mk

# ----------------------------------------------------------------------------
# SRAM view
# ----------------------------------------------------------------------------
# The kit set-up's copy of the macro view that holds every signal input pin
# to the view's default transition limit of 0.5 ns, which repair then meets.
export ADDITIONAL_LIBS = $(KIT_SRAM_LIB_INPUT_LIMIT)
export SLOW_LIB_FILES  = $(KIT_LIB_SLOW) $(KIT_SRAM_LIB_INPUT_LIMIT)
export FAST_LIB_FILES  = $(KIT_LIB_FAST) $(KIT_SRAM_LIB_INPUT_LIMIT)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Every signal port's buffer and every SRAM clock gate is fixed at its pin
# once the chains are stitched, ahead of global placement, so the stock
# port buffering is left out.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/stitch_fixed.tcl
export DONT_BUFFER_PORTS             = 1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The spare flops' clock pins join clk_core before the tree is built.
export SPARE_FLOP_CLOCK = clk_core

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Each SRAM clock gate is tapped a tree level ahead of its leaf, so that the
# gated macro clock leads the registers.
export POST_CTS_TCL = $(FLOW_DIR)/post_cts_lp.tcl

# The retapped gates load the upper tree, and with the port buffers at the
# pins the register clock's tree came out two levels deep, so both root
# delays are chosen anew on placement estimates: a clkbuf_16 for clk_core
# (2.343 and 0.949 ns at ss and ff, against 2.400 and 0.964 ns with a buf_4)
# and a clkbuf_4 for clk_reg (0.917 and 0.372 ns, against 1.034 and 0.424
# ns with a clkbuf_2).
export CLOCK_DELAY_CELLS = clk_core sky130_fd_sc_hd__clkbuf_16 clk_reg sky130_fd_sc_hd__clkbuf_4

# ----------------------------------------------------------------------------
# Stage inputs that the stock rules leave out
# ----------------------------------------------------------------------------
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_DIR)/config_90mhz_lp.mk
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_DIR)/stitch_fixed.tcl $(FLOW_DIR)/fixed_cells.tcl
$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/post_cts_lp.tcl
