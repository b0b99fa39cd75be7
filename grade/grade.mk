# ----------------------------------------------------------------------------
# grade.mk  Release 2.0: the 90 MHz grade of clos_im, a new layout
# ----------------------------------------------------------------------------

GRADE_NAME    := 90mhz
GRADE_SRC     := build/grade/src
GRADE_SYNTH   := build/grade/synth
GRADE_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch $(wildcard grade/grade_rtl.patch)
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
             SIM_DIR=build/sim/$(GRADE_NAME) SIM_BENCH=$(GRADE_SRC)/tb SIM_PLUSARGS=+period_ns=11.111 \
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
# reset, whose cycle limit also covers the longer sweeps at 11.111 ns
.PHONY: grade-reset-readback
grade-reset-readback: grade-sources
	@$(MAKE) --no-print-directory reset-readback $(GRADE_VARS)

# Each netlist of the grade against the grade's patched RTL
grade-equivalence: grade-route
	@$(MAKE) --no-print-directory equivalence NETLIST=$(GRADE_RESULTS)/6_final.v $(GRADE_VARS)

own-checks-grade: grade-route grade-sources
	@$(MAKE) --no-print-directory -k flow-check-routed flow-clocks views-compare-abstract views-check-sdc views-check-model \
	  views-abstract-cases views-compare-abstract-cases \
	  views-check-sdc-cut views-check-model-cut flow-spares flow-spares-cases scan-sim reset-check reset-readback \
	  grade-equivalence $(GRADE_VARS) SPARE_DEF=$(GRADE_RESULTS)/6_final.def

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
