# ----------------------------------------------------------------------------
# abstract.mk  Abstract LEF of the final layout and its checks
# ----------------------------------------------------------------------------
# Included by the top Makefile after flow/flow.mk.

ABSTRACT_WORK     = $(FLOW_WORK)/abstract/$(FLOW_VARIANT)
ABSTRACT_DB       = $(FLOW_RESULTS)/6_final.odb
ABSTRACT_DEF      = $(FLOW_RESULTS)/6_final.def
ABSTRACT_LEF      = $(FLOW_VIEWS)/clos_im.lef
ABSTRACT_TECH_LEF = $(FLOW_KIT)/platform/sky130hd/lef/sky130_fd_sc_hd.tlef

# 1 adds the L outline on an OVERLAP layer, for a technology LEF that has one
ABSTRACT_OVERLAP ?= 0

.PHONY: views-abstract views-abstract-cases abstract-reference views-compare-abstract views-compare-abstract-cases

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
abstract_write = ABSTRACT_DB=$(ABSTRACT_DB) ABSTRACT_RAW=$(ABSTRACT_WORK)/clos_im_tool.lef \
  ABSTRACT_LEF=$(1) ABSTRACT_REPORT=$(ABSTRACT_WORK)/antenna.rpt ABSTRACT_OVERLAP=$(2) \
  $(PNR_EXE) -no_init -exit flow/abstract.tcl > $(3) 2>&1 || { tail -5 $(3); exit 1; }

# Both readers must take the LEF without an error or a warning.
abstract_read = \
  export READ_TECH_LEF=$(ABSTRACT_TECH_LEF) READ_LEF=$(1) READ_MACRO=clos_im; \
  READ_WITH=openroad $(OPENROAD_BIN) -python -no_init -exit flow/abstract_read.py > $(2)_openroad.log 2>&1; \
  status=$$?; \
  READ_WITH=klayout klayout -b -r flow/abstract_read.py > $(2)_klayout.log 2>&1 || status=1; \
  grep -hiE "warning|error|^abstract_read" $(2)_openroad.log $(2)_klayout.log; \
  test $$status -eq 0 && ! grep -qiE "warning|error" $(2)_openroad.log $(2)_klayout.log

views-abstract: $(FLOW_FINAL)
	@mkdir -p $(ABSTRACT_WORK) $(FLOW_VIEWS)
	rm -f $(ABSTRACT_LEF)
	@$(call abstract_write,$(ABSTRACT_LEF),$(ABSTRACT_OVERLAP),$(ABSTRACT_WORK)/abstract.log)
	@grep "^abstract:" $(ABSTRACT_WORK)/abstract.log
	python3 scripts/check_abstract.py $(ABSTRACT_LEF) --def $(ABSTRACT_DEF)
	@$(call abstract_read,$(ABSTRACT_LEF),$(ABSTRACT_WORK)/read)

# ----------------------------------------------------------------------------
# Bad abstracts
# ----------------------------------------------------------------------------
# Each copy must fail the check on the item that it breaks. The copy with the
# outline on an OVERLAP layer passes the check but must fail the read-back,
# since the kit's technology LEF has no such layer.
views-abstract-cases: views-abstract
	@mkdir -p $(ABSTRACT_WORK)/cases
	python3 tests/cases/bad_abstract.py $(ABSTRACT_LEF) --out $(ABSTRACT_WORK)/cases
	@for case in keepout_obstruction:shapes pin_in_keepout:shapes antenna_missing:antenna; do \
	  name=$${case%%:*}; item=$${case##*:}; \
	  if python3 scripts/check_abstract.py $(ABSTRACT_WORK)/cases/$$name.lef --def $(ABSTRACT_DEF) \
	      > $(ABSTRACT_WORK)/cases/$$name.log 2>&1; then \
	    echo "case $$name: the check passed a bad abstract"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item:" $(ABSTRACT_WORK)/cases/$$name.log \
	    || { echo "case $$name: no FAIL on $$item"; exit 1; }; \
	  grep "^FAIL" $(ABSTRACT_WORK)/cases/$$name.log | sed "s/^/case $$name: /"; \
	done
	@$(call abstract_write,$(ABSTRACT_WORK)/cases/overlap.lef,1,$(ABSTRACT_WORK)/cases/overlap_write.log)
	@python3 scripts/check_abstract.py $(ABSTRACT_WORK)/cases/overlap.lef --def $(ABSTRACT_DEF) \
	  > $(ABSTRACT_WORK)/cases/overlap.log 2>&1 || { cat $(ABSTRACT_WORK)/cases/overlap.log; exit 1; }
	@grep "^PASS shapes" $(ABSTRACT_WORK)/cases/overlap.log | sed "s/^/case overlap: /"
	@if ($(call abstract_read,$(ABSTRACT_WORK)/cases/overlap.lef,$(ABSTRACT_WORK)/cases/overlap_read)) \
	    > $(ABSTRACT_WORK)/cases/overlap_read.log; then \
	  echo "case overlap: the read-back passed an abstract with an OVERLAP layer"; exit 1; \
	fi
	@grep -iE "warning|error|outside" $(ABSTRACT_WORK)/cases/overlap_read.log | sed "s/^/case overlap: /"

# ----------------------------------------------------------------------------
# Comparison with the abstract that the layout replaces
# ----------------------------------------------------------------------------
# ABSTRACT_REFERENCE names the abstract of the release that the chip swaps
# out. It has no default, and both rules fail without it.
ABSTRACT_REFERENCE ?=
ABSTRACT_COMPARE    = $(ABSTRACT_WORK)/compare

abstract-reference:
	@test -n "$(ABSTRACT_REFERENCE)" || { echo "compare: ABSTRACT_REFERENCE is not set"; exit 1; }
	@test -s "$(ABSTRACT_REFERENCE)" || { echo "compare: no reference abstract $(ABSTRACT_REFERENCE)"; exit 1; }

views-compare-abstract: abstract-reference views-abstract
	python3 scripts/compare_abstract.py $(ABSTRACT_LEF) --against $(ABSTRACT_REFERENCE)

# The bad copies are made from the reference itself, which must first pass
# against itself, so that each copy differs from it only where it was moved.
views-compare-abstract-cases: abstract-reference
	@mkdir -p $(ABSTRACT_COMPARE)
	@python3 scripts/compare_abstract.py $(ABSTRACT_REFERENCE) --against $(ABSTRACT_REFERENCE) \
	  > $(ABSTRACT_COMPARE)/reference.log 2>&1 || { cat $(ABSTRACT_COMPARE)/reference.log; exit 1; }
	@tail -1 $(ABSTRACT_COMPARE)/reference.log | sed "s/^/case reference: /"
	python3 tests/cases/moved_pin_abstract.py $(ABSTRACT_REFERENCE) --out $(ABSTRACT_COMPARE)
	@for case in supply_moved_strap:supply supply_swapped:supply pin_moved:pins; do \
	  name=$${case%%:*}; item=$${case##*:}; \
	  if python3 scripts/compare_abstract.py $(ABSTRACT_COMPARE)/$$name.lef --against $(ABSTRACT_REFERENCE) \
	      > $(ABSTRACT_COMPARE)/$$name.log 2>&1; then \
	    echo "case $$name: the comparison passed a bad abstract"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item:" $(ABSTRACT_COMPARE)/$$name.log \
	    || { cat $(ABSTRACT_COMPARE)/$$name.log; echo "case $$name: no FAIL on $$item"; exit 1; }; \
	  grep "^FAIL" $(ABSTRACT_COMPARE)/$$name.log | sed "s/^/case $$name: /"; \
	done
