# ----------------------------------------------------------------------------
# tools.mk  Tool commands, kit set-up, synthesis and equivalence
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH_EXE := gatesyn
PNR_EXE   := $(shell command -v laypnr)
SIM_EXE   := poppy
EQUIV_EXE := eqcheck

# The layout flow runs the router in place of openroad. The 90 MHz grade's
# tree aims at a looser slew than the tree builder's default of 0.6, so that
# it arrives early enough for the delay at its root (tools/README.rst); the
# setting reaches the flow as CTS_TOOL_ARGS, which the 75 MHz settings do not
# read.
FLOW_TOOL_VARS := OPENROAD_EXE=$(PNR_EXE) CTS_TOOL_ARGS="-load_ratio 0.7"

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

build/kit/kit.mk: kit/setup_kit.py
	python3 kit/setup_kit.py --out build/kit
	touch $@

include build/kit/kit.mk

.PHONY: kit kit-check
kit:
	python3 kit/setup_kit.py --out build/kit

kit-check:
	python3 kit/setup_kit.py --check build/kit

# ----------------------------------------------------------------------------
# Design sources
# ----------------------------------------------------------------------------

DESIGN_TOP   ?= clos_im
DESIGN_JSON  ?= design.json
design_field  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1) 2>/dev/null)

ifeq ($(origin RTL_FILES),undefined)
RTL_FILES    := $(call design_field,files)
endif
ifeq ($(origin RTL_INCLUDES),undefined)
RTL_INCLUDES := $(call design_field,inc)
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC     ?= constraints/flow.sdc
SYNTH_THREADS ?= 4
SYNTH_EFFORT  ?= medium

.PHONY: synth
synth: $(SYNTH_NETLIST)

# The netlist follows the content of its inputs, not their dates: the stamp
# is rewritten only when the digest of the inputs and settings changes.
SYNTH_INPUTS := $(RTL_FILES) $(wildcard constraints/*.sdc) $(SYNTH_EXTRA_INPUTS) tools/synth.tcl \
                $(KIT_LIB_SLOW) $(KIT_SRAM_LIB) $(KIT_TECH_LEF)
SYNTH_STAMP  := $(SYNTH_DIR)/inputs.sha256

.PHONY: synth-stamp
$(SYNTH_STAMP): synth-stamp
	@mkdir -p $(SYNTH_DIR)
	@{ sha256sum $(SYNTH_INPUTS); echo "$(SYNTH_EFFORT) $(SYNTH_THREADS) $(SYNTH_SDC) $(KIT_DONT_USE_CELLS)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files (RTL_FILES, or files in $(DESIGN_JSON))"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	@echo "$(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log"
	@SYNTH_OUT=$(SYNTH_DIR) \
	DESIGN_DIR=$(CURDIR)/constraints \
	SYNTH_TOP=$(DESIGN_TOP) \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIB_SLOW=$(KIT_LIB_SLOW) \
	SYNTH_LIB_SRAM=$(KIT_SRAM_LIB) \
	SYNTH_TECH_LEF=$(KIT_TECH_LEF) \
	SYNTH_PLATFORM_DIR=$(KIT_PLATFORM_DIR) \
	SYNTH_DONT_USE="$(KIT_DONT_USE_CELLS)" \
	RTL_FILES="$(RTL_FILES)" \
	RTL_INCLUDES="$(RTL_INCLUDES)" \
	$(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real build folder, with its inputs one folder below.
NETLIST   ?= $(SYNTH_NETLIST)
EQUIV_DIR := $(realpath build)/$(patsubst build/%,%,$(SYNTH_DIR))/eqcheck

.PHONY: equivalence
equivalence: $(NETLIST) $(KIT_LIB_SLOW) $(KIT_SRAM_LIB)
	@test -n "$(RTL_FILES)" || { echo "equivalence: no RTL files (RTL_FILES, or files in $(DESIGN_JSON))"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) --lib $(KIT_LIB_SLOW) --lib $(KIT_SRAM_LIB) \
	    $(addprefix -I ,$(RTL_INCLUDES)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	python3 tools/remove_ports.py --top $(DESIGN_TOP) --port scan_out $(NETLIST) $(EQUIV_DIR)/in/net.v
	cp $(KIT_LIB_SLOW) $(EQUIV_DIR)/in/cells.lib
	cp $(KIT_SRAM_LIB) $(EQUIV_DIR)/in/sram.lib
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp tools/eqcheck.yaml $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml

# A proof that must fail: $(1) is the proof's folder and $(2) the exit
# status of make equivalence. Prints the checker's last verdict and succeeds
# only when the checker exited non-zero with a verdict other than
# equivalence, so a crash or a missing log is no failure of the proof.
equivalence_refuted = grep -h "Verdict" $(1)/eqcheck.log | tail -1; \
  test $(2) -ne 0 && grep -q "Verdict: " $(1)/eqcheck.log && ! grep -q "Verdict: EQUIVALENT" $(1)/eqcheck.log
