# ----------------------------------------------------------------------------
# Makefile  Build, checks and hand-off views of clos_im
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/clos_im.toml

# The environment names the folder that holds sky130A (PDK_ROOT) and the flow
# folder of OpenROAD-flow-scripts (FLOW_HOME); without them no step can find
# its views or stages, so make stops before any target.
ifeq ($(strip $(PDK_ROOT)),)
$(error PDK_ROOT is not set: it must name the folder that holds sky130A)
endif
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set: it must name the flow folder of OpenROAD-flow-scripts)
endif

include tools/tools.mk
include flow/flow.mk
include flow/abstract.mk
include flow/models.mk
include tools/scan.mk
include tools/sim.mk
include tools/proof.mk
include eco/eco1.mk
include grade/grade.mk
include eco/eco2.mk
include eco/eco2_layout.mk
include lp/lp.mk

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

.PHONY: help check place route signoff model own-checks

help:
	@echo "make check     CI: lock, design and bench of every release, release 2.2 through placement with its floorplan and spare checks, equivalence and early sign-off, reset checks and match proof"
	@echo "make place     kit, synthesis and the flow through global placement (75 MHz)"
	@echo "make signoff   releases 1.0, 1.1, 2.0, 2.1 and 2.2 to GDS and views, the five sign-off runs and the project's own checks"
	@echo "make views     hand-off views of release 1.1 and their checks: GDS, LEF, Liberty, netlist, SPEF and SDC"
	@echo "make views-1.0 the same views of release 1.0"
	@echo "make views-2.0 the same views of release 2.0, the 90 MHz grade, with the abstract compared with 1.1's"
	@echo "make views-2.1 the same views of release 2.1, the metal-only change of the grade"
	@echo "make eco2-final release 2.1: the framing flag in metal and vias on release 2.0's routed layout, with eco2-timing, eco2-scan, eco2-cases and eco2-picture"
	@echo "make lp-route  release 2.2: the grade's low-power base layout with gated SRAM clocks, to GDS"
	@echo "make views-2.2 the same views of release 2.2, with the abstract compared with 2.0's"
	@echo "make model     protocol models (outside CI)"

place: kit synth flow-place

route: place flow-final

model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

SIGNOFF_CI_CHECKS ?= lock,design,bench

.PHONY: signoff-ci signoff-early
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci

signoff-early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED) --out build/signoff/early

# The ECO of release 1.1, the 90 MHz grade and its release 2.1: lock, design
# description and bench of each patched copy. The benches of 2.0 and 2.1
# differ from release 1.1's, so their mutants run too.
.PHONY: signoff-ci-eco signoff-ci-grade signoff-ci-eco2 signoff-ci-lp
signoff-ci-eco: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/ci_eco1

signoff-ci-grade: grade-sources
	signoff run $(GRADE_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci_$(GRADE_NAME)

signoff-ci-eco2: eco2-sources
	signoff run $(ECO2_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci_$(ECO2_NAME)

signoff-ci-lp: lp-sources
	signoff run $(LP_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci_$(LP_NAME)

# The five sign-off runs go side by side with the other checks, each into
# a log that is printed at the end, and every check runs even when one fails.
CHECK_RUNS := signoff-ci signoff-ci-eco signoff-ci-grade signoff-ci-eco2 signoff-ci-lp

check: kit eco-sources grade-sources eco2-sources lp-sources
	@mkdir -p build/signoff
	@status=0; runs=""; \
	for run in $(CHECK_RUNS); do \
	  $(MAKE) --no-print-directory $$run > build/signoff/$$run.log 2>&1 & runs="$$runs $$!"; \
	done; \
	$(MAKE) -k --no-print-directory lp-check-placed reset-check reset-readback match-proof \
	  grade-bench-compare grade-drift-case eco2-flag-cases \
	  lp-gate-activity lp-gate-activity-case || status=1; \
	for run in $$runs; do wait $$run || status=1; done; \
	for run in $(CHECK_RUNS); do echo "== $$run"; cat build/signoff/$$run.log; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist, with scan
# ----------------------------------------------------------------------------

.PHONY: equivalence-placed
equivalence-placed: flow-place
	$(MAKE) equivalence NETLIST=$(FLOW_RESULTS)/3_place.v

# ----------------------------------------------------------------------------
# Full rebuild and sign-off
# ----------------------------------------------------------------------------

# The project's own checks of what sign-off does not measure
own-checks: kit-check match-proof match-proof-cut match-proof-mutant enqueue-proof enqueue-proof-cut \
            reset-check reg-reset-cut reset-readback flow-check flow-check-cases flow-clocks flow-clocks-cases \
            scan-sim scan-sim-cut views-abstract-cases flow-check-routed views-check-sdc-cut views-check-model-cut

# SIGNOFF_ARGS takes --record or --release
SIGNOFF_ARGS ?=

ECO_CONFIG := signoff/clos_im_eco1.toml

# The 90 MHz grade of release 2.0 is laid out anew, the metal-only change
# of release 2.1 made on its routed database and the base layout of release
# 2.2 built, while release 1.0 is rebuilt to GDS and its views and the ECO
# of release 1.1 runs on its routed database. The sign-off runs of 1.0 and
# 1.1 start once their layouts stand, those of 2.0 and 2.1 once the views of
# the grade stand, and that of 2.2 once those four have ended, since three
# runs side by side ran out of memory in their fault checks. The own checks of all five
# releases only read the built layouts. Then the clock leaf tables of 2.0,
# 2.1 and 2.2, the power table of 2.2 and the SRAM input transitions of all
# five are rebuilt from their runs, with the planted-edge case. Each
# run's lines go to a log beside its folder and are printed at the end, and
# every run and check runs even when one fails.
RELEASES := clos_im clos_im_eco1 clos_im_90mhz clos_im_90mhz_eco2 clos_im_90mhz_lp

signoff_run = signoff run $(1) $(SIGNOFF_ARGS) --out build/signoff/$(2) > build/signoff/$(2).log 2>&1

signoff: kit grade-sources eco2-sources lp-sources
	@mkdir -p build/signoff
	status=0; \
	$(MAKE) grade-route eco2-final eco2-synth lp-route > build/signoff/build_grade.log 2>&1 & grade=$$!; \
	$(MAKE) route flow-clocks flow-paths views-1.0 eco-final views eco-picture || status=1; \
	$(call signoff_run,$(SIGNOFF_CONFIG),clos_im) & first=$$!; \
	$(call signoff_run,$(ECO_CONFIG),clos_im_eco1) & second=$$!; \
	wait $$grade || { status=1; tail -20 build/signoff/build_grade.log; }; \
	$(MAKE) views-2.0 grade-picture views-2.1 eco2-picture views-2.2 lp-picture || status=1; \
	$(call signoff_run,$(GRADE_CONFIG),clos_im_90mhz) & third=$$!; \
	$(call signoff_run,$(ECO2_CONFIG),clos_im_90mhz_eco2) & fourth=$$!; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	$(MAKE) own-checks-grade || status=1; \
	$(MAKE) own-checks-eco2 || status=1; \
	for run in $$first $$second $$third $$fourth; do wait $$run || status=1; done; \
	$(call signoff_run,$(LP_CONFIG),clos_im_90mhz_lp) & fifth=$$!; \
	$(MAKE) -k own-checks-lp lp-bank-timing-check lp-bank-timing-case || status=1; \
	wait $$fifth || status=1; \
	$(MAKE) grade-clock-leaves-check grade-clock-leaves-cases > build/signoff/leaves_2.0.log 2>&1 & leaves=$$!; \
	$(MAKE) eco2-clock-leaves-check eco2-clock-leaves-cases > build/signoff/leaves_2.1.log 2>&1 & leaves_eco2=$$!; \
	$(MAKE) -k lp-clock-leaves-check lp-clock-leaves-cases lp-power-check lp-power-case \
	  sram-pin-slews-check sram-pin-slew-case || status=1; \
	wait $$leaves || status=1; \
	wait $$leaves_eco2 || status=1; \
	cat build/signoff/leaves_2.0.log build/signoff/leaves_2.1.log; \
	for name in $(RELEASES); do echo "== signoff run of $$name"; cat build/signoff/$$name.log; done; \
	exit $$status
