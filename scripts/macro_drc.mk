# The kit's DRC decks around the macros, with the macros' own layout
#
# Sign-off's DRC reads the kit's SRAMs as black boxes, so a fault between
# the shapes of two macros does not show there. The check cuts a window
# around every macro out of the final GDS and runs the kit's run_drc.py on
# the windows, main rules and extra rules, and fails on any marker within
# MACRO_DRC_REACH um of a macro.

.PHONY: macro-drc macro-drc-fails

MACRO_DRC_THREADS := 4
MACRO_DRC_REACH   := 15
MACRO_DRC_REPORT  := $(REPORTS)/7_macro_drc.rpt
MACRO_DRC_TESTS   := $(BUILD)/tests/macro_drc
MACRO_DRC          = $(PYTHON_EXE) scripts/macro_drc.py --threads $(MACRO_DRC_THREADS) --reach $(MACRO_DRC_REACH)

macro-drc: $(HANDOFF)/final.gds scripts/macro_drc.py
	@mkdir -p $(dir $(MACRO_DRC_REPORT))
	@$(MACRO_DRC) --work $(BUILD)/macro_drc $(HANDOFF)/final.gds > $(MACRO_DRC_REPORT); \
	  status=$$?; cat $(MACRO_DRC_REPORT); exit $$status

# The check must fail on the GDS of release 1.3, whose macros of rows 2
# and 3 stand back to back, on the kit's NWell and Metal2 space rules there
# and on nothing else, and must stop on a GDS that does not exist
macro-drc-fails: $(RELEASE13_HANDOFF)/final.gds scripts/macro_drc.py
	@mkdir -p $(MACRO_DRC_TESTS)
	@$(MACRO_DRC) --work $(MACRO_DRC_TESTS)/release13 $(RELEASE13_HANDOFF)/final.gds > $(MACRO_DRC_TESTS)/release13.rpt; \
	  status=$$?; grep '^MISS\|^macro-drc: FAIL\|^macro-drc: PASS' $(MACRO_DRC_TESTS)/release13.rpt; \
	  if [ $$status -eq 0 ]; then echo "macro-drc-fails: the check passed the macros back to back" >&2; exit 1; fi; \
	  if [ $$status -ne 1 ] || ! grep -q '^MISS: NW.b: [0-9]* markers' $(MACRO_DRC_TESTS)/release13.rpt \
	  || ! grep -q '^MISS: M2.b: [0-9]* markers' $(MACRO_DRC_TESTS)/release13.rpt \
	  || grep '^MISS:' $(MACRO_DRC_TESTS)/release13.rpt | grep -qv '^MISS: \(NW.b\|M2.b\):'; then \
	  echo "macro-drc-fails: the check did not fail the macros back to back on NW.b and M2.b alone" >&2; exit 1; fi
	@$(MACRO_DRC) --work $(MACRO_DRC_TESTS)/missing $(MACRO_DRC_TESTS)/missing.gds > $(MACRO_DRC_TESTS)/missing.rpt; \
	  status=$$?; cat $(MACRO_DRC_TESTS)/missing.rpt; \
	  if [ $$status -ne 2 ] || ! grep -q '^MISS: .*missing.gds does not exist' $(MACRO_DRC_TESTS)/missing.rpt; then \
	  echo "macro-drc-fails: the check did not stop on a missing GDS" >&2; exit 1; fi
	@echo "macro-drc-fails: the check failed release 1.3's macros back to back on NW.b and M2.b and stopped on a missing GDS, as it must"
