# ----------------------------------------------------------------------------
# config_90mhz.mk  Layout flow settings of the 90 MHz grade of clos_im
# ----------------------------------------------------------------------------
# The grade starts from the settings of the 75 MHz block and changes only
# what is its own, so that the 75 MHz layouts rebuild unchanged.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The grade's constraints stand in a folder of their own and read the files
# that both grades share from the folder above.
export SDC_FILE        = $(PROJECT_DIR)/constraints/90mhz/flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints/90mhz

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The grade is a new base layout, so it carries spare clusters for later
# metal-only changes. They are added after the chains are stitched and
# placed with the rest.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_cells.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The chip balances its tree against the mean arrivals of release 1.1. Left
# to its own choice of cells on this placement, the tree builder kept to the
# buf_1 families and put the port registers 0.2 to 1.0 ns late. With the
# buffer and inverter families of release 1.1's tree and a looser slew aim
# (CTS_TOOL_ARGS, from the tool settings) it builds a tree that arrives
# early, and the hook delays each clock at its root to release 1.1's
# arrivals.
CTS_CELLS = $(foreach cell,buf_4 buf_6 buf_8 buf_12 buf_16 inv_4 inv_6 inv_8 inv_12 inv_16 clkinv_8 clkinv_16, \
              sky130_fd_sc_hd__$(cell))
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none $(CTS_TOOL_ARGS) \
                  -buf_list {$(strip $(CTS_CELLS))}
export POST_CTS_TCL = $(FLOW_DIR)/post_cts_90mhz.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers_90mhz.tcl

# ----------------------------------------------------------------------------
# Stage inputs that the stock rules leave out
# ----------------------------------------------------------------------------
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_DIR)/config_90mhz.mk
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/spare_cells.tcl
$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/post_cts_90mhz.tcl
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/route_layers.tcl $(FLOW_DIR)/route_layers_90mhz.tcl
