# ----------------------------------------------------------------------------
# grade.mk  Release 2.0: the 90 MHz grade of clos_im, a new layout
# ----------------------------------------------------------------------------

GRADE_NAME    := 90mhz
GRADE_SRC     := build/grade/src
GRADE_SYNTH   := build/grade/synth
GRADE_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch grade/grade_bench.patch
GRADE_DESIGN  := grade/design.json
GRADE_SDC_DIR := constraints/90mhz
GRADE_CONFIG  := signoff/clos_im_90mhz.toml

# ----------------------------------------------------------------------------
# Patched copy: the function of release 1.1 and the grade's own change
# ----------------------------------------------------------------------------

.PHONY: grade-sources grade-synth
grade-sources: $(GRADE_SRC)/patched.sha256

$(GRADE_SRC)/patched.sha256: $(wildcard rtl/*.sv tb/*.sv) $(GRADE_PATCHES)
	$(call patched_copy,$(GRADE_SRC),$(GRADE_PATCHES))

# ----------------------------------------------------------------------------
# Variables of the grade's builds
# ----------------------------------------------------------------------------
# The rules of the 75 MHz build run again on the grade's RTL, constraints,
# layout and bench, each with folders of its own. The floorplan check reads
# the outline and layer settings from the file that holds them, which the
# grade's settings include unchanged.
GRADE_RESULTS = $(FLOW_WORK)/results/sky130hd/clos_im/$(GRADE_NAME)
GRADE_VARS = FLOW_VARIANT=$(GRADE_NAME) FLOW_CONFIG=$(abspath flow/config_90mhz.mk) \
             FLOW_NETLIST=$(abspath $(GRADE_SYNTH))/clos_im.v FLOW_SDC=$(abspath $(GRADE_SDC_DIR))/flow.sdc \
             FLOW_SDC_ALL="$(abspath $(wildcard constraints/*.sdc $(GRADE_SDC_DIR)/*.sdc))" \
             DESIGN_JSON=$(GRADE_DESIGN) SYNTH_DIR=$(GRADE_SYNTH) SYNTH_SDC=$(GRADE_SDC_DIR)/flow.sdc \
             SYNTH_EXTRA_INPUTS="$(wildcard $(GRADE_SDC_DIR)/*.sdc)" \
             SCAN_RESULTS=$(GRADE_RESULTS) SCAN_SIM_DIR=build/scan/sim_$(GRADE_NAME) \
             SIM_DIR=build/sim/$(GRADE_NAME) SIM_BENCH=$(GRADE_SRC)/tb SIM_PLUSARGS="+period_ns=11.111 +exact_period" \
             MODELS_SDC_DIR=$(GRADE_SDC_DIR) ABSTRACT_REFERENCE=$(abspath build/views/eco1/clos_im.lef) \
             FLOW_CHECK_CONFIG=$(abspath flow/config.mk)

grade-synth: grade-sources
	$(MAKE) --no-print-directory synth $(GRADE_VARS)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

.PHONY: grade-place grade-report grade-route grade-classes
grade-place: kit grade-synth
	@$(MAKE) --no-print-directory flow-place $(GRADE_VARS)

grade-report: grade-place
	@$(MAKE) --no-print-directory flow-report $(GRADE_VARS)

grade-route: grade-place
	@$(MAKE) --no-print-directory flow-final flow-spef $(GRADE_VARS)

# Worst slack of each endpoint class at placement, after the tree and on
# the extracted parasitics of the final layout
grade-classes: grade-route
	@$(MAKE) --no-print-directory flow-classes $(GRADE_VARS) CLASSES_STAGE=3_place
	@$(MAKE) --no-print-directory flow-classes $(GRADE_VARS) CLASSES_STAGE=4_cts
	@$(MAKE) --no-print-directory flow-classes $(GRADE_VARS) CLASSES_STAGE=6_final \
	  CLASSES_PARASITICS=$(GRADE_RESULTS)

# ----------------------------------------------------------------------------
# Hand-off views, picture and own checks of release 2.0
# ----------------------------------------------------------------------------
# The abstract is compared with that of release 1.1, pins and supply straps
# included, since the grade must drop in where the 75 MHz macro stands.

.PHONY: views-2.0 grade-picture grade-equivalence own-checks-grade
# The views are built here and checked among the grade's own checks, so
# that a check that misses does not hold up the sign-off run. The own checks
# read the views of 2.0 and 1.1 as make views-2.0 left them.
views-2.0: grade-route views
	@$(MAKE) --no-print-directory views-variant $(GRADE_VARS) VIEWS_CHECKS=

grade-picture: grade-route
	@$(MAKE) --no-print-directory flow-picture-routed $(GRADE_VARS) FLOW_PICTURE=doc/layout_2.0.png

# Both reset runs at the grade's period with a full readback after every
# reset
.PHONY: grade-reset-readback
grade-reset-readback: grade-sources
	@$(MAKE) --no-print-directory reset-readback $(GRADE_VARS)

# Each netlist of the grade against the grade's patched RTL
grade-equivalence: grade-route
	@$(MAKE) --no-print-directory equivalence NETLIST=$(GRADE_RESULTS)/6_final.v $(GRADE_VARS)

# ----------------------------------------------------------------------------
# The grade's bench against release 1.1's
# ----------------------------------------------------------------------------
# The runs of grade/design.json, named as sign-off names them, without the
# period and the exact-edge switch that each comparison sets itself.
GRADE_RUNS := $(shell python3 -c 'import json, re; \
  print(" ".join(",".join(arg[1:] for arg in entry.split() if not re.match(r"\+(period_ns=|exact_period)", arg)) \
  for entry in json.load(open("$(GRADE_DESIGN)"))["bench"]["plusargs"]))')
GRADE_RUNS_DIR := build/grade/runs

bench_runs_grade = $(MAKE) --no-print-directory bench-runs $(GRADE_VARS) RUNS_DIR=$(GRADE_RUNS_DIR)/$(1) \
  RUNS_BENCH=$(2) RUNS_TESTS="$(3)" RUNS_PLUSARGS="$(4)"

.PHONY: grade-bench-compare grade-bench-compare-cut grade-drift-case

# At 13.333 ns the grade's bench must print what release 1.1's prints, run
# by run, but for the case that test=capacity adds at its end. Both copies
# run the grade's RTL, which is release 1.1's.
grade-bench-compare: grade-sources eco-sources
	@$(call bench_runs_grade,released_13333,build/eco/src/tb,$(GRADE_RUNS),+period_ns=13.333)
	@$(call bench_runs_grade,grade_13333,$(GRADE_SRC)/tb,$(GRADE_RUNS),+period_ns=13.333)
	python3 scripts/compare_bench_runs.py $(GRADE_RUNS_DIR)/released_13333 $(GRADE_RUNS_DIR)/grade_13333 $(GRADE_RUNS) \
	  --extended test=capacity

# Exact edges move the register ticks against the core clock, so the same
# comparison must fail on them. A capacity run without the added case must
# fail as an extended run.
grade-bench-compare-cut: grade-bench-compare
	@$(call bench_runs_grade,grade_13333_exact,$(GRADE_SRC)/tb,$(GRADE_RUNS),+period_ns=13.333 +exact_period)
	@python3 scripts/compare_bench_runs.py $(GRADE_RUNS_DIR)/grade_13333 $(GRADE_RUNS_DIR)/grade_13333_exact \
	    $(GRADE_RUNS) --show 2 > $(GRADE_RUNS_DIR)/cut.txt; exact=$$?; \
	  python3 scripts/compare_bench_runs.py $(GRADE_RUNS_DIR)/grade_13333 $(GRADE_RUNS_DIR)/released_13333 \
	    test=capacity --extended test=capacity --show 4 > $(GRADE_RUNS_DIR)/cut_extended.txt; extended=$$?; \
	  sed "s/^/case exact edges at 13.333 ns: /" $(GRADE_RUNS_DIR)/cut.txt; \
	  sed "s/^/case capacity without its added case: /" $(GRADE_RUNS_DIR)/cut_extended.txt; \
	  test $$exact -ne 0 && test $$extended -ne 0

# With each half period rounded, 11.111 ns runs at 11.112 ns and a register
# phase drifts by more than a quarter core cycle in a sweep of 30 steps, so
# the sweep's drift check must fail.
grade-drift-case: grade-sources
	@$(call bench_runs_grade,drift_11112,$(GRADE_SRC)/tb,test=counter_stop,+period_ns=11.111)
	@log=$(GRADE_RUNS_DIR)/drift_11112/test=counter_stop.log; \
	  grep -m 2 "register phase moved" $$log; \
	  test "$$(cat $(GRADE_RUNS_DIR)/drift_11112/test=counter_stop.status)" -ne 0 \
	    && grep -q "register phase moved" $$log && grep -q "^BENCH FAIL" $$log \
	    && echo "grade-drift-case: PASS, the drift check fails on rounded half periods" \
	    || { echo "grade-drift-case: FAIL, the drift check did not fail"; exit 1; }

own-checks-grade: grade-route grade-sources
	@$(MAKE) --no-print-directory -k flow-check-routed flow-clocks views-compare-abstract views-check-sdc views-check-model \
	  views-abstract-cases views-compare-abstract-cases \
	  views-check-sdc-cut views-check-model-cut flow-spares flow-spares-cases flow-spares-used-cases flow-gds-compare-cases \
	  scan-sim reset-check reset-readback \
	  grade-equivalence grade-bench-compare grade-bench-compare-cut grade-drift-case \
	  $(GRADE_VARS) SPARE_DEF=$(GRADE_RESULTS)/6_final.def

# ----------------------------------------------------------------------------
# Continuous integration of the grade
# ----------------------------------------------------------------------------
# The flow through placement, the floorplan check, placed equivalence and the
# early sign-off run take the grade's netlist and constraints.

.PHONY: grade-check-placed
grade-check-placed: grade-place
	@$(MAKE) --no-print-directory flow-check flow-spares $(GRADE_VARS)
	@$(MAKE) --no-print-directory equivalence NETLIST=$(GRADE_RESULTS)/3_place.v $(GRADE_VARS)
	signoff run $(GRADE_CONFIG) --early $(GRADE_RESULTS)/3_place.def --out build/signoff/early_$(GRADE_NAME)

# ----------------------------------------------------------------------------
# Clock leaves and spare flops
# ----------------------------------------------------------------------------
# Every leaf net of both clocks in mode func, timed on the layout and
# parasitics of the grade's sign-off run (make signoff). The table gives each
# leaf's worst clock-pin slew and its headroom at the typical corner, where
# sign-off holds the clock slew to 150 ps, and the slew once a spare flop of
# the nearest cluster hangs on the leaf. Each corner's slews must equal
# sign-off's at the worst pin of every leaf.

LEAVES_SIGNOFF ?= build/signoff/clos_im_$(GRADE_NAME)
LEAVES_RUN     ?= the sign-off run in $(LEAVES_SIGNOFF)
LEAVES_TABLE   ?= doc/clock_leaves_2.0.csv
LEAVES_WORK    ?= build/leaves/$(GRADE_NAME)
LEAVES_THREADS ?= 4

# LEAVES_SPARES_CLOCKED=1 takes a spare flop as free while its data pin is
# tied, for a layout whose spare flops run on the tree from the start.
LEAVES_SPARES_CLOCKED ?=

# $(1) sign-off folder, $(2) cell library, $(3) parasitics, $(4) report stem
leaves_session = LEAVES_DB=$(1)/layout/final.odb LEAVES_LIBS="$(2) $(KIT_SRAM_LIB)" \
  LEAVES_SDC=$(abspath $(GRADE_SDC_DIR))/func.sdc LEAVES_SPEF=$(3) LEAVES_RC=$(KIT_PLATFORM_DIR)/setRC.tcl \
  $(if $(LEAVES_SPARES_CLOCKED),LEAVES_SPARES_CLOCKED=1) \
  LEAVES_TABLE=$(4).tsv $(OPENROAD_BIN) -no_init -no_splash -threads $(LEAVES_THREADS) -exit scripts/clock_leaves.tcl \
  > $(4).log 2>&1 || { grep -E "Error|ERROR" $(4).log | tail -3; exit 1; }; \
  grep "^clock_leaves:" $(4).log || { echo "FAIL clock_leaves: no summary line in $(4).log"; exit 1; }

# $(1) sign-off folder, $(2) work folder, $(3) corner, $(4) cell library, $(5) label
leaves_corner = $(call leaves_session,$(1),$(4),$(1)/parasitics/$(3).spef,$(2)/$(5)); \
  python3 scripts/clock_leaves.py spef --leaves $(2)/$(5).tsv --spef $(1)/parasitics/$(3).spef \
    --out $(2)/$(5)_spare.spef || exit 1; \
  python3 scripts/clock_leaves.py check --leaves $(2)/$(5).tsv --signoff $(1)/timing/func/$(3)/sta.tsv \
    --corner $(5) || exit 1; \
  $(call leaves_session,$(1),$(4),$(2)/$(5)_spare.spef,$(2)/$(5)_spare)

# $(1) sign-off folder, $(2) work folder, $(3) table, $(4) run
leaves_run = test -d $(1) || { echo "FAIL clock_leaves: no sign-off run in $(1) (make signoff)"; exit 1; }; \
  rm -rf $(2); mkdir -p $(2); \
  $(call leaves_corner,$(1),$(2),tt_025C_1v80,$(KIT_LIB_TYPICAL),typical); \
  $(call leaves_corner,$(1),$(2),ss_100C_1v60,$(KIT_LIB_SLOW),slow); \
  python3 scripts/clock_leaves.py table --typical $(2)/typical.tsv --typical-with-spare $(2)/typical_spare.tsv \
    --slow $(2)/slow.tsv --slow-with-spare $(2)/slow_spare.tsv --run "$(4)" --out $(3)

.PHONY: grade-clock-leaves
grade-clock-leaves:
	@$(call leaves_run,$(abspath $(LEAVES_SIGNOFF)),$(LEAVES_WORK),$(LEAVES_TABLE),$(LEAVES_RUN))

# The table rebuilt from the release run must equal the committed one below
# its first line, which names the run.
LEAVES_REBUILT   ?= build/leaves/table_$(GRADE_NAME).csv
LEAVES_COMMITTED ?= doc/clock_leaves_2.0.csv

.PHONY: grade-clock-leaves-check
grade-clock-leaves-check:
	@$(MAKE) --no-print-directory grade-clock-leaves LEAVES_TABLE=$(LEAVES_REBUILT)
	@tail -n +2 $(LEAVES_REBUILT) > $(LEAVES_REBUILT).body
	@tail -n +2 $(LEAVES_COMMITTED) > $(LEAVES_REBUILT).committed
	@if cmp -s $(LEAVES_REBUILT).body $(LEAVES_REBUILT).committed; then \
	  echo "grade-clock-leaves-check: PASS, the rebuilt table equals $(LEAVES_COMMITTED)"; \
	else \
	  diff $(LEAVES_REBUILT).committed $(LEAVES_REBUILT).body | head -10; \
	  echo "grade-clock-leaves-check: FAIL, the rebuilt table differs from $(LEAVES_COMMITTED)"; exit 1; \
	fi

# Each bad copy of the sign-off folder must fail on what it lacks, and the
# sign-off folder itself must pass. The copies link to the run's own files
# but for the typical parasitics: none, a file without the clock nets, and
# the slow corner's file, which the check against sign-off's slews must find.
LEAVES_SOURCE = $(abspath $(LEAVES_SIGNOFF))
LEAVES_CASES ?= build/leaves/cases

.PHONY: grade-clock-leaves-cases
grade-clock-leaves-cases:
	@test -d $(LEAVES_SOURCE) || { echo "FAIL clock_leaves: no sign-off run in $(LEAVES_SOURCE) (make signoff)"; exit 1; }
	@rm -rf $(LEAVES_CASES)
	@for name in no_parasitics no_clock_nets slow_as_typical; do \
	  mkdir -p $(LEAVES_CASES)/$$name/signoff/parasitics; \
	  ln -s $(LEAVES_SOURCE)/layout $(LEAVES_SOURCE)/timing $(LEAVES_CASES)/$$name/signoff/; \
	  ln -s $(LEAVES_SOURCE)/parasitics/ss_100C_1v60.spef $(LEAVES_CASES)/$$name/signoff/parasitics/; \
	done
	@python3 tests/cases/bad_parasitics.py --spef $(LEAVES_SOURCE)/parasitics/tt_025C_1v80.spef \
	  --out $(LEAVES_CASES)/no_clock_nets/signoff/parasitics/tt_025C_1v80.spef
	@ln -s $(LEAVES_SOURCE)/parasitics/ss_100C_1v60.spef $(LEAVES_CASES)/slow_as_typical/signoff/parasitics/tt_025C_1v80.spef
	@for case in "no_parasitics:no .*tt_025C_1v80.spef" "no_clock_nets:leaf nets have no parasitics" \
	             "slow_as_typical:typical: the leaf slews differ from sign-off"; do \
	  name=$${case%%:*}; item=$${case#*:}; \
	  if ( $(call leaves_run,$(abspath $(LEAVES_CASES))/$$name/signoff,$(LEAVES_CASES)/$$name/work,$(LEAVES_CASES)/$$name/table.csv,case $$name) ) \
	      > $(LEAVES_CASES)/$$name.log 2>&1; then \
	    echo "case $$name: the generator passed a bad sign-off folder"; exit 1; \
	  fi; \
	  grep -Eq "$$item" $(LEAVES_CASES)/$$name.log || { echo "case $$name: no failure on '$$item'"; tail -5 $(LEAVES_CASES)/$$name.log; exit 1; }; \
	  grep -E "^(FAIL|Error)" $(LEAVES_CASES)/$$name.log | sed "s/^/case $$name: /"; \
	done
	@( $(call leaves_run,$(LEAVES_SOURCE),$(LEAVES_CASES)/good/work,$(LEAVES_CASES)/good/table.csv,case good) ) \
	    > $(LEAVES_CASES)/good.log 2>&1 || { echo "case good: the generator failed on the sign-off folder"; tail -5 $(LEAVES_CASES)/good.log; exit 1; }
	@grep "^clock_leaves: " $(LEAVES_CASES)/good.log | sed "s/^/case good: /"
