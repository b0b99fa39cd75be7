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
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	  patch -s -p1 -d $(GRADE_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(GRADE_SRC) && sha256sum rtl/*.sv tb/*.sv > patched.sha256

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
	  views-check-sdc-cut views-check-model-cut flow-spares flow-spares-cases scan-sim reset-check reset-readback \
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
