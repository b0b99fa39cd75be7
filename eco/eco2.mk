# ----------------------------------------------------------------------------
# eco2.mk  Release 2.1: framing flag, metal-only on release 2.0
# ----------------------------------------------------------------------------

ECO2_NAME    := 90mhz_eco2
ECO2_SRC     := build/eco2/src
ECO2_SYNTH   := build/eco2/synth
ECO2_PATCHES := $(GRADE_PATCHES) eco/eco2_rtl.patch $(wildcard eco/eco2_bench.patch)
ECO2_DESIGN  := eco/eco2_design.json
ECO2_CONFIG  := signoff/clos_im_90mhz_eco2.toml

# ----------------------------------------------------------------------------
# Patched copy and its synthesis
# ----------------------------------------------------------------------------
# The copy carries the grade's patches and then the framing flag. Its
# synthesis is the reference of the equivalence proofs, since the layout
# comes from the spare cells of release 2.0, not from this netlist.

.PHONY: eco2-sources eco2-synth
eco2-sources: $(ECO2_SRC)/patched.sha256

$(ECO2_SRC)/patched.sha256: $(wildcard rtl/*.sv tb/*.sv) $(ECO2_PATCHES)
	$(call patched_copy,$(ECO2_SRC),$(ECO2_PATCHES))

eco2-synth: eco2-sources
	$(MAKE) --no-print-directory synth $(GRADE_VARS) DESIGN_JSON=$(ECO2_DESIGN) SYNTH_DIR=$(ECO2_SYNTH)

# ----------------------------------------------------------------------------
# Flag cases against release 2.0
# ----------------------------------------------------------------------------
# test=framing_flags of the bench of release 2.1 must pass on its own RTL and
# fail on that of release 2.0 in the 15 cases that the two rules tell apart.
# The two cuts at word 1 with no stray ahead of them count the same under
# both rules.
ECO2_RUNS_DIR  := build/eco2/runs
ECO2_FLAG_RUN  := test=framing_flags
ECO2_OLD_FAILS := 15

eco2_flag_run = $(MAKE) --no-print-directory bench-runs DESIGN_JSON=$(1) RUNS_DIR=$(ECO2_RUNS_DIR)/$(2) \
  RUNS_BENCH=$(ECO2_SRC)/tb RUNS_TESTS=$(ECO2_FLAG_RUN) RUNS_PLUSARGS="+period_ns=11.111 +exact_period"

.PHONY: eco2-flag-cases
eco2-flag-cases: eco2-sources grade-sources
	@$(call eco2_flag_run,$(ECO2_DESIGN),release_2.1)
	@$(call eco2_flag_run,$(GRADE_DESIGN),release_2.0)
	@new=$(ECO2_RUNS_DIR)/release_2.1/$(ECO2_FLAG_RUN); old=$(ECO2_RUNS_DIR)/release_2.0/$(ECO2_FLAG_RUN); \
	  grep "^failed case" $$old.log | sed "s/^/release 2.0: /"; \
	  fails=$$(grep -c "^failed case" $$old.log); \
	  if ! { test "$$(cat $$new.status)" -eq 0 && grep -q "^BENCH PASS" $$new.log; }; then \
	    echo "eco2-flag-cases: FAIL, release 2.1 failed its own flag cases"; exit 1; \
	  fi; \
	  if ! { test "$$(cat $$old.status)" -ne 0 && test $$fails -eq $(ECO2_OLD_FAILS); }; then \
	    echo "eco2-flag-cases: FAIL, release 2.0 failed $$fails cases, $(ECO2_OLD_FAILS) expected"; exit 1; \
	  fi; \
	  echo "eco2-flag-cases: PASS, release 2.1 passes and release 2.0 fails $$fails cases"
