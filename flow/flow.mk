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

.PHONY: flow-inputs flow-floorplan flow-place flow-report flow-picture flow-check flow-check-cases

flow-inputs: $(FLOW_KIT)/kit.mk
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
  $(PNR_EXE) -no_init -exit flow/write_def.tcl > $(FLOW_WORK)/logs/$(1)_def.log

# Slow-corner setup and the global route estimate of the placed design, in a
# run of their own so that the database holds no routes
flow-report: flow-place
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_place_report \
	  > /dev/null
	@grep -m 3 -E "^(worst|Startpoint|Endpoint)" $(FLOW_REPORTS)/3_place_timing.rpt
	@grep -E "^Total |GRT-9011|GRT-0018|^Net  |^Percentage" \
	  $(FLOW_WORK)/logs/sky130hd/clos_im/$(FLOW_VARIANT)/3_place_report.log

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------
flow-picture: flow-place
	@mkdir -p $(FLOW_REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" \
	  PICTURE_DEF=$(FLOW_PLACED) PICTURE_PNG=$(FLOW_REPORTS)/placed_large.png \
	  $(OPENROAD_BIN) -no_init -exit flow/picture.tcl > $(FLOW_REPORTS)/placed_png.log 2>&1
	convert $(FLOW_REPORTS)/placed_large.png -resize 640x -colors 64 PNG8:$(FLOW_REPORTS)/placed.png

flow_check = CHECK_LEFS="$(FLOW_LEFS)" CHECK_DEF=$(1) CHECK_CONFIG=$(FLOW_CONFIG) \
  CHECK_NETLIST=$(FLOW_NETLIST) $(OPENROAD_BIN) -no_init -exit scripts/check_floorplan.tcl

flow-check: flow-place
	@mkdir -p $(FLOW_REPORTS)
	$(call flow_check,$(FLOW_PLACED)) > $(FLOW_REPORTS)/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|NOTE|NOT CHECKED|check_floorplan)" $(FLOW_REPORTS)/check_floorplan.txt; exit $$status

# Each bad layout must fail the check, on the item that it breaks.
flow-check-cases: flow-place
	@mkdir -p $(FLOW_WORK)/cases
	CASE_LEFS="$(FLOW_LEFS)" CASE_DEF=$(FLOW_PLACED) CASE_DIR=$(FLOW_WORK)/cases \
	  $(OPENROAD_BIN) -no_init -exit tests/cases/bad_floorplan.tcl > $(FLOW_WORK)/cases/cases.log 2>&1
	@for case in macro_r90:sram_orientation pin_side:pin_sides; do \
	  name=$${case%%:*}; item=$${case##*:}; \
	  if $(call flow_check,$(FLOW_WORK)/cases/$$name.def) > $(FLOW_WORK)/cases/$$name.log 2>&1; then \
	    echo "case $$name: the check passed a bad layout"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item:" $(FLOW_WORK)/cases/$$name.log \
	    || { echo "case $$name: no FAIL on $$item"; exit 1; }; \
	  grep "^FAIL" $(FLOW_WORK)/cases/$$name.log | sed "s/^/case $$name: /"; \
	done
