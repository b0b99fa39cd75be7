# ----------------------------------------------------------------------------
# eco1.mk  Release 1.1: counters that stop, as an ECO on release 1.0
# ----------------------------------------------------------------------------

ECO_NAME    := eco1
ECO_SRC     := build/eco/src
ECO_SYNTH   := build/eco/synth
ECO_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_bench.patch)
ECO_DESIGN  := eco/design.json

# ----------------------------------------------------------------------------
# Patched copy of the released RTL and bench
# ----------------------------------------------------------------------------

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/patched.sha256

# A copy of rtl/ and tb/ with patches applied in order: $(1) folder,
# $(2) patches
patched_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb $(1)/ && \
  for patch in $(2); do patch -s -p1 -d $(1) --no-backup-if-mismatch < $$patch || exit 1; done && \
  cd $(1) && sha256sum rtl/*.sv tb/*.sv > patched.sha256

$(ECO_SRC)/patched.sha256: $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES)
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

eco-synth: eco-sources
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH)

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------
# The released routed layout is the start. The netlist comparison lists the
# changed register pins, the cells of their patched cones that the layout
# lacks, and the released gates that then drive nothing.
ECO_WORK     := build/eco/work
ECO_BASE      = $(FLOW_WORK)/results/sky130hd/clos_im/base
ECO_RESULTS   = $(FLOW_WORK)/results/sky130hd/clos_im/$(ECO_NAME)
ECO_REPORTS   = $(FLOW_WORK)/reports/sky130hd/clos_im/$(ECO_NAME)
ECO_CONES    := $(ECO_WORK)/cones.tcl

.PHONY: eco-cones eco-layout eco-final
eco-cones: synth eco-synth
	@$(MAKE) --no-print-directory $(ECO_CONES)

$(ECO_CONES): eco/find_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH)/clos_im.v $(ECO_BASE)/6_final.v
	@mkdir -p $(ECO_WORK)
	python3 eco/find_cones.py --liberty $(KIT_LIB_SLOW) $(KIT_SRAM_LIB) \
	  --released $(SYNTH_NETLIST) --patched $(ECO_SYNTH)/clos_im.v --layout $(ECO_BASE)/6_final.v \
	  --prefix $(ECO_NAME)_ --tcl $@.new --report $(ECO_WORK)/cones.rpt
	mv $@.new $@

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# The stage runs again only when the content of its inputs changes.
ECO_INPUTS := $(ECO_CONES) eco/eco1.tcl flow/eco.tcl flow/route_layers.tcl flow/config.mk
ECO_STAMP   = $(ECO_RESULTS)/inputs.sha256

.PHONY: eco-stamp
$(ECO_STAMP): eco-stamp
	@mkdir -p $(ECO_RESULTS)
	@sha256sum $(ECO_INPUTS) $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc | sed 's# .*/# #' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

eco-layout: route eco-cones
	@$(MAKE) --no-print-directory $(ECO_RESULTS)/6_1_fill.odb FLOW_VARIANT=$(ECO_NAME)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMP)
	rm -f $@
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(call flow_run,eco/eco1.tcl,6_1_$(ECO_NAME),ECO_START_DB=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc \
	  ECO_CONES=$(abspath $(ECO_CONES)) ECO_PREFIX=$(ECO_NAME)_ ECO_ROUTE_LAYERS=$(abspath flow/route_layers.tcl) \
	  ECO_TIMING=$(abspath flow/eco.tcl))
	@test -s $@ || { grep -E "^eco1|Error|ERROR" $(call flow_log,6_1_$(ECO_NAME)) | tail -5; exit 1; }
	@grep -E "^(eco1|ECO)" $(call flow_log,6_1_$(ECO_NAME))

# ----------------------------------------------------------------------------
# Final layout, stream-out and parasitics of the ECO
# ----------------------------------------------------------------------------
# The stock report and stream-out steps run on the ECO's database, and the
# pin shapes and parasitics follow as for the released layout.
eco-final: eco-layout
	@$(MAKE) --no-print-directory eco-finish FLOW_VARIANT=$(ECO_NAME)

.PHONY: eco-finish
eco-finish:
	@test $(FLOW_RESULTS)/6_final.odb -nt $(FLOW_RESULTS)/6_1_fill.odb || $(FLOW_MAKE) do-6_report do-gds
	@sha256sum $(FLOW_GDS) | cmp -s - $(FLOW_GDS).pins || { \
	  klayout -b -r flow/gds_pins.py -rd gds=$(FLOW_GDS) > $(FLOW_WORK)/logs/6_gds_pins_$(ECO_NAME).log \
	    && sha256sum $(FLOW_GDS) > $(FLOW_GDS).pins; } || { cat $(FLOW_WORK)/logs/6_gds_pins_$(ECO_NAME).log; exit 1; }
	@$(MAKE) --no-print-directory $(FLOW_SPEF)

# ----------------------------------------------------------------------------
# Hand-off views, picture and own checks of release 1.1
# ----------------------------------------------------------------------------
# The rules of the released build run again on the ECO's layout, netlist,
# patched RTL and bench, each with folders of its own.
ECO_VARS = FLOW_VARIANT=$(ECO_NAME) FLOW_FINAL=eco-finish FLOW_NETLIST=$(abspath $(ECO_SYNTH))/clos_im.v \
           SCAN_RESULTS=$(ECO_RESULTS) SCAN_CHAINS=$(ECO_BASE)/scan_chains.txt \
           SCAN_SIM_DIR=build/scan/sim_$(ECO_NAME) DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH) \
           SIM_DIR=build/sim/$(ECO_NAME) SIM_BENCH=$(ECO_SRC)/tb

.PHONY: views views-1.0 eco-picture eco-equivalence own-checks-eco
views: eco-final
	@$(MAKE) --no-print-directory views-variant flow-check-routed $(ECO_VARS)

views-1.0: route
	@$(MAKE) --no-print-directory views-variant

eco-picture: eco-final
	@$(MAKE) --no-print-directory flow-picture-routed $(ECO_VARS)

# The ECO's netlist against the patched RTL, as the flow's netlists are
# checked against the released RTL
eco-equivalence:
	@$(MAKE) --no-print-directory equivalence NETLIST=$(ECO_RESULTS)/6_final.v $(ECO_VARS)

own-checks-eco: eco-final eco-sources
	@$(MAKE) --no-print-directory flow-check-routed flow-clocks views-abstract-cases views-check-sdc-cut \
	  views-check-model-cut scan-sim reset-check reset-readback eco-equivalence eco-check-removed $(ECO_VARS)

# ----------------------------------------------------------------------------
# Removed cells for the frozen check
# ----------------------------------------------------------------------------
# The sign-off configuration includes the list of released cells that the
# ECO removes. eco-removed-list writes it from the ECO stage's report, and
# eco-check-removed fails when the committed list differs from it.
ECO_REMOVED_LIST := signoff/clos_im_eco1.removed.toml

.PHONY: eco-removed-list eco-check-removed
$(ECO_WORK)/removed.toml: $(ECO_REPORTS)/eco1_removed.txt
	@mkdir -p $(ECO_WORK)
	{ echo "# Generated by make eco-removed-list from the report of the ECO stage (eco/eco1.tcl):"; \
	  echo "# the released gates that drove only the counter cones of release 1.0"; \
	  echo; echo "[frozen]"; echo "except = ["; \
	  sed 's/.*/  "&",/' $(ECO_REPORTS)/eco1_removed.txt; echo "]"; } > $@

eco-removed-list: eco-layout
	@$(MAKE) --no-print-directory $(ECO_WORK)/removed.toml
	cp $(ECO_WORK)/removed.toml $(ECO_REMOVED_LIST)

eco-check-removed:
	@$(MAKE) --no-print-directory $(ECO_WORK)/removed.toml
	@cmp -s $(ECO_WORK)/removed.toml $(ECO_REMOVED_LIST) \
	  && echo "PASS $(ECO_REMOVED_LIST) lists the $$(grep -c '^  "' $(ECO_REMOVED_LIST)) cells that the ECO removed" \
	  || { echo "FAIL $(ECO_REMOVED_LIST) differs from the cells that the ECO removed:"; \
	       diff $(ECO_WORK)/removed.toml $(ECO_REMOVED_LIST) | head -5; exit 1; }
