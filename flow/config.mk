# ----------------------------------------------------------------------------
# config.mk  Layout flow settings for clos_im
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is re-derived from the measured cell area at RTL freeze. Core plus
# margins must keep the outline at 1.4:1, and both sizes are whole sites and rows.
export CORE_WIDTH       = 1976.62
export CORE_HEIGHT      = 1408.96
export CORE_MARGIN_X    = 5.52
export CORE_MARGIN_Y    = 5.44
export FLOORPLAN_FROZEN = 1

DIE_WIDTH  := $(shell awk 'BEGIN { printf "%.2f", $(CORE_WIDTH) + 2 * $(CORE_MARGIN_X) }')
DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y) }')
CORE_URX   := $(shell awk 'BEGIN { printf "%.2f", $(CORE_MARGIN_X) + $(CORE_WIDTH) }')
CORE_URY   := $(shell awk 'BEGIN { printf "%.2f", $(CORE_MARGIN_Y) + $(CORE_HEIGHT) }')

# ----------------------------------------------------------------------------
# Design and inputs
# ----------------------------------------------------------------------------
FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
KIT_DIR     ?= $(PROJECT_DIR)/build/kit
SYNTH_DIR   ?= $(PROJECT_DIR)/build/synth

include $(KIT_DIR)/kit.mk

export DESIGN_NAME     = clos_im
export PLATFORM        = sky130hd
export PLATFORM_DIR    = $(KIT_PLATFORM_DIR)
export WORK_HOME      ?= $(PROJECT_DIR)/build/flow
export FLOW_VARIANT   ?= base

export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/clos_im.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/flow.sdc
export CONSTRAINTS_DIR     = $(PROJECT_DIR)/constraints

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(KIT_SRAM_LEF)
export ADDITIONAL_LIBS = $(KIT_SRAM_LIB)
export ADDITIONAL_GDS  = $(KIT_SRAM_GDS)

# The SRAM has a typical view only, so the same view stands in both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_SLOW) $(KIT_SRAM_LIB)
export FAST_LIB_FILES = $(KIT_LIB_FAST) $(KIT_SRAM_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export DIE_AREA         = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA        = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(CORE_URX) $(CORE_URY)
export FOOTPRINT_TCL    = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS   = $(FLOW_DIR)/pins.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL      = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL          = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL     = $(FLOW_DIR)/supply_check.tcl

# Scan flops are swapped in once the floorplan stands.
export POST_FLOORPLAN_TCL = $(wildcard $(FLOW_DIR)/scan_replace.tcl)

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# met5 carries only the supply straps, where the chip's straps land.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The channel limits of the floorplan leave about 0.59 of the open regions
# as the least density that fits the cells.
export PLACE_DENSITY = 0.60

# Chains are stitched by location, so they need a first placement of their own.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(if $(wildcard $(FLOW_DIR)/scan_stitch.tcl),$(FLOW_DIR)/stitch.tcl)
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/release_channels.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/supply_check.tcl

# Repairs aim below the slew and load limits, since extracted wires came out
# longer than their estimates.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder would spend skew on timing unless bounded. Non-default
# rules are left off, since the clock nets share the crowded channels.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Port budgets follow the built tree, so timing is repaired in a hook of
# its own, after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.10
export SETUP_SLACK_MARGIN     = 0.05

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The stock antenna repair has no margin, so the hook repairs instead, and
# routes once more after the repairs of the stage.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR   = 1

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit's largest wire values serve the slow corner, the smallest the fast.
export EXTRACT_RULES = slow $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
                       fast $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# ----------------------------------------------------------------------------
# Timing repair after routing
# ----------------------------------------------------------------------------
# The fill stage is the first to read the routed database, so it carries the
# repair of what the extracted wires still miss. The stage clears the stock
# filler list, so the repair gets its own copy.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_FILL_CELLS        = $(FILL_CELLS)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The project's own reports read the saved databases, so the stock metrics
# of each stage are left out.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Stage inputs that the stock rules leave out
# ----------------------------------------------------------------------------
# A change of these settings or of the constraints redoes the whole flow, and
# a change of a hook redoes the stage that sources it.
FLOW_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_DIR)/config.mk $(wildcard $(FLOW_RESULTS)/constraints.sha256)
$(FLOW_RESULTS)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL) $(FLOW_DIR)/pin_order.txt
$(FLOW_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL) $(wildcard $(FLOW_DIR)/scan_stitch.tcl)
$(FLOW_RESULTS)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)
$(FLOW_RESULTS)/4_1_cts.odb: $(POST_CTS_TCL)
$(FLOW_RESULTS)/5_1_grt.odb: $(POST_GLOBAL_ROUTE_TCL)
$(FLOW_RESULTS)/6_1_fill.odb: $(POST_DENSITY_FILL_TCL)

# Keeps these rules from becoming the default goal
.DEFAULT_GOAL :=
