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

# ----------------------------------------------------------------------------
# Macro clock window of each bank
# ----------------------------------------------------------------------------
# Read capture, macro input hold and gate enable slack of every bank at ss
# and ff in mode func, with the macro clock arrivals, on the extracted final
# layouts of releases 2.0 and 2.2. Every gated macro clock must arrive no
# later than the registers' mean and at most 0.2 ns later than in 2.0 at ff.
LP_BANKS       := build/lp/banks
LP_BANKS_TABLE ?= doc/sram_clocks_2.2.csv

# $(1) variant, $(2) settings, $(3) table stem
lp_bank_timing = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(2)) \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) KIT_DIR=$(FLOW_KIT) NUM_CORES=4 $(FLOW_TOOL_VARS) \
  -o $(FLOW_WORK)/results/sky130hd/clos_im/$(1)/1_1_yosys_canonicalize.rtlil run \
  RUN_SCRIPT=$(abspath scripts/sram_clock_timing.tcl) RUN_LOG_NAME_STEM=banks BANKS_DB=6_final.odb \
  BANKS_SDC=6_final.sdc BANKS_MODE_SDC=$(abspath $(GRADE_SDC_DIR))/func.sdc \
  BANKS_SPEF_DIR=$(FLOW_WORK)/results/sky130hd/clos_im/$(1) BANKS_OUT=$(abspath $(3)) > /dev/null \
  && grep "^sram_clock_timing:" $(FLOW_WORK)/logs/sky130hd/clos_im/$(1)/banks.log \
  || { grep -E "Error|ERROR" $(FLOW_WORK)/logs/sky130hd/clos_im/$(1)/banks.log | tail -3; exit 1; }

.PHONY: lp-bank-timing lp-bank-timing-case
lp-bank-timing: lp-route grade-route
	@rm -rf $(LP_BANKS) && mkdir -p $(LP_BANKS)
	@$(call lp_bank_timing,$(GRADE_NAME),flow/config_90mhz.mk,$(LP_BANKS)/release_2.0.tsv)
	@$(call lp_bank_timing,$(LP_NAME),flow/config_90mhz_lp.mk,$(LP_BANKS)/release_2.2.tsv)
	python3 scripts/sram_clock_table.py --before $(LP_BANKS)/release_2.0.tsv --after $(LP_BANKS)/release_2.2.tsv \
	  --out $(LP_BANKS_TABLE) --runs "from the final layouts of releases 2.0 and 2.2 (make lp-bank-timing)"

# Release 2.0's ungated macros, some clocked after the registers' mean, must
# fail as the new layout.
lp-bank-timing-case: lp-bank-timing
	@if python3 scripts/sram_clock_table.py --before $(LP_BANKS)/release_2.0.tsv --after $(LP_BANKS)/release_2.0.tsv \
	    --out $(LP_BANKS)/case.csv > $(LP_BANKS)/case.log 2>&1; then \
	  echo "lp-bank-timing-case: FAIL, the table passed release 2.0 as the gated layout"; exit 1; \
	fi
	@sed "s/^/case release 2.0 as 2.2: /" $(LP_BANKS)/case.log
	@grep -q "no clock gate" $(LP_BANKS)/case.log \
	  && echo "lp-bank-timing-case: PASS, the table fails on a layout without gates"

# ----------------------------------------------------------------------------
# Power by consumer
# ----------------------------------------------------------------------------
# The instance power of the sign-off runs of releases 2.0 and 2.2, grouped by
# consumer, with the enabled share of each macro clock pin in 2.2's workload
# run beside the bench's own count of enabled cycles.
LP_POWER_BEFORE ?= build/signoff/clos_im_$(GRADE_NAME)
LP_POWER_AFTER  ?= build/signoff/clos_im_$(LP_NAME)
LP_POWER_TABLE  ?= doc/power_2.2.csv
LP_POWER_RUNS   ?= from the sign-off runs in $(LP_POWER_BEFORE) and $(LP_POWER_AFTER) (make lp-power)

.PHONY: lp-power lp-power-case
lp-power:
	python3 scripts/power_consumers.py --before $(LP_POWER_BEFORE) --after $(LP_POWER_AFTER) \
	  --out $(LP_POWER_TABLE) --runs "$(LP_POWER_RUNS)"

# A run folder whose workload activity is missing must fail.
lp-power-case:
	@rm -rf build/lp/power_case && mkdir -p build/lp/power_case/run
	@ln -s $(abspath $(LP_POWER_AFTER))/power build/lp/power_case/run/power
	@if python3 scripts/power_consumers.py --before $(LP_POWER_BEFORE) --after build/lp/power_case/run \
	    --out build/lp/power_case/table.csv > build/lp/power_case/case.log 2>&1; then \
	  echo "lp-power-case: FAIL, the table passed a run without activity"; exit 1; \
	fi
	@sed "s/^/case no activity: /" build/lp/power_case/case.log | tail -1
	@echo "lp-power-case: PASS, the table fails on a run without activity"

# ----------------------------------------------------------------------------
# Committed tables rebuilt
# ----------------------------------------------------------------------------
# Each table rebuilt in a release run must equal the committed one below its
# first line, which names the runs.

# $(1) rebuilt table, $(2) committed table, $(3) check name
table_check = tail -n +2 $(1) > $(1).body; tail -n +2 $(2) > $(1).committed; \
  if cmp -s $(1).body $(1).committed; then \
    echo "$(3): PASS, the rebuilt table equals $(2)"; \
  else \
    diff $(1).committed $(1).body | head -10; echo "$(3): FAIL, the rebuilt table differs from $(2)"; exit 1; \
  fi

.PHONY: lp-bank-timing-check lp-power-check
lp-bank-timing-check:
	@$(MAKE) --no-print-directory lp-bank-timing LP_BANKS_TABLE=build/lp/sram_clocks.csv
	@$(call table_check,build/lp/sram_clocks.csv,doc/sram_clocks_2.2.csv,lp-bank-timing-check)

lp-power-check:
	@$(MAKE) --no-print-directory lp-power LP_POWER_TABLE=build/lp/power.csv
	@$(call table_check,build/lp/power.csv,doc/power_2.2.csv,lp-power-check)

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

# ----------------------------------------------------------------------------
# Checks of the low-power layout
# ----------------------------------------------------------------------------
# Every signal port but the clocks has a fixed buffer at its pin, and the
# spare flops run on ungated leaves of clk_core. The short input wires let
# the timing models be checked with the hand-off driving cells on both
# sides.
LP_VARS += PORT_BUFFERS=1 SPARE_CLOCKED=1 MODELS_DRIVE=cells

# ----------------------------------------------------------------------------
# Placement in CI
# ----------------------------------------------------------------------------
# Release 2.2 through global placement, with its port buffers fixed at their
# pins and its SRAM clock gates at their macros: the floorplan check with the
# port-buffer item, the spare check with clocked flops, the placed netlist's
# equivalence with 2.2's RTL and the early sign-off run on its configuration.

.PHONY: lp-check-placed
lp-check-placed: lp-place lp-synth
	@$(MAKE) --no-print-directory flow-check flow-spares $(LP_VARS)
	@$(MAKE) --no-print-directory equivalence NETLIST=$(LP_RESULTS)/3_place.v $(LP_VARS)
	signoff run $(LP_CONFIG) --early $(LP_RESULTS)/3_place.def --out build/signoff/early_$(LP_NAME)

# ----------------------------------------------------------------------------
# Hand-off views of release 2.2
# ----------------------------------------------------------------------------
# The views come from the variant's own layout, and the abstract is compared
# with release 2.0's among the own checks.

.PHONY: views-2.2
views-2.2: lp-route views-2.0
	@$(MAKE) --no-print-directory views-variant $(LP_VARS) VIEWS_CHECKS=

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The final netlist against the synthesis of release 2.2's RTL, with the
# SRAM clock gates

.PHONY: lp-equivalence
lp-equivalence: lp-synth
	@$(MAKE) --no-print-directory equivalence NETLIST=$(LP_RESULTS)/6_final.v $(LP_VARS)

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# The grade's leaf table, rebuilt from release 2.2's sign-off run. Its spare
# flops are on the tree from the start, so a flop counts as free while its
# data pin is tied.

LP_LEAVES = LEAVES_SIGNOFF=build/signoff/clos_im_$(LP_NAME) LEAVES_TABLE=doc/clock_leaves_2.2.csv \
            LEAVES_COMMITTED=doc/clock_leaves_2.2.csv LEAVES_WORK=build/leaves/$(LP_NAME) \
            LEAVES_REBUILT=build/leaves/table_$(LP_NAME).csv LEAVES_CASES=build/leaves/cases_$(LP_NAME) \
            LEAVES_SPARES_CLOCKED=1

.PHONY: lp-clock-leaves lp-clock-leaves-check lp-clock-leaves-cases
lp-clock-leaves:
	@$(MAKE) --no-print-directory grade-clock-leaves $(LP_LEAVES)

lp-clock-leaves-check:
	@$(MAKE) --no-print-directory grade-clock-leaves-check $(LP_LEAVES)

lp-clock-leaves-cases:
	@$(MAKE) --no-print-directory grade-clock-leaves-cases $(LP_LEAVES)

# ----------------------------------------------------------------------------
# Own checks of release 2.2
# ----------------------------------------------------------------------------
# The floorplan check runs on the placed and the final layout, each with the
# port buffers, and the spare check on the final layout with clocked flops.
# The timing models are checked with driving cells, which the cut models
# must still fail.
LP_CHECK_VARS = $(LP_VARS) SPARE_DEF=$(LP_RESULTS)/6_final.def

.PHONY: own-checks-lp
own-checks-lp: lp-route lp-sources
	@$(MAKE) --no-print-directory -k flow-check flow-check-routed flow-check-cases flow-check-port-buffer-cases \
	  flow-clocks views-compare-abstract views-compare-abstract-cases views-abstract-cases \
	  views-check-sdc views-check-sdc-cut views-check-model views-check-model-cut \
	  flow-spares flow-spares-cases flow-spares-clock-cases \
	  scan-sim scan-sim-cut reset-check reset-readback lp-equivalence \
	  $(LP_CHECK_VARS)

# ----------------------------------------------------------------------------
# SRAM input transitions
# ----------------------------------------------------------------------------
# The worst transition at the SRAM macros' signal input pins of every
# release at ss, from the layout and parasitics of its sign-off run, in mode
# func with each release's own SRAM view. Release 2.2 holds every such pin
# to 0.5 ns; releases 1.0 to 2.1 are stated as they were released.
SLEWS_DIR   := build/slews
SLEWS_TABLE ?= doc/sram_pin_slew.csv
SLEWS_BOUND := 0.5
SLEWS_RUNS  ?= from the sign-off runs in build/signoff (make sram-pin-slews)

# $(1) sign-off run, $(2) SRAM view, $(3) mode constraints, $(4) pin table, $(5) planted pin
sram_pin_slew = test -d build/signoff/$(1) || { echo "FAIL sram_pin_slew: no sign-off run build/signoff/$(1) (make signoff)"; exit 1; }; \
  SLEW_DB=build/signoff/$(1)/layout/final.odb SLEW_SPEF=build/signoff/$(1)/parasitics/ss_100C_1v60.spef \
  SLEW_LIBS="$(KIT_LIB_SLOW) $(2)" SLEW_SDC=$(3) SLEW_OUT=$(4) SLEW_BOUND=$(SLEWS_BOUND) SLEW_PLANT='$(5)' \
  $(OPENROAD_BIN) -no_init -no_splash -threads 4 -exit scripts/sram_pin_slew.tcl > $(4).log 2>&1 \
  || { grep -E "Error|ERROR|sram_pin_slew" $(4).log | tail -3; exit 1; }; \
  grep "^sram_pin_slew" $(4).log

SLEWS_RELEASES := 1.0:clos_im:$(KIT_SRAM_LIB):constraints/func.sdc \
                  1.1:clos_im_eco1:$(KIT_SRAM_LIB):constraints/func.sdc \
                  2.0:clos_im_90mhz:$(KIT_SRAM_LIB):$(GRADE_SDC_DIR)/func.sdc \
                  2.1:clos_im_90mhz_eco2:$(KIT_SRAM_LIB):$(GRADE_SDC_DIR)/func.sdc \
                  2.2:clos_im_90mhz_lp:$(KIT_SRAM_LIB_INPUT_LIMIT):$(GRADE_SDC_DIR)/func.sdc

.PHONY: sram-pin-slews sram-pin-slews-check sram-pin-slew-case
sram-pin-slews:
	@mkdir -p $(SLEWS_DIR)
	@$(foreach entry,$(SLEWS_RELEASES),$(call sram_pin_slew,$(word 2,$(subst :, ,$(entry))),$(word 3,$(subst :, ,$(entry))),$(word 4,$(subst :, ,$(entry))),$(SLEWS_DIR)/$(word 1,$(subst :, ,$(entry))).tsv,);)
	python3 scripts/sram_pin_slew_table.py $(foreach entry,$(SLEWS_RELEASES),--release $(word 1,$(subst :, ,$(entry)))=$(SLEWS_DIR)/$(word 1,$(subst :, ,$(entry))).tsv) \
	  --bound $(SLEWS_BOUND) --hold 2.2 --runs "$(SLEWS_RUNS)" --out $(SLEWS_TABLE)

sram-pin-slews-check:
	@$(MAKE) --no-print-directory sram-pin-slews SLEWS_TABLE=$(SLEWS_DIR)/table.csv
	@$(call table_check,$(SLEWS_DIR)/table.csv,doc/sram_pin_slew.csv,sram-pin-slews-check)

# A 1.0 ns edge planted at one SRAM address pin of release 2.2 must be
# reported over its limit by the timer, and the table must then fail 2.2.
SLEWS_PLANT := buffer[0].u_bank_0.u_sram/addr0[0]

sram-pin-slew-case:
	@mkdir -p $(SLEWS_DIR)/case
	@$(call sram_pin_slew,clos_im_90mhz_lp,$(KIT_SRAM_LIB_INPUT_LIMIT),$(GRADE_SDC_DIR)/func.sdc,$(SLEWS_DIR)/case/planted.tsv,$(SLEWS_PLANT))
	@grep -q "^$(subst [,\[,$(subst ],\],$(SLEWS_PLANT)))	1.000	over 0.5" $(SLEWS_DIR)/case/planted.tsv \
	  || { echo "sram-pin-slew-case: FAIL, the timer did not report the planted edge over 0.5 ns"; exit 1; }
	@if python3 scripts/sram_pin_slew_table.py --release 2.2=$(SLEWS_DIR)/case/planted.tsv --bound $(SLEWS_BOUND) --hold 2.2 \
	    --runs "with a planted edge" --out $(SLEWS_DIR)/case/table.csv > $(SLEWS_DIR)/case/table.log 2>&1; then \
	  echo "sram-pin-slew-case: FAIL, the table passed release 2.2 with a planted 1.0 ns edge"; exit 1; \
	fi
	@grep "^FAIL" $(SLEWS_DIR)/case/table.log | sed "s/^/case planted edge: /"
	@echo "sram-pin-slew-case: PASS, the timer reports the planted edge at $(SLEWS_PLANT) over its 0.5 ns limit and the table fails"
