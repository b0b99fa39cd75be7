# ----------------------------------------------------------------------------
# eco2_layout.mk  Release 2.1: framing flag in metal on release 2.0
# ----------------------------------------------------------------------------

ECO2_BASE     = $(FLOW_WORK)/results/sky130hd/clos_im/$(GRADE_NAME)
ECO2_REPORTS  = $(FLOW_WORK)/reports/sky130hd/clos_im/$(ECO2_NAME)
ECO2_LOGS     = $(FLOW_WORK)/logs/sky130hd/clos_im/$(ECO2_NAME)

# Runs repeat exactly only at one thread count.
ECO2_CORES := 4

ECO2_LAYOUT_VARS = FLOW_VARIANT=$(ECO2_NAME) FLOW_CONFIG=$(abspath flow/config_90mhz.mk) FLOW_CORES=$(ECO2_CORES) \
            FLOW_SDC=$(abspath $(GRADE_SDC_DIR))/flow.sdc

# Detailed routing is tried only when the global route of the changed nets
# leaves at most this many gcell edges over capacity.
ECO2_MAX_OVERFLOW := 0

# Clusters, relays and load moves of release 2.1 (run 022). ECO2_CLUSTERS
# names a port's cluster (port:cluster), ECO2_RELAYS the clusters whose buf0
# relay first_q to it in order (port:cluster,cluster) and ECO2_LOAD_MOVES
# the ports whose other first_q loads move to the first relay (port:others,
# or port:all with lookup_done's D as well). Ports 0 and 3 take clusters
# near their framing error registers, 880 um and 1,190 um from lookup_done,
# and first_q crosses two relays to reach them. Port 2's nor2b_1 can't
# carry its loads and a 170 um branch within its limits at ss, so it keeps
# lookup_done's D and the wire to its cluster's buf0 alone.
ECO2_CLUSTERS   ?= 0:spare_x0y1 1:spare_x0y2 2:spare_x1y2 3:spare_x3y0
ECO2_RELAYS     ?= 0:spare_x0y5,spare_x0y3 2:spare_x1y2 3:spare_x5y2,spare_x4y1
ECO2_LOAD_MOVES ?= 2:others

# ----------------------------------------------------------------------------
# Metal-only stage
# ----------------------------------------------------------------------------
# The stage starts from the routed layout of release 2.0. It wires the flag
# of each port from the spare cells of one cluster, routes the changed nets
# alone in a scratch session, splices their wires into the patched layout
# and writes the fill stage's database, from which the stock report and
# stream-out steps make 6_final.*. It runs again only when the content of
# its inputs changes.
ECO2_INPUTS := eco/eco2.tcl eco/eco2_route.tcl eco/eco2_splice.py eco/eco2_fill.tcl \
               flow/route_layers.tcl flow/route_layers_90mhz.tcl flow/config.mk flow/config_90mhz.mk \
               doc/clock_leaves_2.0.csv
ECO2_START  = $(addprefix $(ECO2_BASE)/,6_final.odb 6_final.def 6_final.sdc scan_chains.txt)
ECO2_STAMP  = $(ECO2_RESULTS)/inputs.sha256

.PHONY: eco2-stamp eco2-layout eco2-final
$(ECO2_STAMP): eco2-stamp
	@mkdir -p $(ECO2_RESULTS)
	@{ sha256sum $(ECO2_INPUTS) $(ECO2_START) | sed 's# .*/# #'; echo "cores $(ECO2_CORES) overflow $(ECO2_MAX_OVERFLOW)"; \
	   echo "clusters $(ECO2_CLUSTERS) relays $(ECO2_RELAYS) moves $(ECO2_LOAD_MOVES)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

eco2-layout: grade-route
	@$(MAKE) --no-print-directory $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_LAYOUT_VARS)

# $(1) script, $(2) log stem, $(3) file it must leave, $(4) variables
eco2_step = $(call flow_run,$(1),$(2),$(4)); \
  test -s $(3) || { grep -E "^eco2|Error|ERROR" $(call flow_log,$(2)) | tail -5; exit 1; }; \
  grep -E "^eco2" $(call flow_log,$(2))

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_STAMP)
	rm -f $@ $(addprefix $(ECO2_RESULTS)/,eco2_patched.odb eco2_patched.def eco2_route.guide eco2_routed.def moved_loads.txt \
	  eco2_spliced.def)
	cp $(ECO2_BASE)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO2_BASE)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	@$(call eco2_step,eco/eco2.tcl,6_1_eco2_edit,$(ECO2_RESULTS)/eco2_patched.def, \
	  ECO2_START_DB=../$(GRADE_NAME)/6_final.odb ECO2_START_SDC=../$(GRADE_NAME)/6_final.sdc \
	  ECO2_CHAINS=$(ECO2_BASE)/scan_chains.txt ECO2_LEAVES=$(abspath doc/clock_leaves_2.0.csv) \
	  ECO2_CLUSTERS="$(ECO2_CLUSTERS)" ECO2_RELAYS="$(ECO2_RELAYS)" ECO2_LOAD_MOVES="$(ECO2_LOAD_MOVES)")
	@$(call eco2_step,eco/eco2_route.tcl,6_1_eco2_route,$(ECO2_RESULTS)/eco2_routed.def, \
	  ECO2_PATCHED_DEF=$(ECO2_RESULTS)/eco2_patched.def ECO2_CHANGED_NETS=$(ECO2_RESULTS)/changed_nets.txt \
	  ECO2_ROUTED_DEF=$(ECO2_RESULTS)/eco2_routed.def ECO2_ROUTE_GUIDES=$(ECO2_RESULTS)/eco2_route.guide \
	  ECO2_ROUTE_LAYERS=$(abspath flow/route_layers_90mhz.tcl) \
	  ECO2_MAX_OVERFLOW=$(ECO2_MAX_OVERFLOW))
	python3 eco/eco2_splice.py splice --patched $(ECO2_RESULTS)/eco2_patched.def --routed $(ECO2_RESULTS)/eco2_routed.def \
	  --changed $(ECO2_RESULTS)/changed_nets.txt --start $(ECO2_BASE)/6_final.def --out $(ECO2_RESULTS)/eco2_spliced.def
	@$(call eco2_step,eco/eco2_fill.tcl,6_1_eco2_fill,$@, \
	  ECO2_SPLICED_DEF=$(ECO2_RESULTS)/eco2_spliced.def ECO2_CHANGED_NETS=$(ECO2_RESULTS)/changed_nets.txt \
	  ECO2_FILL_DB=$@ ECO2_FILL_REPORTS=$(ECO2_REPORTS))

# ----------------------------------------------------------------------------
# Final layout, stream-out and parasitics
# ----------------------------------------------------------------------------
# The stock report and stream-out steps run on the stage's database, and the
# pin shapes and parasitics follow as for release 1.1's ECO.
.PHONY: eco2-finish
eco2-final: eco2-layout
	@$(MAKE) --no-print-directory eco2-finish $(ECO2_LAYOUT_VARS)

eco2-finish:
	@test $(FLOW_RESULTS)/6_final.odb -nt $(FLOW_RESULTS)/6_1_fill.odb || $(FLOW_MAKE) do-6_report do-gds
	@sha256sum $(FLOW_GDS) | cmp -s - $(FLOW_GDS).pins || { \
	  klayout -b -r flow/gds_pins.py -rd gds=$(FLOW_GDS) > $(ECO2_LOGS)/6_gds_pins.log \
	    && sha256sum $(FLOW_GDS) > $(FLOW_GDS).pins; } || { cat $(ECO2_LOGS)/6_gds_pins.log; exit 1; }
	@grep "^gds_pins" $(ECO2_LOGS)/6_gds_pins.log
	@python3 eco/eco2_splice.py compare --layout $(FLOW_RESULTS)/6_final.def --changed $(FLOW_RESULTS)/changed_nets.txt \
	  --start $(ECO2_BASE)/6_final.def
	@$(MAKE) --no-print-directory $(FLOW_SPEF)

# ----------------------------------------------------------------------------
# Timing of the change
# ----------------------------------------------------------------------------
# Release 2.0 and 2.1 are timed alike on their extracted parasitics, each
# mode and corner in a session of its own: the whole design, every path
# through the new cells, the flag flop's reset pin and every register of
# the changed leaves. The clock pin slews of the changed leaves are read at
# the typical corner, where sign-off limits them.
ECO2_TIMING_DIR = $(ECO2_REPORTS)/timing
ECO2_LAYOUTS   := $(GRADE_NAME) $(ECO2_NAME)

# $(1) layout variant, $(2) mode, $(3) corner
eco2_timing = $(call flow_run,eco/eco2_timing.tcl,eco2_timing_$(1)_$(2)_$(3), \
  CORNERS=$(3) TIMING_DB=$(FLOW_WORK)/results/sky130hd/clos_im/$(1)/6_final.odb \
  TIMING_SDC=$(abspath $(GRADE_SDC_DIR))/$(2).sdc TIMING_SPEF=$(FLOW_WORK)/results/sky130hd/clos_im/$(1)/6_final_$(3).spef \
  TIMING_MODE=$(2) TIMING_CHANGED_NETS=$(ECO2_RESULTS)/changed_nets.txt TIMING_MOVED=$(ECO2_RESULTS)/moved_loads.txt \
  TIMING_SPARES=$(FLOW_WORK)/results/sky130hd/clos_im/$(1)/spares_used.txt \
  TIMING_REPORT=$(ECO2_TIMING_DIR)/$(1)_$(2)_$(3).tsv) \
  || { grep -E "^FAIL|Error|ERROR" $(call flow_log,eco2_timing_$(1)_$(2)_$(3)) | tail -5; exit 1; }; \
  grep "^eco2_timing" $(call flow_log,eco2_timing_$(1)_$(2)_$(3)) | sed "s/^/$(1): /"

# $(1) layout variant
eco2_slew = $(call flow_run,eco/eco2_clock_slew.tcl,eco2_clock_slew_$(1), \
  CORNERS=typical TYPICAL_LIB_FILES="$(abspath $(KIT_LIB_TYPICAL) $(KIT_SRAM_LIB))" \
  SLEW_DB=$(FLOW_WORK)/results/sky130hd/clos_im/$(1)/6_final.odb SLEW_SDC=$(abspath $(GRADE_SDC_DIR))/func.sdc \
  SLEW_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
  SLEW_CHANGED_NETS=$(ECO2_RESULTS)/changed_nets.txt SLEW_REPORT=$(ECO2_TIMING_DIR)/$(1)_clock_slew.tsv \
  SLEW_SPEF=$(ECO2_TIMING_DIR)/$(1)_typical.spef) \
  || { grep -E "Error|ERROR" $(call flow_log,eco2_clock_slew_$(1)) | tail -5; exit 1; }; \
  grep "^eco2_clock_slew" $(call flow_log,eco2_clock_slew_$(1)) | sed "s/^/$(1): /"

.PHONY: eco2-timing eco2-timing-run
eco2-timing: eco2-final
	@$(MAKE) --no-print-directory eco2-timing-run $(ECO2_LAYOUT_VARS)

eco2-timing-run:
	@rm -rf $(ECO2_TIMING_DIR) && mkdir -p $(ECO2_TIMING_DIR)
	@for layout in $(ECO2_LAYOUTS); do \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      $(call eco2_timing,$${layout},$${mode},$${corner}) || exit 1; \
	    done; \
	  done; \
	  $(call eco2_slew,$${layout}) || exit 1; \
	done
	python3 eco/eco2_timing_table.py --dir $(ECO2_TIMING_DIR) --before $(GRADE_NAME) --after $(ECO2_NAME) \
	  --out $(ECO2_REPORTS)/eco2_timing.txt

# ----------------------------------------------------------------------------
# Checks of the stage seen to fail
# ----------------------------------------------------------------------------
# A wire of a held net moved by one pitch must fail the comparison with
# release 2.0, and a changed net that shorts a held net must stop the fill
# step on its rule check.
ECO2_CASES = $(FLOW_WORK)/cases/eco2

.PHONY: eco2-cases eco2-cases-run
eco2-cases: eco2-final
	@$(MAKE) --no-print-directory eco2-cases-run $(ECO2_LAYOUT_VARS)

eco2-cases-run:
	@rm -rf $(ECO2_CASES) && mkdir -p $(ECO2_CASES)
	python3 eco/eco2_cases.py --def $(ECO2_RESULTS)/eco2_spliced.def --changed $(ECO2_RESULTS)/changed_nets.txt \
	  --out $(ECO2_CASES)
	@if python3 eco/eco2_splice.py compare --layout $(ECO2_CASES)/held_moved.def \
	    --changed $(ECO2_RESULTS)/changed_nets.txt --start $(ECO2_BASE)/6_final.def > $(ECO2_CASES)/held_moved.log; then \
	  echo "case held_moved: the comparison passed a bad layout"; exit 1; \
	fi; \
	grep -q "FAIL net .* differs from the released layout" $(ECO2_CASES)/held_moved.log \
	  || { echo "case held_moved: no FAIL on the moved net"; cat $(ECO2_CASES)/held_moved.log; exit 1; }; \
	sed "s/^/case held_moved: /" $(ECO2_CASES)/held_moved.log
	@if $(call flow_run,eco/eco2_fill.tcl,eco2_case_changed_short, \
	    ECO2_SPLICED_DEF=$(ECO2_CASES)/changed_short.def ECO2_CHANGED_NETS=$(ECO2_RESULTS)/changed_nets.txt \
	    ECO2_FILL_DB=$(ECO2_CASES)/changed_short.odb ECO2_FILL_REPORTS=$(ECO2_CASES)); then \
	  echo "case changed_short: the fill step passed a bad layout"; exit 1; \
	fi; \
	grep -q "^eco2_fill: [1-9][0-9]* rule findings" $(call flow_log,eco2_case_changed_short) \
	  || { echo "case changed_short: no rule findings"; tail -5 $(call flow_log,eco2_case_changed_short); exit 1; }; \
	grep "^eco2_fill: [0-9]* rule findings" $(call flow_log,eco2_case_changed_short) | sed "s/^/case changed_short: /"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The whole block as for release 2.0, and the four port regions with only
# the changed nets' wires drawn, tiled ports 0 and 1 above 2 and 3.
ECO2_PICTURES = $(ECO2_REPORTS)/pictures

.PHONY: eco2-picture eco2-picture-run
eco2-picture: eco2-final
	@$(MAKE) --no-print-directory flow-picture-routed $(ECO2_LAYOUT_VARS) FLOW_FINAL=eco2-finish FLOW_PICTURE=doc/layout_2.1.png
	@$(MAKE) --no-print-directory eco2-picture-run $(ECO2_LAYOUT_VARS)

eco2-picture-run:
	@rm -rf $(ECO2_PICTURES) && mkdir -p $(ECO2_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(ECO2_RESULTS)/6_final.def \
	  PICTURE_CHANGED_NETS=$(ECO2_RESULTS)/changed_nets.txt PICTURE_DIR=$(ECO2_PICTURES) \
	  $(OPENROAD_BIN) -no_init -threads $(ECO2_CORES) -exit eco/eco2_picture.tcl > $(ECO2_PICTURES)/picture.log 2>&1 \
	  || { grep -E "Error|ERROR" $(ECO2_PICTURES)/picture.log; exit 1; }
	@grep "^eco2_picture" $(ECO2_PICTURES)/picture.log
	for port in 0 1 2 3; do \
	  convert $(ECO2_PICTURES)/port$$port.png -resize 600x450 -background white -gravity center -extent 608x458 \
	    $(ECO2_PICTURES)/tile$$port.png || exit 1; \
	done
	convert \( $(ECO2_PICTURES)/tile0.png $(ECO2_PICTURES)/tile1.png +append \) \
	  \( $(ECO2_PICTURES)/tile2.png $(ECO2_PICTURES)/tile3.png +append \) -append \
	  -colors 64 -strip PNG8:doc/layout_2.1_ports.png
	@ls -l doc/layout_2.1.png doc/layout_2.1_ports.png

# ----------------------------------------------------------------------------
# Scan shift of the changed chains
# ----------------------------------------------------------------------------
# The final netlist shifts through every chain of the stage's chain file,
# and must fail with release 2.0's file, whose two changed chains are one
# or two cells short.
.PHONY: eco2-scan
eco2-scan: eco2-final
	@$(MAKE) --no-print-directory scan-sim SCAN_RESULTS=$(ECO2_RESULTS) SCAN_SIM_DIR=build/scan/sim_$(ECO2_NAME)
	@if $(MAKE) --no-print-directory scan-sim SCAN_RESULTS=$(ECO2_RESULTS) SCAN_CHAINS=$(ECO2_BASE)/scan_chains.txt \
	    SCAN_SIM_DIR=build/scan/sim_$(ECO2_NAME)_chains_2.0 > build/scan/sim_$(ECO2_NAME)_chains_2.0.log 2>&1; then \
	  echo "case chains_2.0: the shift passed with release 2.0's chains"; exit 1; \
	fi; \
	grep -m 2 "^ERROR scan_out" build/scan/sim_$(ECO2_NAME)_chains_2.0/scan_shift.log | sed "s/^/case chains_2.0: /"
