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

# The retapped gates load the upper tree and the port buffers stand at the
# pins, so both root delays are chosen anew by the mean arrival at the port
# registers on placement estimates after the tree, which sign-off read
# 0.223, 0.008, 0.037 and 0.001 ns later at ss and ff. A buf_12 at the root
# of clk_core gives 2.336 and 0.970 ns (clkbuf_16 2.380 and 0.987, buf_16
# 2.347 and 0.979). The register clock's tree is driven by a clkbuf_4 of its
# own with a clkbuf_4 ahead of it, 0.959 and 0.378 ns (the clkbuf_4 alone
# 0.750 and 0.304, clkbuf_2 0.854 and 0.346, clkbuf_1 1.267 and 0.476).
export CLOCK_DELAY_CELLS  = clk_core sky130_fd_sc_hd__buf_12 clk_reg sky130_fd_sc_hd__clkbuf_4
export CLOCK_TREE_DRIVERS = clk_reg sky130_fd_sc_hd__clkbuf_4

# ----------------------------------------------------------------------------
# Stage inputs that the stock rules leave out
# ----------------------------------------------------------------------------
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_DIR)/config_90mhz_lp.mk
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_DIR)/stitch_fixed.tcl $(FLOW_DIR)/fixed_cells.tcl
$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/post_cts_lp.tcl
