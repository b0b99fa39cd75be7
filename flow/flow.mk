# ----------------------------------------------------------------------------
# flow.mk  Layout targets through placement, picture and checks
# ----------------------------------------------------------------------------
# Included by the top Makefile after tools/tools.mk, which names the
# place-and-route tool (PNR_EXE, FLOW_TOOL_VARS).

FLOW_CONFIG   := $(abspath flow/config.mk)
FLOW_WORK     ?= $(abspath build/flow)
FLOW_VARIANT  ?= base
FLOW_RESULTS   = $(FLOW_WORK)/results/sky130hd/clos_im/$(FLOW_VARIANT)
FLOW_REPORTS   = $(FLOW_WORK)/reports/sky130hd/clos_im/$(FLOW_VARIANT)
FLOW_LOGS      = $(FLOW_WORK)/logs/sky130hd/clos_im/$(FLOW_VARIANT)
FLOW_PLACED    = $(FLOW_RESULTS)/3_place.def
FLOW_CORES    ?= 8
FLOW_KIT      ?= $(abspath build/kit)
FLOW_NETLIST  ?= $(abspath build/synth/clos_im.v)
FLOW_SDC      ?= $(abspath constraints/flow.sdc)
FLOW_SDC_ALL  ?= $(wildcard $(abspath constraints)/*.sdc)
OPENROAD_BIN  ?= openroad

FLOW_LEFS = $(FLOW_KIT)/platform/sky130hd/lef/sky130_fd_sc_hd.tlef \
            $(FLOW_KIT)/platform/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
            $(FLOW_KIT)/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# The stock rules copy the netlist and constraints afresh on every call, and
# every stage then runs again. Marking the canonical netlist as old turns
# those rules off. The copies below change only with their content, so a
# stage runs again only when what it reads has changed.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  KIT_DIR=$(FLOW_KIT) NUM_CORES=$(FLOW_CORES) $(FLOW_TOOL_VARS) \
  -o $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil

# Copies a file unless the target already holds the same bytes
flow_sync = cmp -s $(1) $(2) || cp $(1) $(2)

.PHONY: flow-inputs flow-floorplan flow-place flow-report flow-picture flow-check flow-check-routed flow-check-cases
.PHONY: flow-check-port-buffer-cases
.PHONY: flow-spares flow-spares-cases flow-spares-clock-cases flow-spares-used-cases flow-gds-compare flow-gds-compare-cases
.PHONY: flow-cts flow-route flow-eco flow-final flow-spef flow-clocks flow-clocks-cases flow-picture-routed views-variant flow-paths

flow-inputs: $(FLOW_KIT)/kit.mk
	@test "$(FLOW_FINAL)" = flow-final || { echo "flow: variant $(FLOW_VARIANT) is made by $(FLOW_FINAL), not by the flow's stages"; exit 1; }
	@test -f $(FLOW_NETLIST) || { echo "flow: no netlist $(FLOW_NETLIST)"; exit 1; }
	@test -f $(FLOW_SDC) || { echo "flow: no constraints $(FLOW_SDC)"; exit 1; }
	@mkdir -p $(FLOW_RESULTS)
	@$(call flow_sync,$(FLOW_NETLIST),$(FLOW_RESULTS)/1_2_yosys.v)
	@$(call flow_sync,$(FLOW_SDC),$(FLOW_RESULTS)/1_2_yosys.sdc)
	@cat $(sort $(FLOW_SDC) $(FLOW_SDC_ALL)) | sha256sum > $(FLOW_RESULTS)/constraints.sha256.new
	@$(call flow_sync,$(FLOW_RESULTS)/constraints.sha256.new,$(FLOW_RESULTS)/constraints.sha256)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage leaves its database, and the last one a DEF beside it.
flow-floorplan: flow-inputs
	$(FLOW_MAKE) floorplan
	@$(call flow_def,2_floorplan)

# Placement runs on through repair and legalization, so that the checks see
# cells on rows and clear of the keep-out and halos.
flow-place: flow-inputs
	$(FLOW_MAKE) place
	@$(call flow_def,3_place)

flow_def = test $(FLOW_RESULTS)/$(1).def -nt $(FLOW_RESULTS)/$(1).odb || \
  DEF_INPUT=$(FLOW_RESULTS)/$(1).odb DEF_OUTPUT=$(FLOW_RESULTS)/$(1).def \
  $(PNR_EXE) -no_init -exit flow/write_def.tcl > $(FLOW_LOGS)/$(1)_def.log

# The tree is built and timing repaired on it, in one stage.
flow-cts: flow-place
	$(FLOW_MAKE) cts

# Global route must end without overflow, since the stage fails otherwise.
flow-route: flow-cts
	$(FLOW_MAKE) route
	@$(call flow_def,5_route)

# The repair on extracted wires runs in the fill stage, the first to read
# the routed database.
flow-eco: flow-route
	$(FLOW_MAKE) $(FLOW_RESULTS)/6_1_fill.odb
	@grep -E "^ECO" $(FLOW_WORK)/logs/sky130hd/clos_im/$(FLOW_VARIANT)/6_1_fill.log

# The stream-out leaves the pin shapes on datatype 16 alone. They are copied
# to drawing once for each new GDS, and a stamp holds the digest of the result.
FLOW_GDS = $(FLOW_RESULTS)/6_final.gds

# The stock finish merges the GDS again on every call, so it runs only when
# the fill stage is newer than the GDS, and checks that read the GDS can run
# beside a sign-off run. Each variant logs into its own folder, since the
# layouts of several releases are finished side by side.
flow-final: flow-eco
	@test $(FLOW_GDS) -nt $(FLOW_RESULTS)/6_1_fill.odb || $(FLOW_MAKE) finish
	@sha256sum $(FLOW_GDS) | cmp -s - $(FLOW_GDS).pins || { \
	  klayout -b -r flow/gds_pins.py -rd gds=$(FLOW_GDS) > $(FLOW_LOGS)/6_gds_pins.log \
	    && sha256sum $(FLOW_GDS) > $(FLOW_GDS).pins; } || { cat $(FLOW_LOGS)/6_gds_pins.log; exit 1; }
	@grep "^gds_pins" $(FLOW_LOGS)/6_gds_pins.log

# Slow-corner setup and the global route estimate of the placed design, in a
# run of their own so that the database holds no routes
flow-report: flow-place
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_place_report \
	  > /dev/null
	@grep -m 3 -E "^(worst|Startpoint|Endpoint)" $(FLOW_REPORTS)/3_place_timing.rpt
	@grep -E "^Total |GRT-9011|GRT-0018|^Net  |^Percentage" \
	  $(FLOW_WORK)/logs/sky130hd/clos_im/$(FLOW_VARIANT)/3_place_report.log

# ----------------------------------------------------------------------------
# Parasitics, clocks and hand-off views
# ----------------------------------------------------------------------------
FLOW_SPEF  = $(foreach corner,slow fast,$(FLOW_RESULTS)/6_final_$(corner).spef)
FLOW_VIEWS = $(abspath build/views/$(FLOW_VARIANT))

# The rules below read a final layout, which a variant may make by a rule of
# its own (an ECO).
FLOW_FINAL ?= flow-final

# Scripts run through the stock run target, which loads the corners. Each use
# below also checks for the files or lines that its script must leave.
flow_run = $(FLOW_MAKE) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null
flow_log = $(FLOW_WORK)/logs/sky130hd/clos_im/$(FLOW_VARIANT)/$(1).log

$(FLOW_SPEF) &: $(FLOW_RESULTS)/6_final.odb flow/extract.tcl
	rm -f $(FLOW_SPEF)
	$(call flow_run,flow/extract.tcl,6_extract,EXTRACT_DB=$(FLOW_RESULTS)/6_final.odb EXTRACT_DIR=$(FLOW_RESULTS))
	@for file in $(FLOW_SPEF); do \
	  test -s $$file || { echo "extract: no $$file"; tail -5 $(call flow_log,6_extract); exit 1; }; \
	done

flow-spef: $(FLOW_FINAL)
	@$(MAKE) --no-print-directory $(FLOW_SPEF)

# Insertion delay and skew of each clock at each corner, from the final layout
flow-clocks: flow-spef
	$(call flow_run,scripts/report_clocks.tcl,6_clocks,CLOCKS_DB=6_final.odb CLOCKS_SDC=6_final.sdc CLOCKS_SPEF_DIR=$(FLOW_RESULTS) CLOCKS_REPORT=clocks.rpt)
	@grep -q "^report_clocks: " $(call flow_log,6_clocks) \
	  || { grep -E "^FAIL|Error" $(call flow_log,6_clocks); exit 1; }
	@cat $(FLOW_REPORTS)/clocks.rpt

# The placed layout has ideal clocks and no parasitics, so the report must
# fail on it. Its table goes to a file of its own.
flow-clocks-cases: flow-place
	@if $(call flow_run,scripts/report_clocks.tcl,3_clocks_case,CLOCKS_DB=3_place.odb CLOCKS_SDC=3_place.sdc CLOCKS_SPEF_DIR=$(FLOW_RESULTS)/none CLOCKS_REPORT=clocks_case.rpt) \
	  && grep -q "^report_clocks: " $(call flow_log,3_clocks_case); then \
	  echo "case placed: the clock report passed a layout without trees"; exit 1; \
	fi
	@grep "^FAIL" $(call flow_log,3_clocks_case) | sed "s/^/case placed: /"

# The abstract, the timing models with the netlist and the hand-off
# constraints come from their own rules (flow/abstract.mk, flow/models.mk),
# each with its checks.
FLOW_VIEW_FILES = clos_im.gds clos_im.lef clos_im.v \
                  $(foreach corner,slow fast,clos_im_$(corner).lib clos_im_$(corner).spef) \
                  $(foreach mode,func shift,$(foreach corner,slow fast,clos_im_$(mode)_$(corner).sdc))

# A release whose checks of the views stand among its own checks builds its
# views with VIEWS_CHECKS empty.
VIEWS_CHECKS ?= views-check-sdc views-check-model

views-variant: flow-spef
	@mkdir -p $(FLOW_VIEWS)
	rm -f $(addprefix $(FLOW_VIEWS)/,$(FLOW_VIEW_FILES))
	$(MAKE) --no-print-directory views-abstract views-models views-sdc $(VIEWS_CHECKS)
	cp $(FLOW_GDS) $(FLOW_VIEWS)/clos_im.gds
	@for file in $(FLOW_VIEW_FILES); do \
	  test -s $(FLOW_VIEWS)/$$file || { echo "views: no $$file"; exit 1; }; \
	done
	@ls -l $(FLOW_VIEWS)

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------
flow-picture: flow-place
	@mkdir -p $(FLOW_REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" \
	  PICTURE_DEF=$(FLOW_PLACED) PICTURE_PNG=$(FLOW_REPORTS)/placed_large.png \
	  $(OPENROAD_BIN) -no_init -exit flow/picture.tcl > $(FLOW_REPORTS)/placed_png.log 2>&1
	convert $(FLOW_REPORTS)/placed_large.png -resize 640x -colors 64 -strip PNG8:doc/placed.png

# The routed picture goes to the documents, small enough to be committed.
FLOW_PICTURE ?= doc/layout.png

flow-picture-routed: $(FLOW_FINAL)
	@mkdir -p $(FLOW_REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" \
	  PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$(FLOW_REPORTS)/routed_large.png \
	  $(OPENROAD_BIN) -no_init -exit flow/picture.tcl > $(FLOW_REPORTS)/routed_png.log 2>&1
	convert $(FLOW_REPORTS)/routed_large.png -resize 900x -colors 64 -strip PNG8:$(FLOW_PICTURE)
	@ls -l $(FLOW_PICTURE)

FLOW_PIN_ORDER = $(abspath flow/pin_order.txt)

FLOW_CHECK_CONFIG ?= $(FLOW_CONFIG)

# SPARES_USED names the list of spare cells that a metal-only change has
# taken (spares_used.txt of its variant). Both the floorplan check and the
# spare check read it, and without it no spare may be in use.
SPARES_USED ?=

# PORT_BUFFERS=1 adds the item port_buffers, for a layout that buffers every
# signal port at its pin.
PORT_BUFFERS ?=

flow_check = CHECK_LEFS="$(FLOW_LEFS)" CHECK_DEF=$(1) CHECK_CONFIG=$(FLOW_CHECK_CONFIG) \
  CHECK_NETLIST=$(FLOW_NETLIST) CHECK_PIN_ORDER=$(FLOW_PIN_ORDER) \
  $(if $(SPARES_USED),CHECK_SPARES_USED=$(abspath $(SPARES_USED))) \
  $(if $(PORT_BUFFERS),CHECK_PORT_BUFFERS=$(PORT_BUFFERS)) $(2) \
  $(PNR_EXE) -no_init -exit scripts/check_floorplan.tcl
flow_check_report = grep -E "^(PASS|FAIL|NOTE|NOT CHECKED|check_floorplan)" $(1)

flow-check: flow-place
	@mkdir -p $(FLOW_REPORTS)
	$(call flow_check,$(FLOW_PLACED)) > $(FLOW_REPORTS)/check_floorplan.txt 2>&1; \
	  status=$$?; $(call flow_check_report,$(FLOW_REPORTS)/check_floorplan.txt); exit $$status

# The final stage deletes the routing obstructions before it writes its DEF,
# so the check is told that it reads the final layout.
flow-check-routed: $(FLOW_FINAL)
	@mkdir -p $(FLOW_REPORTS)
	$(call flow_check,$(FLOW_RESULTS)/6_final.def,CHECK_FINAL=1) > $(FLOW_REPORTS)/check_floorplan_routed.txt 2>&1; \
	  status=$$?; $(call flow_check_report,$(FLOW_REPORTS)/check_floorplan_routed.txt); exit $$status

# Each bad layout must fail the check, on the item that it breaks.
flow-check-cases: flow-place
	@mkdir -p $(FLOW_WORK)/cases
	CASE_LEFS="$(FLOW_LEFS)" CASE_DEF=$(FLOW_PLACED) CASE_DIR=$(FLOW_WORK)/cases \
	  $(PNR_EXE) -no_init -exit tests/cases/bad_floorplan.tcl > $(FLOW_WORK)/cases/cases.log 2>&1
	@for case in macro_r90:sram_orientation pin_swap:pin_order pin_side:pin_sides; do \
	  name=$${case%%:*}; item=$${case##*:}; \
	  if $(call flow_check,$(FLOW_WORK)/cases/$$name.def) > $(FLOW_WORK)/cases/$$name.log 2>&1; then \
	    echo "case $$name: the check passed a bad layout"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item:" $(FLOW_WORK)/cases/$$name.log \
	    || { echo "case $$name: no FAIL on $$item"; exit 1; }; \
	  grep "^FAIL" $(FLOW_WORK)/cases/$$name.log | sed "s/^/case $$name: /"; \
	done

# A placed layout that passes port_buffers must fail it once the buffer of
# an ingress pin is moved 100 um east, twice its reach.
PORT_BUFFER_CASES = $(FLOW_WORK)/cases/$(FLOW_VARIANT)/port_buffers
PORT_BUFFER_PORT  = ing0_data[0]

flow-check-port-buffer-cases: flow-place
	@mkdir -p $(PORT_BUFFER_CASES)
	@$(call flow_check,$(FLOW_PLACED),CHECK_PORT_BUFFERS=1) > $(PORT_BUFFER_CASES)/placed.log 2>&1; \
	  grep "port_buffers:" $(PORT_BUFFER_CASES)/placed.log | sed "s/^/case placed: /"; \
	  grep -q "^PASS port_buffers:" $(PORT_BUFFER_CASES)/placed.log \
	    || { echo "case placed: the layout does not pass port_buffers, so no case is made from it"; exit 1; }
	CASE_LEFS="$(FLOW_LEFS)" CASE_DEF=$(FLOW_PLACED) CASE_DIR=$(PORT_BUFFER_CASES) CASE_PORT='$(PORT_BUFFER_PORT)' \
	  CASE_SHIFT_UM=100 $(PNR_EXE) -no_init -exit tests/cases/moved_port_buffer.tcl > $(PORT_BUFFER_CASES)/case.log 2>&1 \
	  || { tail -3 $(PORT_BUFFER_CASES)/case.log; exit 1; }
	@grep "^port_buffer_moved:" $(PORT_BUFFER_CASES)/case.log
	@if $(call flow_check,$(PORT_BUFFER_CASES)/port_buffer_moved.def,CHECK_PORT_BUFFERS=1) \
	    > $(PORT_BUFFER_CASES)/port_buffer_moved.log 2>&1; then \
	  echo "case port_buffer_moved: the check passed a bad layout"; exit 1; \
	fi
	@grep -q "^FAIL port_buffers:" $(PORT_BUFFER_CASES)/port_buffer_moved.log \
	  || { echo "case port_buffer_moved: no FAIL on port_buffers"; exit 1; }
	@grep "^FAIL" $(PORT_BUFFER_CASES)/port_buffer_moved.log | sed "s/^/case port_buffer_moved: /"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The check reads a placed or final DEF of a layout that carries spare cells
# (POST_GLOBAL_PLACE_TCL = flow/spare_cells.tcl), with its scan chain file.
SPARE_DEF    ?= $(FLOW_PLACED)
SPARE_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
SPARE_CASES   = $(FLOW_WORK)/cases/spares

# SPARE_CLOCKED=1 holds each unused spare flop to a clock from an ungated
# leaf of clk_core and a reset held high, where release 2.0 tied every input.
SPARE_CLOCKED ?=

spare_check = python3 scripts/check_spares.py --def $(1) $(addprefix --lef ,$(FLOW_LEFS)) --chains $(SPARE_CHAINS) \
  $(if $(SPARES_USED),--used $(SPARES_USED)) $(if $(SPARE_CLOCKED),--clocked-flops)

flow-spares: $(SPARE_DEF)
	@mkdir -p $(FLOW_REPORTS)
	$(call spare_check,$(SPARE_DEF)) > $(FLOW_REPORTS)/check_spares.txt; \
	  status=$$?; cat $(FLOW_REPORTS)/check_spares.txt; exit $$status

# Each bad layout must fail the check, on the item that it breaks.
flow-spares-cases: $(SPARE_DEF)
	@mkdir -p $(SPARE_CASES)
	python3 tests/cases/bad_spares.py --def $(SPARE_DEF) --out $(SPARE_CASES)
	@for case in cluster_removed:reach functional_input:tie_inputs; do \
	  name=$${case%%:*}; item=$${case##*:}; \
	  if $(call spare_check,$(SPARE_CASES)/spares_$$name.def) > $(SPARE_CASES)/$$name.log 2>&1; then \
	    echo "case $$name: the check passed a bad layout"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item:" $(SPARE_CASES)/$$name.log \
	    || { echo "case $$name: no FAIL on $$item"; exit 1; }; \
	  grep "^FAIL" $(SPARE_CASES)/$$name.log | sed "s/^/case $$name: /"; \
	done

# A layout whose spare flops pass on their clocks must fail once one flop's
# clock pin is moved to the output of a clock gate or to its tie net.
SPARE_CLOCK_CASES = $(FLOW_WORK)/cases/$(FLOW_VARIANT)/spare_clocks

flow-spares-clock-cases: $(SPARE_DEF)
	@mkdir -p $(SPARE_CLOCK_CASES)
	@$(call spare_check,$(SPARE_DEF)) --clocked-flops > $(SPARE_CLOCK_CASES)/layout.log 2>&1; \
	  grep "spare_clocks:" $(SPARE_CLOCK_CASES)/layout.log | sed "s/^/case layout: /"; \
	  grep -q "^PASS spare_clocks:" $(SPARE_CLOCK_CASES)/layout.log \
	    || { echo "case layout: the layout does not pass spare_clocks, so no case is made from it"; exit 1; }
	python3 tests/cases/bad_spares.py --def $(SPARE_DEF) --out $(SPARE_CLOCK_CASES) --clock-cases
	@for name in gated_clock tied_clock; do \
	  if $(call spare_check,$(SPARE_CLOCK_CASES)/spares_$$name.def) --clocked-flops > $(SPARE_CLOCK_CASES)/$$name.log 2>&1; then \
	    echo "case $$name: the check passed a bad layout"; exit 1; \
	  fi; \
	  grep -q "^FAIL spare_clocks:" $(SPARE_CLOCK_CASES)/$$name.log \
	    || { echo "case $$name: no FAIL on spare_clocks"; exit 1; }; \
	  grep "^FAIL" $(SPARE_CLOCK_CASES)/$$name.log | sed "s/^/case $$name: /"; \
	done

# ----------------------------------------------------------------------------
# Spare cells in use
# ----------------------------------------------------------------------------
# tests/cases/spare_use.py takes spare cells in two ingress ports of a
# layout whose spares are all free (SPARE_USE_DEF, release 2.0's for a
# metal-only change) as the change of release 2.1 does, in the nets alone,
# and writes the matching scan chain file and list of used spares. From
# that good layout it makes bad ones, and two more that must pass, with a
# spare buffer listed for hold between two registers of a chain and one
# listed as a relay of first_q. Each case names the item that must fail in
# the floorplan check and in the spare check, "pass" where the check must
# pass and "-" where it is not run. An unlisted relay stays off every chain,
# which is all that the floorplan check traces, so only the spare check
# runs on it.
SPARE_USE_CASES   = $(FLOW_WORK)/cases/spare_use
SPARE_USE_DEF    ?= $(SPARE_DEF)
SPARE_USE_CHAINS ?= $(SPARE_CHAINS)
SPARE_USE_LIST    = good:pass:pass \
                    unlisted_flag:scan_chains:scan_chains \
                    spare_buffer_on_chain:scan_chains:open_outputs \
                    hold_buffer_on_chain:pass:pass \
                    relay_unlisted:-:open_outputs \
                    relay_listed:pass:pass \
                    listed_tied:pass:tie_inputs \
                    select_off_scan_en:scan_chains:pass \
                    select_inverted:scan_chains:pass \
                    wrong_master:spares_used:spares_used \
                    not_spare:spares_used:spares_used \
                    missing:spares_used:spares_used \
                    all_and_used:-:reach_types \
                    all_used:-:reach

# $(1) check, $(2) log; reads name and item from the loop below
spare_use_verdict = \
  if [ "$$item" = pass ]; then \
    test $$status -eq 0 || { echo "case $$name: the $(1) check failed the layout"; grep "^FAIL" $(2); exit 1; }; \
    grep -E "^(PASS (scan_chains|spares_used|reach_types)|check_[a-z]+: [0-9]+ failed)" $(2) | sed "s/^/case $$name ($(1)): /"; \
  elif [ "$$item" != - ]; then \
    test $$status -ne 0 || { echo "case $$name: the $(1) check passed a bad layout"; exit 1; }; \
    grep -q "^FAIL $$item:" $(2) || { echo "case $$name: no FAIL on $$item in the $(1) check"; exit 1; }; \
    grep "^FAIL" $(2) | sed "s/^/case $$name ($(1)): /"; \
  fi

flow-spares-used-cases: $(SPARE_USE_DEF)
	@mkdir -p $(SPARE_USE_CASES)
	python3 tests/cases/spare_use.py --def $(SPARE_USE_DEF) --chains $(SPARE_USE_CHAINS) --out $(SPARE_USE_CASES)
	@for case in $(SPARE_USE_LIST); do \
	  IFS=: read name floorplan spares <<< "$$case"; folder=$(SPARE_USE_CASES)/$$name; \
	  item=$$floorplan; \
	  if [ "$$item" != - ]; then \
	    $(call flow_check,$$folder/6_final.def,CHECK_FINAL=1 CHECK_SPARES_USED=$$folder/spares_used.txt) \
	      > $$folder/floorplan.log 2>&1; status=$$?; \
	    $(call spare_use_verdict,floorplan,$$folder/floorplan.log); \
	  fi; \
	  item=$$spares; \
	  python3 scripts/check_spares.py --def $$folder/6_final.def $(addprefix --lef ,$(FLOW_LEFS)) \
	    --chains $$folder/scan_chains.txt --used $$folder/spares_used.txt > $$folder/spares.log 2>&1; status=$$?; \
	  $(call spare_use_verdict,spare,$$folder/spares.log); \
	done

# ----------------------------------------------------------------------------
# GDS layers of two layouts
# ----------------------------------------------------------------------------
# A metal-only change must leave the base layers, met5 and via4 as they
# were, and every cell definition. The router reaches a cell's li1 pin
# through an mcon via of its own, so a pin joined or cut adds or drops li1
# and mcon shapes in the top cell's via instances, and those two layers are
# not frozen. The comparison reads the cell definitions, the top cell's
# instances and its own shapes, so it takes both layouts to place the same
# cells at the same places, and it flattens nothing but the cells of
# instances that differ.
GDS_OLD         ?=
GDS_NEW         ?= $(FLOW_GDS)
GDS_FROZEN      ?= base,met5,via4
GDS_LAYER_NAMES ?= $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
GDS_CASES        = $(FLOW_WORK)/cases/gds
KLAYOUT_PYTHON  ?= $(PYTHON_EXE)

gds_compare = $(KLAYOUT_PYTHON) scripts/compare_gds_layers.py --old $(1) --new $(2) \
  --layer-names $(GDS_LAYER_NAMES) --frozen $(GDS_FROZEN)

flow-gds-compare:
	@test -n "$(KLAYOUT_PYTHON)" || { echo "FAIL compare_gds_layers: no Python with the klayout module (KLAYOUT_PYTHON)"; exit 1; }
	@test -n "$(GDS_OLD)" || { echo "FAIL compare_gds_layers: GDS_OLD names no layout"; exit 1; }
	@$(call gds_compare,$(GDS_OLD),$(GDS_NEW))

# The layout against itself must pass with no layer listed. A copy with one
# box on met2 must pass with met2 listed, and copies with one box on met5 in
# the top cell and one on poly or li1 in the inverter's cell must fail.
flow-gds-compare-cases:
	@test -n "$(KLAYOUT_PYTHON)" || { echo "FAIL compare_gds_layers: no Python with the klayout module (KLAYOUT_PYTHON)"; exit 1; }
	@mkdir -p $(GDS_CASES)
	@$(call gds_compare,$(GDS_NEW),$(GDS_NEW)) > $(GDS_CASES)/same.log \
	  && grep -q "^PASS compare_gds_layers: 0 layers differ" $(GDS_CASES)/same.log \
	  || { cat $(GDS_CASES)/same.log; echo "case same: the comparison did not pass a layout against itself"; exit 1; }
	@grep -E "^(PASS|FAIL)" $(GDS_CASES)/same.log | sed "s/^/case same: /"
	@for case in met2_box:69/20:-:pass met5_box:72/20:-:fail poly_in_cell:66/20:sky130_fd_sc_hd__inv_2:fail \
	    li1_in_cell:67/20:sky130_fd_sc_hd__inv_2:fail; do \
	  IFS=: read name layer cell verdict <<< "$$case"; \
	  $(KLAYOUT_PYTHON) tests/cases/edit_gds.py --gds $(GDS_NEW) --out $(GDS_CASES)/$$name.gds --layer $$layer \
	    $$([ $$cell = - ] || echo --cell $$cell) || exit 1; \
	  $(call gds_compare,$(GDS_NEW),$(GDS_CASES)/$$name.gds) > $(GDS_CASES)/$$name.log; status=$$?; \
	  grep -qE "^ +$$layer " $(GDS_CASES)/$$name.log || { echo "case $$name: $$layer is not listed"; exit 1; }; \
	  if [ $$verdict = pass ]; then test $$status -eq 0; else test $$status -ne 0; fi \
	    || { cat $(GDS_CASES)/$$name.log; echo "case $$name: the comparison did not $$verdict"; exit 1; }; \
	  grep -E "^ +$$layer |^(PASS|FAIL)" $(GDS_CASES)/$$name.log | sed "s/^/case $$name: /"; \
	done

# Worst functional paths with input pins, for the split of cells and wires
flow-paths: flow-spef
	cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final_slow.sdc
	sed 's/sky130_fd_sc_hd__ss_100C_1v60/sky130_fd_sc_hd__ff_n40C_1v95/g' $(FLOW_RESULTS)/6_final.sdc > $(FLOW_RESULTS)/6_final_fast.sdc
	for corner in slow fast; do \
	  $(call flow_run,scripts/report_paths.tcl,6_paths_$$corner,CORNERS=$$corner) || exit 1; \
	  grep -q "^report_paths: " $(call flow_log,6_paths_$$corner) || exit 1; \
	done
	python3 scripts/worst_paths.py --flow $(FLOW_REPORTS)

# Worst slack of each endpoint class (scripts/endpoint_classes.py) on one
# stage's database, on placement estimates, global routes or the extracted
# parasitics of the final layout
CLASSES_STAGE      ?= 4_1_cts
CLASSES_PARASITICS ?= placement
CLASSES_OUT         = $(FLOW_REPORTS)/classes_$(CLASSES_STAGE)

.PHONY: flow-classes
flow-classes:
	@mkdir -p $(FLOW_REPORTS)
	$(call flow_run,scripts/report_classes.tcl,classes_$(CLASSES_STAGE),CLASSES_DB=$(CLASSES_STAGE).odb \
	  CLASSES_SDC=$(if $(filter 6_final,$(CLASSES_STAGE)),6_final.sdc,$(patsubst 4_1_cts,4_cts,$(CLASSES_STAGE)).sdc) \
	  CLASSES_SPEF_DIR=$(CLASSES_PARASITICS) CLASSES_OUT=$(CLASSES_OUT))
	@grep -q "^report_classes: " $(call flow_log,classes_$(CLASSES_STAGE)) \
	  || { grep -E "Error|ERROR" $(call flow_log,classes_$(CLASSES_STAGE)) | tail -5; exit 1; }
	python3 scripts/endpoint_classes.py $(CLASSES_OUT)
