# ----------------------------------------------------------------------------
# Makefile  Build, checks and hand-off views of clos_im
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/clos_im.toml

include tools/tools.mk
include flow/flow.mk
include flow/abstract.mk
include flow/models.mk
include tools/scan.mk
include tools/sim.mk

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

.PHONY: help check place route signoff model own-checks

help:
	@echo "make check     CI: lock, design, bench, mutants, flow to placement, equivalence, early sign-off, match proof"
	@echo "make place     kit, synthesis and the flow through global placement"
	@echo "make signoff   everything to GDS, the whole sign-off run and the project's own checks"
	@echo "make model     protocol models (outside CI)"

place: kit synth flow-place

route: place flow-final

model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: signoff-ci signoff-early
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci

signoff-early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED) --out build/signoff/early

check: signoff-ci place flow-check equivalence-placed signoff-early reset-check reset-readback match-proof

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist, with scan
# ----------------------------------------------------------------------------

.PHONY: equivalence-placed
equivalence-placed: flow-place
	$(MAKE) equivalence NETLIST=$(FLOW_RESULTS)/3_place.v

# ----------------------------------------------------------------------------
# Match arbiter against its rule stated link by link
# ----------------------------------------------------------------------------

MATCH_DIR   := build/match
MATCH_PROOF  = read_slang $(1) tests/match_rule.sv --top match_arbiter --top match_rule; \
               proc; async2sync; opt_clean; \
               equiv_make match_rule match_arbiter equiv; hierarchy -top equiv; \
               equiv_simple -seq 1; equiv_induct -seq 1; equiv_status -assert

.PHONY: match-proof match-proof-cut
match-proof:
	@mkdir -p $(MATCH_DIR)
	yosys -q -l $(MATCH_DIR)/proof.log -p '$(call MATCH_PROOF,rtl/match_arbiter.sv)'
	grep 'Equivalence successfully proven' $(MATCH_DIR)/proof.log

# The arbiter with its preference reversed must fail the proof
match-proof-cut:
	@mkdir -p $(MATCH_DIR)/cut
	patch -s -o $$(realpath $(MATCH_DIR)/cut)/match_arbiter.sv rtl/match_arbiter.sv tests/faults/match_preference_reversed.patch
	! yosys -q -l $(MATCH_DIR)/cut/proof.log -p '$(call MATCH_PROOF,$(MATCH_DIR)/cut/match_arbiter.sv)'
	grep 'unproven .equiv cells' $(MATCH_DIR)/cut/proof.log

# ----------------------------------------------------------------------------
# Full rebuild and sign-off
# ----------------------------------------------------------------------------

# The project's own checks of what sign-off does not measure
own-checks: kit-check match-proof match-proof-cut reset-check reg-reset-cut reset-readback flow-check flow-check-cases \
            flow-clocks flow-clocks-cases scan-sim scan-sim-cut views-abstract-cases flow-check-routed \
            views-check-sdc-cut views-check-model-cut

signoff: route flow-clocks views flow-picture-routed
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/clos_im; status=$$?; \
	  $(MAKE) own-checks || status=1; exit $$status
