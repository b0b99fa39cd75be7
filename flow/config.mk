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
export FLOORPLAN_FROZEN = 0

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
export PLACE_DENSITY = 0.55

# Chains are stitched by location, so they need a first placement of their own.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(if $(wildcard $(FLOW_DIR)/scan_stitch.tcl),$(FLOW_DIR)/stitch.tcl)
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/release_channels.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/supply_check.tcl

# ----------------------------------------------------------------------------
# Stage inputs that the stock rules leave out
# ----------------------------------------------------------------------------
# A change of these settings or of the constraints redoes the whole flow, and
# a change of a hook redoes the stage that sources it.
FLOW_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_DIR)/config.mk $(wildcard $(FLOW_RESULTS)/constraints.sha256)
$(FLOW_RESULTS)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL)
$(FLOW_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL) $(wildcard $(FLOW_DIR)/scan_stitch.tcl)
$(FLOW_RESULTS)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)

# Keeps these rules from becoming the default goal
.DEFAULT_GOAL :=
