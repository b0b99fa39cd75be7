# ----------------------------------------------------------------------------
# proof.mk  Match proofs and proofs of surviving mutants
# ----------------------------------------------------------------------------

.PHONY: match-proof match-proof-cut match-proof-mutant enqueue-proof enqueue-proof-cut

# ----------------------------------------------------------------------------
# Match arbiter against its rule, in eqcheck
# ----------------------------------------------------------------------------

# eqcheck takes only a gate netlist as the candidate, so each arbiter is
# synthesized and its netlist is proved equal to its own RTL first, then
# compared with the rule. eqcheck and patch refuse paths through a link, so
# the folders are named by their real path.
MATCH_DIR = $(realpath build)/match

# $(call match_netlist,FOLDER,ARBITER_SOURCE)
define match_netlist
@test -n "$(realpath build)" || { echo "match proof: no build folder"; exit 1; }
rm -rf $(1)
mkdir -p $(1)/in
$(SYNTH_EXE) ref --top match_rule --lib $(KIT_LIB_SLOW) --findings $(1)/in/rule.findings \
    -o $(1)/in/rule.v tests/match_rule.sv > $(1)/rule_ref.log 2>&1 || { tail -20 $(1)/rule_ref.log; exit 1; }
$(SYNTH_EXE) ref --top match_arbiter --lib $(KIT_LIB_SLOW) --findings $(1)/in/arbiter.findings \
    -o $(1)/in/arbiter.v $(2) > $(1)/arbiter_ref.log 2>&1 || { tail -20 $(1)/arbiter_ref.log; exit 1; }
$(SYNTH_EXE) --top match_arbiter --lib $(KIT_LIB_SLOW) --same-polarity --registers keep \
    --period 13333 --threads $(SYNTH_THREADS) --stages $(1)/in/stages -o $(1)/in/net.v \
    $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
cp $(KIT_LIB_SLOW) $(1)/in/cells.lib
cp tools/match_rtl.yaml tools/match_rule.yaml $(1)
cd $(1) && $(EQUIV_EXE) --config match_rtl.yaml
grep -q 'Verdict: EQUIVALENT' $(1)/against_rtl.log
endef

# A failing case passes only on exit 1 with a trace, since 2 is no answer
# $(call match_differs,FOLDER)
define match_differs
cd $(1) && $(EQUIV_EXE) --config match_rule.yaml; test $$? -eq 1
grep -q 'Verdict: NOT-EQUIVALENT' $(1)/against_rule.log
test -s $(1)/against_rule.vcd
endef

match-proof: $(KIT_LIB_SLOW)
	$(call match_netlist,$(MATCH_DIR)/arbiter,rtl/match_arbiter.sv)
	cd $(MATCH_DIR)/arbiter && $(EQUIV_EXE) --config match_rule.yaml
	grep -q 'Verdict: EQUIVALENT' $(MATCH_DIR)/arbiter/against_rule.log

match-proof-cut: $(KIT_LIB_SLOW)
	mkdir -p $(MATCH_DIR)/src
	patch -s -o $(MATCH_DIR)/src/reversed.sv rtl/match_arbiter.sv tests/faults/match_preference_reversed.patch
	$(call match_netlist,$(MATCH_DIR)/cut,$(MATCH_DIR)/src/reversed.sv)
	$(call match_differs,$(MATCH_DIR)/cut)

match-proof-mutant: $(KIT_LIB_SLOW)
	mkdir -p $(MATCH_DIR)/src
	patch -s -o $(MATCH_DIR)/src/link1_skipped.sv rtl/match_arbiter.sv tests/faults/match_link1_skipped.patch
	$(call match_netlist,$(MATCH_DIR)/mutant,$(MATCH_DIR)/src/link1_skipped.sv)
	$(call match_differs,$(MATCH_DIR)/mutant)

# ----------------------------------------------------------------------------
# Ingress port against its mutated copy, in Yosys
# ----------------------------------------------------------------------------

# eqcheck found no relation between the two designs' registers within its
# budget, so Yosys stands in. Registers pair by name, except the enqueue queue
# and the nets that carry it, which may differ between cells.
ENQUEUE_DIR      = $(realpath build)/enqueue
ENQUEUE_UNPAIRED = enqueue_queue u_ingress.enqueue_queue u_queues.enqueue_queue u_queues.enqueue_tail
ENQUEUE_READ     = read_slang rtl/clos_im_pkg.sv $(1) rtl/queue_manager.sv tests/ingress_queues.sv \
                   --top ingress_queues; proc; flatten; chformal -remove; async2sync; opt_clean; \
                   rename ingress_queues $(2); design -stash $(2)
ENQUEUE_PROOF    = $(call ENQUEUE_READ,rtl/ingress_port.sv,gold); $(call ENQUEUE_READ,$(1),gate); \
                   design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
                   equiv_make -blacklist $(ENQUEUE_DIR)/unpaired.txt gold gate equiv; hierarchy -top equiv; \
                   equiv_simple -seq 6; equiv_induct -seq 6; equiv_status -assert

# $(call enqueue_copy,NAME,PATCH)
define enqueue_copy
@test -n "$(realpath build)" || { echo "enqueue proof: no build folder"; exit 1; }
rm -rf $(ENQUEUE_DIR)/$(1)
mkdir -p $(ENQUEUE_DIR)/$(1)
printf '%s\n' $(ENQUEUE_UNPAIRED) > $(ENQUEUE_DIR)/unpaired.txt
patch -s -o $(ENQUEUE_DIR)/$(1)/ingress_port.sv rtl/ingress_port.sv $(2)
endef

enqueue-proof:
	$(call enqueue_copy,mutant,tests/faults/enqueue_load_inverted.patch)
	yosys -q -l $(ENQUEUE_DIR)/mutant/proof.log -p '$(call ENQUEUE_PROOF,$(ENQUEUE_DIR)/mutant/ingress_port.sv)'
	grep 'Equivalence successfully proven' $(ENQUEUE_DIR)/mutant/proof.log

# The queue loaded one cycle late must fail
enqueue-proof-cut:
	$(call enqueue_copy,cut,tests/faults/enqueue_load_late.patch)
	! yosys -q -l $(ENQUEUE_DIR)/cut/proof.log -p '$(call ENQUEUE_PROOF,$(ENQUEUE_DIR)/cut/ingress_port.sv)'
	grep -m1 'ERROR: Found [0-9]* unproven' $(ENQUEUE_DIR)/cut/proof.log
