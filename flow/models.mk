# ----------------------------------------------------------------------------
# models.mk  Timing models, hand-off constraints and their checks
# ----------------------------------------------------------------------------
# Included by the top Makefile after flow/flow.mk, whose results, views
# folder and run rules it uses.

MODELS_CORNERS := slow fast
MODELS_MODES   := func shift
MODELS_THREADS ?= 4
MODELS_WORK     = $(FLOW_WORK)/models/$(FLOW_VARIANT)
MODELS_NETLIST  = $(FLOW_VIEWS)/clos_im.v
MODELS_LIBERTY  = $(foreach corner,$(MODELS_CORNERS),$(FLOW_VIEWS)/clos_im_$(corner).lib)
MODELS_SPEF     = $(foreach corner,$(MODELS_CORNERS),$(FLOW_VIEWS)/clos_im_$(corner).spef)
MODELS_SDC      = $(foreach mode,$(MODELS_MODES),$(foreach corner,$(MODELS_CORNERS),$(FLOW_VIEWS)/clos_im_$(mode)_$(corner).sdc))
MODELS_SDC_DIR ?= constraints
MODELS_INPUTS   = $(FLOW_RESULTS)/6_final.odb $(wildcard constraints/*.sdc $(MODELS_SDC_DIR)/*.sdc)

models_libs   = $(if $(filter slow,$(1)),$(KIT_LIB_SLOW),$(KIT_LIB_FAST)) $(KIT_SRAM_LIB)
models_mode   = $(word 1,$(subst _, ,$(1)))
models_corner = $(word 2,$(subst _, ,$(1)))
models_sta    = sta -no_init -no_splash -threads $(MODELS_THREADS) -exit

.PHONY: views-models views-sdc views-check-sdc views-check-sdc-cut views-check-model views-check-model-cut

# ----------------------------------------------------------------------------
# Timing models and netlist
# ----------------------------------------------------------------------------
# The slow session also writes the netlist, with the antenna diodes that
# the parasitics name, and the abstract.
models_view = $(call flow_run,flow/views.tcl,views_$(1),CORNERS=$(1) VIEWS_DIR=$(FLOW_VIEWS) NUM_CORES=$(MODELS_THREADS))

models_view_check = for file in $(2); do test -s $$file || { echo "views: no $$file"; \
  grep -E "Error|ERROR" $(call flow_log,views_$(1)) | tail -5; exit 1; }; done

$(FLOW_VIEWS)/clos_im_slow.lib $(MODELS_NETLIST) &: $(FLOW_RESULTS)/6_final_slow.spef flow/views.tcl $(MODELS_INPUTS)
	@mkdir -p $(FLOW_VIEWS)
	rm -f $(FLOW_VIEWS)/clos_im_slow.lib $(MODELS_NETLIST)
	$(call models_view,slow)
	@$(call models_view_check,slow,$(FLOW_VIEWS)/clos_im_slow.lib $(MODELS_NETLIST))

$(FLOW_VIEWS)/clos_im_fast.lib: $(FLOW_RESULTS)/6_final_fast.spef flow/views.tcl $(MODELS_INPUTS)
	@mkdir -p $(FLOW_VIEWS)
	rm -f $@
	$(call models_view,fast)
	@$(call models_view_check,fast,$@)

views-models: $(MODELS_LIBERTY) $(MODELS_NETLIST)
	@grep -h "^ \* clos_im_.*lib  " $(MODELS_LIBERTY)

# ----------------------------------------------------------------------------
# Parasitics and hand-off constraints
# ----------------------------------------------------------------------------
$(FLOW_VIEWS)/clos_im_%.spef: $(FLOW_RESULTS)/6_final_%.spef
	@mkdir -p $(FLOW_VIEWS)
	cp $< $@

# Each mode is flattened at each corner, since the port delays hold the
# clock arrival of that corner.
$(FLOW_VIEWS)/clos_im_%.sdc: $(MODELS_NETLIST) $(MODELS_SPEF) scripts/handoff_sdc.tcl $(MODELS_INPUTS)
	@mkdir -p $(MODELS_WORK)
	rm -f $@
	HANDOFF_MODE=$(call models_mode,$*) HANDOFF_CORNER=$(call models_corner,$*) \
	HANDOFF_LIBS="$(call models_libs,$(call models_corner,$*))" HANDOFF_NETLIST=$(MODELS_NETLIST) \
	HANDOFF_SPEF=$(FLOW_VIEWS)/clos_im_$(call models_corner,$*).spef \
	HANDOFF_LAYOUT=$(FLOW_RESULTS)/6_final.odb HANDOFF_SDC=$@ HANDOFF_CONSTRAINTS=$(abspath $(MODELS_SDC_DIR)) \
	  $(models_sta) scripts/handoff_sdc.tcl > $(MODELS_WORK)/handoff_$*.log 2>&1 \
	  || { tail -5 $(MODELS_WORK)/handoff_$*.log; rm -f $@; exit 1; }
	@grep "^handoff_sdc: wrote" $(MODELS_WORK)/handoff_$*.log

views-sdc: $(MODELS_SDC) $(MODELS_SPEF)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# CHECK_DESIGN=flat times the netlist with its parasitics and model times a
# model in a wrapper. Each leaves the worst slack of each port group in
# CHECK_TABLE and, given CHECK_FLAT, compares it with that table.
models_check = CHECK_DESIGN=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) \
  CHECK_LIBS="$(call models_libs,$(3))" CHECK_NETLIST=$(MODELS_NETLIST) \
  CHECK_SPEF=$(FLOW_VIEWS)/clos_im_$(3).spef CHECK_SDC=$(FLOW_VIEWS)/clos_im_$(2)_$(3).sdc $(4) \
  $(models_sta) scripts/check_model.tcl

MODELS_CASES = $(foreach mode,$(MODELS_MODES),$(foreach corner,$(MODELS_CORNERS),$(mode)_$(corner)))

# Every hand-off constraint file must hold plain constraints only, and read
# without a warning or an error in a fresh session with the netlist, its
# parasitics and the kit's libraries of its corner. The project's own mode
# file must then give the same slacks.
models_standalone = lines=$$(grep -vE '^\s*(\#|$$)' $(1) | grep -nE '^\s*(source|set|if|proc)\b|\$$|/(opt|work|var|home|tmp)/'); \
  if [ -n "$$lines" ]; then echo "$$lines" | sed "s/^/FAIL $(notdir $(1)) does not stand alone: /"; false; fi

models_read_sdc = $(call models_check,flat,$(2),$(3),CHECK_SDC=$(1) CHECK_NETLIST=$(4) CHECK_TABLE=$(5) $(7)) > $(6) 2>&1; \
  status=$$?; if [ $$status -ne 0 ] || grep -Eiq "warning|error" $(6); then \
    echo "FAIL $(notdir $(1)) with $(notdir $(4)):"; grep -Ei "warning|error" $(6) | head -3; false; fi

views-check-sdc: $(addprefix models-flat-,$(MODELS_CASES))

models-flat-%: $(FLOW_VIEWS)/clos_im_%.sdc $(MODELS_NETLIST) $(MODELS_SPEF)
	@mkdir -p $(MODELS_WORK)
	@rm -f $(MODELS_WORK)/flat_$*.txt $(MODELS_WORK)/slews_$*.txt
	@$(call models_standalone,$<)
	@$(call models_read_sdc,$<,$(call models_mode,$*),$(call models_corner,$*),$(MODELS_NETLIST),$(MODELS_WORK)/flat_$*.txt,$(MODELS_WORK)/flat_$*.log,CHECK_SLEWS_OUT=$(MODELS_WORK)/slews_$*.txt $(models_pins))
	@echo "PASS clos_im_$*.sdc stands alone and reads without a warning, with clos_im.v and clos_im_$(call models_corner,$*).spef"
	@$(call models_check,flat,$(call models_mode,$*),$(call models_corner,$*),CHECK_FLAT=$(MODELS_WORK)/flat_$*.txt \
	    CHECK_SDC=$(abspath $(MODELS_SDC_DIR)/$(call models_mode,$*).sdc)) > $(MODELS_WORK)/project_$*.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|check_model: (PASS|FAIL))" $(MODELS_WORK)/project_$*.log | sed "s#^#$(MODELS_SDC_DIR)/$(call models_mode,$*).sdc: #"; \
	  exit $$status

# A file that sources the sign-off helper must fail, and so must the routed
# netlist of the flow, which lacks the antenna diodes that the parasitics name.
views-check-sdc-cut: $(FLOW_VIEWS)/clos_im_func_slow.sdc $(MODELS_SPEF)
	@mkdir -p $(MODELS_WORK)/cut
	@{ cat $<; echo "source /opt/signoff/sdc.tcl"; } > $(MODELS_WORK)/cut/clos_im_sourced.sdc
	@( $(call models_standalone,$(MODELS_WORK)/cut/clos_im_sourced.sdc) ) > $(MODELS_WORK)/cut/sourced.out; status=$$?; \
	  sed "s/^/case sourced helper: /" $(MODELS_WORK)/cut/sourced.out; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL" $(MODELS_WORK)/cut/sourced.out; then \
	    echo "case sourced helper: the check passed a file that sources a machine path"; exit 1; fi
	@( $(call models_read_sdc,$<,func,slow,$(FLOW_RESULTS)/6_final.v,$(MODELS_WORK)/cut/flat.txt,$(MODELS_WORK)/cut/flat.log) ) \
	    > $(MODELS_WORK)/cut/diodes.out; status=$$?; \
	  sed "s/^/case netlist without diodes: /" $(MODELS_WORK)/cut/diodes.out; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL" $(MODELS_WORK)/cut/diodes.out; then \
	    echo "case netlist without diodes: the check passed a netlist that the parasitics do not fit"; exit 1; fi

views-check-model: $(addprefix models-model-,$(MODELS_CASES))

# A model pin is a lumped load, while a driving cell on the flat layout
# drives the RC network of the port's wire. Both sides are therefore timed
# with each input driven by an ideal ramp at the slews that the driving
# cells gave on the flat layout, the condition the model is written at.
# MODELS_DRIVE=cells keeps the hand-off driving cells on both sides instead,
# and compares the model with the flat layout's own table, for a layout
# whose input wires are short enough for the lumped load to stand in.
MODELS_DRIVE ?= ramps
ifeq ($(filter $(MODELS_DRIVE),ramps cells),)
$(error MODELS_DRIVE is $(MODELS_DRIVE), not ramps or cells)
endif
MODELS_FLAT  = $(if $(filter cells,$(MODELS_DRIVE)),flat,ramp)

models_ramps  = CHECK_SLEWS=$(MODELS_WORK)/slews_$(1).txt
models_pins   = $(if $(filter cells,$(MODELS_DRIVE)),CHECK_PINS=1)
models_inputs = $(if $(filter cells,$(MODELS_DRIVE)),CHECK_LOADS=$(MODELS_WORK)/slews_$(1).txt $(models_pins),$(call models_ramps,$(1)))

models-ramp-%: models-flat-%
	@rm -f $(MODELS_WORK)/ramp_$*.txt
	@$(call models_check,flat,$(call models_mode,$*),$(call models_corner,$*),$(call models_ramps,$*) \
	    CHECK_TABLE=$(MODELS_WORK)/ramp_$*.txt) > $(MODELS_WORK)/ramp_$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || grep -Eiq "warning|error" $(MODELS_WORK)/ramp_$*.log; then \
	    echo "FAIL the flat layout with input ramps, $*:"; grep -Ei "warning|error" $(MODELS_WORK)/ramp_$*.log | head -3; exit 1; fi

# Each model must also read without a warning or an error.
models-model-%: models-$(MODELS_FLAT)-% $(MODELS_LIBERTY)
	@$(call models_check,model,$(call models_mode,$*),$(call models_corner,$*),CHECK_MODEL=$(FLOW_VIEWS)/clos_im_$(call models_corner,$*).lib \
	    $(call models_inputs,$*) CHECK_FLAT=$(MODELS_WORK)/$(MODELS_FLAT)_$*.txt CHECK_TABLE=$(MODELS_WORK)/model_$*.txt) \
	    > $(MODELS_WORK)/model_$*.log 2>&1; status=$$?; cat $(MODELS_WORK)/model_$*.log; \
	  if grep -Eiq "warning|error" $(MODELS_WORK)/model_$*.log; then \
	    echo "FAIL clos_im_$(call models_corner,$*).lib does not read clean"; exit 1; fi; \
	  exit $$status

# The fast model timed at the slow corner must fail, and so must the slow
# model with every pin load 10% high, which moves the slacks too little to
# be seen, so it must fail on its loads.
models_cut = $(call models_check,model,func,slow,CHECK_MODEL=$(2) $(call models_inputs,func_slow) \
    CHECK_FLAT=$(MODELS_WORK)/$(MODELS_FLAT)_func_slow.txt CHECK_TABLE=$(MODELS_WORK)/cut/model_$(1).txt) \
    > $(MODELS_WORK)/cut/model_$(1).log 2>&1; status=$$?; \
  grep -E "^(FAIL|check_model)" $(MODELS_WORK)/cut/model_$(1).log | sed "s/^/case $(3): /"; \
  if [ $$status -eq 0 ] || ! grep -Eq "^FAIL $(4)" $(MODELS_WORK)/cut/model_$(1).log; then \
    echo "case $(3): the check passed $(5)"; exit 1; \
  fi

# Pin loads and their ranges, 10% high
models_high_loads = awk '$$1 ~ /^(rise_|fall_)?capacitance$$/ { sub(/;$$/, "", $$3); $$3 = sprintf("%.6f;", $$3 * 1.1) } \
  $$1 ~ /_capacitance_range$$/ { split($$0, part, /[(,)]/); $$0 = sprintf("%s(%.6f, %.6f);", part[1], part[2] * 1.1, part[3] * 1.1) } \
  { print }'

views-check-model-cut: models-$(MODELS_FLAT)-func_slow $(MODELS_LIBERTY)
	@mkdir -p $(MODELS_WORK)/cut
	@$(call models_cut,corner,$(FLOW_VIEWS)/clos_im_fast.lib,fast model at slow,,a model of the wrong corner)
	@$(models_high_loads) $(FLOW_VIEWS)/clos_im_slow.lib > $(MODELS_WORK)/cut/clos_im_loads.lib
	@$(call models_cut,loads,$(MODELS_WORK)/cut/clos_im_loads.lib,pin loads 10% high,.* load:,a model with wrong pin loads)
