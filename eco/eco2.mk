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
