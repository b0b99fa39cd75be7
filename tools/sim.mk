# ----------------------------------------------------------------------------
# sim.mk  Simulator runs of the project's own checks
# ----------------------------------------------------------------------------

SIM_DIR        := build/sim
KIT_CELL_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: reset-check

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# Passes on the simulator's exit status together with the bench's own
# closing line, so that a run cut short is never taken for a pass.
reset-check:
	@mkdir -p $(SIM_DIR)
	@{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; \
	   echo "-v $(KIT_CELL_MODEL)/primitives.v"; echo "-v $(KIT_CELL_MODEL)/sky130_fd_sc_hd.v"; \
	   echo "$(SRAM_MODEL)"; \
	   for file in $(RTL_FILES); do echo "$(CURDIR)/$$file"; done; \
	   echo "$(CURDIR)/tests/reset_check_tb.sv"; } > $(SIM_DIR)/reset_check.f
	cd $(SIM_DIR) && $(SIM_EXE) sim -f reset_check.f --top reset_check_tb --seed 1 > reset_check.log 2>&1; \
	    status=$$?; grep -E '^(unknown|reset check)' reset_check.log; \
	    test $$status -eq 0 && grep -q '^reset check passed' reset_check.log
