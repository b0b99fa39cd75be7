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
# Enabled cycles of the gated macro clocks
# ----------------------------------------------------------------------------
# A monitor bound into every SRAM bank counts the core cycles, the selects
# and the edges at the macro's clock pins of the bench's workload run, beside
# the locked bench. The table fails on a run that does not pass, a line it
# can't read, a bank without a count, a pin that rises in a cycle that does
# not select it, or a share of the 16 pins over the power goal's bound.
LP_ACTIVITY         := build/lp/gate_activity.txt
LP_ACTIVITY_DIR     := build/lp/activity
LP_ACTIVITY_RUN     := test=workload
LP_ACTIVITY_LIMIT   := 47.1
LP_ACTIVITY_MONITOR := tests/gate_activity.sv

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# $(1) design description, $(2) bench folder, $(3) run folder, $(4) table
lp_activity = $(MAKE) --no-print-directory bench-runs RUNS_DIR=$(3) RUNS_BENCH=$(2) RUNS_TESTS=$(LP_ACTIVITY_RUN) \
    RUNS_RTL="$(call design_files,$(1)) $(LP_ACTIVITY_MONITOR)" RUNS_PLUSARGS="+period_ns=11.111 +exact_period" \
  && python3 scripts/gate_activity.py --log $(3)/$(LP_ACTIVITY_RUN).log --status $(3)/$(LP_ACTIVITY_RUN).status \
    --run "$(LP_ACTIVITY_RUN) at 11.111 ns with exact edges" --limit $(LP_ACTIVITY_LIMIT) --out $(4)

.PHONY: lp-gate-activity lp-gate-activity-case
lp-gate-activity: lp-sources
	@$(call lp_activity,$(LP_DESIGN),$(LP_SRC)/tb,$(LP_ACTIVITY_DIR)/release_2.2,$(LP_ACTIVITY))

# Release 2.1's RTL has no gates, so its macro clock pins rise in every
# cycle and the table must fail on every bank.
lp-gate-activity-case: lp-sources eco2-sources
	@rm -f $(LP_ACTIVITY_DIR)/release_2.1.txt
	@if ( $(call lp_activity,$(ECO2_DESIGN),$(ECO2_SRC)/tb,$(LP_ACTIVITY_DIR)/release_2.1,$(LP_ACTIVITY_DIR)/release_2.1.txt) ) \
	    > $(LP_ACTIVITY_DIR)/release_2.1.log 2>&1; then \
	  echo "lp-gate-activity-case: FAIL, the table passed release 2.1's ungated pins"; exit 1; \
	fi
	@grep "^FAIL gate_activity" $(LP_ACTIVITY_DIR)/release_2.1.log | sed "s/^/case release 2.1: /"
	@ungated=$$(grep -c "^FAIL gate_activity: .*not gated$$" $(LP_ACTIVITY_DIR)/release_2.1.log); \
	  test $$ungated -eq 8 \
	    && echo "lp-gate-activity-case: PASS, the table fails on the ungated pins of all 8 banks of release 2.1" \
	    || { echo "lp-gate-activity-case: FAIL, $$ungated banks of release 2.1 reported ungated, 8 expected"; exit 1; }
