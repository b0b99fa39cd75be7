# ----------------------------------------------------------------------------
# sim.mk  Simulator runs of the project's own checks
# ----------------------------------------------------------------------------

SIM_DIR        ?= build/sim
SIM_BENCH      ?= tb
SIM_PLUSARGS   ?=
KIT_CELL_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: reset-check reg-reset-cut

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

# ----------------------------------------------------------------------------
# Register-reset run on RTL whose register reset clears a label entry
# ----------------------------------------------------------------------------

RESET_CUT_DIR   := $(SIM_DIR)/reg_reset_cut
RESET_CUT_PATCH := tests/faults/label_cleared_by_reg_reset.patch

# Passes only if the run fails on its closing line and the readback after a
# register reset reports the cleared entry.
reg-reset-cut:
	@rm -rf $(RESET_CUT_DIR) && mkdir -p $(RESET_CUT_DIR)
	cp -r rtl $(RESET_CUT_DIR)/rtl
	patch -s -p1 -d $(RESET_CUT_DIR) < $(RESET_CUT_PATCH)
	@{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; \
	   echo "-v $(KIT_CELL_MODEL)/primitives.v"; echo "-v $(KIT_CELL_MODEL)/sky130_fd_sc_hd.v"; \
	   echo "$(CURDIR)/tb/sram_fault_pkg.sv"; echo "$(CURDIR)/tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"; \
	   for file in $(RTL_FILES); do echo "$$file"; done; \
	   echo "$(CURDIR)/tb/clos_im_model_pkg.sv"; echo "$(CURDIR)/tb/clos_im_tb.sv"; } > $(RESET_CUT_DIR)/bench.f
	cd $(RESET_CUT_DIR) && $(SIM_EXE) sim -f bench.f --top clos_im_tb --seed 1 --threads 4 +test=reg_reset \
	    > reg_reset.log 2>&1; status=$$?; grep -m 2 '^ERROR' reg_reset.log; grep '^BENCH' reg_reset.log; \
	    test $$status -ne 0 && grep -q '^BENCH FAIL reg_reset' reg_reset.log \
	    && grep -q 'after a register reset .* registers read back differ from the model' reg_reset.log

# ----------------------------------------------------------------------------
# Reset runs with a readback of every register after every reset
# ----------------------------------------------------------------------------

# File list of the bench with the kit's cell models: $(1) list, $(2) RTL
# files, $(3) bench folder. The SRAM model comes from SIM_MODELS.
SIM_MODELS ?= tb

bench_list = { echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; \
  echo "-v $(KIT_CELL_MODEL)/primitives.v"; echo "-v $(KIT_CELL_MODEL)/sky130_fd_sc_hd.v"; \
  echo "$(CURDIR)/$(SIM_MODELS)/sram_fault_pkg.sv"; echo "$(CURDIR)/$(SIM_MODELS)/sky130_sram_1kbyte_1rw1r_32x256_8.sv"; \
  for file in $(2); do echo "$(CURDIR)/$$file"; done; \
  echo "$(CURDIR)/$(3)/clos_im_model_pkg.sv"; echo "$(CURDIR)/$(3)/clos_im_tb.sv"; } > $(1)

# The sign-off bench reads back part of the registers after each reset of
# the sweeps, to keep its run time. These runs read back all of them after
# every reset, side by side.
READBACK_DIR := $(SIM_DIR)/full_readback

.PHONY: reset-readback
reset-readback:
	@rm -rf $(READBACK_DIR) && mkdir -p $(READBACK_DIR)
	@$(call bench_list,$(READBACK_DIR)/bench.f,$(RTL_FILES),$(SIM_BENCH))
	cd $(READBACK_DIR) && for test in core_reset reg_reset; do \
	    $(SIM_EXE) sim -f bench.f --top clos_im_tb --seed 1 +test=$$test +full_readback $(SIM_PLUSARGS) > $$test.log 2>&1 & \
	  done; wait
	@status=0; for test in core_reset reg_reset; do \
	  grep -m 3 '^ERROR' $(READBACK_DIR)/$$test.log; grep '^BENCH' $(READBACK_DIR)/$$test.log \
	    || echo "reset-readback: $$test ended without its closing line"; \
	  grep -q "^BENCH PASS" $(READBACK_DIR)/$$test.log || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Bench runs of one copy, side by side
# ----------------------------------------------------------------------------
# RUNS_TESTS names each run as sign-off does (test=random,seed=1). Each run
# leaves its log, its exit status, and its bench lines without the
# simulator's own messages, which name the copy's paths.
RUNS_DIR      ?= $(SIM_DIR)/runs
RUNS_RTL      ?= $(RTL_FILES)
RUNS_BENCH    ?= $(SIM_BENCH)
RUNS_TESTS    ?= test=workload
RUNS_PLUSARGS ?=
RUNS_JOBS     ?= 4
SIM_MESSAGES  := ^(poppy: |FATAL: |[[:space:]]+Time: |[^[:space:]]+:[0-9]+: (warning|error): )

.PHONY: bench-runs
bench-runs:
	@rm -rf $(RUNS_DIR) && mkdir -p $(RUNS_DIR)
	@$(call bench_list,$(RUNS_DIR)/bench.f,$(RUNS_RTL),$(RUNS_BENCH))
	@cd $(RUNS_DIR) && printf '%s\n' $(RUNS_TESTS) | xargs -P $(RUNS_JOBS) -I{} sh -c \
	  '$(SIM_EXE) sim -f bench.f --top clos_im_tb --seed 1 $$(echo "+$$1" | sed "s/,/ +/g") $(RUNS_PLUSARGS) > "$$1.log" 2>&1; \
	   echo $$? > "$$1.status"; grep -Ev "$(SIM_MESSAGES)" "$$1.log" > "$$1.bench" || true' run {}
	@for run in $(RUNS_TESTS); do \
	  printf '%-28s exit %s  %s\n' $$run "$$(cat $(RUNS_DIR)/$$run.status)" "$$(grep -E '^BENCH' $(RUNS_DIR)/$$run.log | tail -1)"; \
	done
