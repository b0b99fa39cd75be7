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
# Global route
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers_90mhz.tcl

# ----------------------------------------------------------------------------
# Stage inputs that the stock rules leave out
# ----------------------------------------------------------------------------
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_DIR)/config_90mhz.mk
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/route_layers.tcl $(FLOW_DIR)/route_layers_90mhz.tcl
