# ----------------------------------------------------------------------------
# scan.mk  Scan shift simulation in Poppy
# ----------------------------------------------------------------------------

SCAN_RESULTS ?= build/flow/results/sky130hd/clos_im/base
SCAN_NETLIST ?= $(SCAN_RESULTS)/6_final.v
SCAN_CHAINS  ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_SIM_DIR ?= build/scan/sim
SCAN_SEED    ?= 1
SCAN_THREADS ?= 4

SCAN_POPPY = poppy sim -f scan_shift.f --top scan_shift_tb -nospecify --seed $(SCAN_SEED) \
             --threads $(SCAN_THREADS)

.PHONY: scan-sim scan-sim-cut

# ----------------------------------------------------------------------------
# Every chain of the final netlist
# ----------------------------------------------------------------------------

# Passes only on the simulator's exit status together with the bench's own
# closing line, so that a run cut short is never taken for a pass.
scan-sim:
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --out $(SCAN_SIM_DIR)
	cd $(SCAN_SIM_DIR) && $(SCAN_POPPY) >scan_shift.log 2>&1; status=$$?; \
	    grep -E '^(ERROR|shifted|read|ing_ready|scan shift)' scan_shift.log; \
	    test $$status -eq 0 && grep -q '^scan shift simulation passed' scan_shift.log

# ----------------------------------------------------------------------------
# A netlist with one chain cut must fail
# ----------------------------------------------------------------------------

scan-sim-cut:
	python3 tests/cases/scan_cut_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --out $(SCAN_SIM_DIR)/cut/cut_netlist.v
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_SIM_DIR)/cut/cut_netlist.v \
	    --chains $(SCAN_CHAINS) --out $(SCAN_SIM_DIR)/cut
	cd $(SCAN_SIM_DIR)/cut && $(SCAN_POPPY) >scan_shift.log 2>&1; status=$$?; \
	    grep -E '^(ERROR|shifted)' scan_shift.log | head -5; \
	    test $$status -ne 0 && grep -q '^ERROR scan_out\[' scan_shift.log \
	    && ! grep -q '^scan shift simulation passed' scan_shift.log
