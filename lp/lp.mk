# ----------------------------------------------------------------------------
# lp.mk  Release 2.2: the grade's low-power base layout
# ----------------------------------------------------------------------------
# Release 2.2 is a new base layout of the 90 MHz grade. Its RTL is release
# 2.1's with the SRAM macro clocks gated by their chip selects, and its
# bench is release 2.1's, unchanged.

LP_NAME    := 90mhz_lp
LP_SRC     := build/lp/src
LP_SYNTH   := build/lp/synth
LP_PATCHES := $(ECO2_PATCHES) lp/lp_rtl.patch
LP_DESIGN  := lp/design.json
LP_CONFIG  := signoff/clos_im_90mhz_lp.toml
LP_RESULTS  = $(FLOW_WORK)/results/sky130hd/clos_im/$(LP_NAME)

# ----------------------------------------------------------------------------
# Patched copy and its synthesis
# ----------------------------------------------------------------------------

.PHONY: lp-sources lp-synth
lp-sources: $(LP_SRC)/patched.sha256

$(LP_SRC)/patched.sha256: $(wildcard rtl/*.sv tb/*.sv) $(LP_PATCHES)
	$(call patched_copy,$(LP_SRC),$(LP_PATCHES))

# ----------------------------------------------------------------------------
# Variables of release 2.2's builds and checks
# ----------------------------------------------------------------------------
# The grade's rules run again on the variant's RTL, settings and bench, each
# with folders of its own. The abstract is compared with release 2.0's.
LP_VARS = $(GRADE_VARS) FLOW_VARIANT=$(LP_NAME) FLOW_CONFIG=$(abspath flow/config_90mhz_lp.mk) \
          FLOW_NETLIST=$(abspath $(LP_SYNTH))/clos_im.v DESIGN_JSON=$(LP_DESIGN) SYNTH_DIR=$(LP_SYNTH) \
          SCAN_RESULTS=$(LP_RESULTS) SCAN_SIM_DIR=build/scan/sim_$(LP_NAME) \
          SIM_DIR=build/sim/$(LP_NAME) SIM_BENCH=$(LP_SRC)/tb \
          ABSTRACT_REFERENCE=$(abspath build/views/$(GRADE_NAME)/clos_im.lef)

lp-synth: lp-sources
	$(MAKE) --no-print-directory synth $(LP_VARS)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

.PHONY: lp-place lp-report lp-route lp-classes
lp-place: kit lp-synth
	@$(MAKE) --no-print-directory flow-place $(LP_VARS)

lp-report: lp-place
	@$(MAKE) --no-print-directory flow-report $(LP_VARS)

lp-route: lp-place
	@$(MAKE) --no-print-directory flow-final flow-spef $(LP_VARS)

lp-classes: lp-route
	@$(MAKE) --no-print-directory flow-classes $(LP_VARS) CLASSES_STAGE=3_place
	@$(MAKE) --no-print-directory flow-classes $(LP_VARS) CLASSES_STAGE=4_cts
	@$(MAKE) --no-print-directory flow-classes $(LP_VARS) CLASSES_STAGE=6_final \
	  CLASSES_PARASITICS=$(LP_RESULTS)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The whole block, and the two clock gates of one bank at its macro's clock
# pins, side by side.
LP_PICTURE_BANK := buffer\[1\].u_bank_0
LP_PICTURES     := build/lp/pictures

.PHONY: lp-picture
lp-picture: lp-route
	@$(MAKE) --no-print-directory flow-picture-routed $(LP_VARS) FLOW_PICTURE=doc/layout_2.2.png
	@rm -rf $(LP_PICTURES) && mkdir -p $(LP_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(LP_RESULTS)/6_final.def \
	  PICTURE_BANK='$(LP_PICTURE_BANK)' PICTURE_DIR=$(LP_PICTURES) \
	  $(OPENROAD_BIN) -no_init -exit flow/gate_picture.tcl > $(LP_PICTURES)/picture.log 2>&1 \
	  || { grep -E "Error|ERROR" $(LP_PICTURES)/picture.log; exit 1; }
	@grep "^gate_picture" $(LP_PICTURES)/picture.log
	convert $(LP_PICTURES)/gate0.png $(LP_PICTURES)/gate1.png +append -colors 64 -strip PNG8:doc/layout_2.2_gates.png
	@ls -l doc/layout_2.2.png doc/layout_2.2_gates.png
