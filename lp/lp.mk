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
