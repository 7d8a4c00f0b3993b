# Checks of release 1.6 against release 1.3

.PHONY: model-arcs model-arcs-fails

CHECKS14_TESTS ?= $(BUILD)/tests/checks14

# Timing models of release 1.3 come from its release build (make release13)
$(RELEASE13_RESULTS)/bing_olivine_%.lib:
	@echo "$@ is missing: make release13 builds the timing models of release 1.3" >&2; exit 1

# The shift models of release 1.3 were written with constraints that held
# scan_en at 1, so they time neither scan_en nor the functional paths. The
# final layout of 1.3 is timed again with the current shift constraints,
# in a session a corner as for the views, so that both releases are
# compared on the same paths. The other modes time the same paths as then.
RELEASE13_SHIFT_VARIANT := release13_shift
RELEASE13_SHIFT_RESULTS := $(WORK)/results/ihp-sg13g2/bing_olivine/$(RELEASE13_SHIFT_VARIANT)
RELEASE13_SHIFT_LOGS    := $(WORK)/logs/ihp-sg13g2/bing_olivine/$(RELEASE13_SHIFT_VARIANT)
RELEASE13_SHIFT          = $(ORFS) FLOW_VARIANT=$(RELEASE13_SHIFT_VARIANT)
RELEASE13_MODELS        := $(BUILD)/release13_models
RELEASE13_LAYOUT_FILES  := 6_final.odb 6_final_slow.spef 6_final.spef 6_final_fast.spef

$(RELEASE13_SHIFT_RESULTS)/layout.md5: $(STAMPS)/release13.md5
	@mkdir -p $(RELEASE13_SHIFT_RESULTS)
	@for file in $(RELEASE13_LAYOUT_FILES); do \
	  ln -sf $(abspath $(RELEASE13_RESULTS))/$$file $(RELEASE13_SHIFT_RESULTS)/$$file || exit 1; done
	cp $< $@

$(RELEASE13_SHIFT_RESULTS)/bing_olivine_shift.sdc: $(RELEASE13_SHIFT_RESULTS)/layout.md5 $(STAMPS)/modes.md5
	$(RELEASE13_SHIFT) VIEW_MODE=shift run RUN_SCRIPT=flow/mode_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_shift > /dev/null 2>&1 \
	  || (tail -20 $(RELEASE13_SHIFT_LOGS)/7_sdc_shift.log; exit 1)
	@grep '^mode_sdc:' $(RELEASE13_SHIFT_LOGS)/7_sdc_shift.log

$(RELEASE13_SHIFT_RESULTS)/bing_olivine_shift_views.sdc: $(RELEASE13_SHIFT_RESULTS)/bing_olivine_shift.sdc
	grep -v 'set_driving_cell' $< > $@

define release13_shift_model
$(RELEASE13_SHIFT_RESULTS)/bing_olivine_shift_$(1).lib: $(RELEASE13_SHIFT_RESULTS)/bing_olivine_shift_views.sdc \
  $(STAMPS)/views.md5
	$(RELEASE13_SHIFT) CORNERS=$(1) VIEW_MODE=shift TYP_LIB_FILES="$(LIB_FILES_typ)" VIEW_SPEF=$(SPEF_$(1)) \
	  run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_shift_$(1) > /dev/null 2>&1 \
	  || (tail -20 $(RELEASE13_SHIFT_LOGS)/7_views_shift_$(1).log; exit 1)
	@grep '^views:' $(RELEASE13_SHIFT_LOGS)/7_views_shift_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call release13_shift_model,$(corner))))

# The models that 1.6 is compared with: 1.3's own for the mission modes,
# the ones timed again for shift
$(RELEASE13_MODELS)/%.lib: $(RELEASE13_RESULTS)/%.lib
	@mkdir -p $(RELEASE13_MODELS)
	ln -sf $(abspath $<) $@

$(RELEASE13_MODELS)/bing_olivine_shift_%.lib: $(RELEASE13_SHIFT_RESULTS)/bing_olivine_shift_%.lib
	@mkdir -p $(RELEASE13_MODELS)
	ln -sf $(abspath $<) $@

# Port arcs of the 12 timing models against those of release 1.3. Release
# 1.6 changes 1.3 in metal and in the place of nine macros, and the chip
# keeps 1.3's models, so every table of every arc must stay within 0.01 ns
# either way at every index point, and no arc may come or go. Only the
# ports in MODEL_ARCS_PATCHED, which the ECO writes with a reason for each,
# are excepted: their changes are listed instead. MODEL_ARCS_14 can name
# the models of another layout.
MODEL_ARCS_14       ?= $(RESULTS)
MODEL_ARCS_PATCHED  ?= $(RESULTS)/patched_ports.txt
MODEL_ARCS_14_LIMIT := 0.01
COMPARE_MODELS_14    = python3 scripts/compare_eco_models.py --against 1.3 --limit $(MODEL_ARCS_14_LIMIT) \
  --corners slow,fast
MODEL_ARCS_14_PORT   = ^MISS: [^:]*: [a-z ]* of [^ ]* is [-+][0-9.]* ns against 1.3
MODEL_ARCS_14_REPORT = $(REPORTS)/7_model_arcs.rpt

model-arcs: $(foreach model,$(VIEW_MODELS),$(MODEL_ARCS_14)/$(model).lib $(RELEASE13_MODELS)/$(model).lib) \
  $(MODEL_ARCS_PATCHED) scripts/compare_eco_models.py scripts/compare_models.py
	@mkdir -p $(REPORTS)
	$(COMPARE_MODELS_14) --patched $(MODEL_ARCS_PATCHED) $(MODEL_ARCS_14) $(RELEASE13_MODELS) $(VIEW_MODELS) \
	  > $(MODEL_ARCS_14_REPORT); \
	  status=$$?; grep -v '^model arcs: reading\|$(MODEL_ARCS_14_PORT)' $(MODEL_ARCS_14_REPORT); \
	  grep '$(MODEL_ARCS_14_PORT)' $(MODEL_ARCS_14_REPORT) | head -20; \
	  echo "model-arcs: $$(grep -c '$(MODEL_ARCS_14_PORT)' $(MODEL_ARCS_14_REPORT)) port figures beyond" \
	    "$(MODEL_ARCS_14_LIMIT) ns, each listed in $(MODEL_ARCS_14_REPORT)"; \
	  exit $$status

# The comparison must pass 1.3 against itself, with each patched port shown
# unchanged. It must fail on a 1.3 model whose s_axi_rdata[0] clock to
# output is 0.05 ns later, for that port alone, because the ECO patches only
# read data bits 4 and 6. It must also fail without the list of patched
# ports, on a table it cannot read, on a missing model and on a mode
# without its fast corner.
MODEL_ARCS_14_CASE    = $(CHECKS14_TESTS)/model_arcs
MODEL_ARCS_14_PATCHED = tests/cases/model_arcs_patched.txt
MODEL_ARCS_14_FUNC    = $(RELEASE13_RESULTS)/bing_olivine_func_slow.lib
MODEL_ARCS_14_LATE    = ^MISS: bing_olivine_func_slow: clock to output of s_axi_rdata\[0\] is +0.0500 ns against 1.3,

model-arcs-fails: $(foreach model,$(VIEW_MODELS),$(RELEASE13_RESULTS)/$(model).lib) scripts/compare_eco_models.py \
  tests/cases/shift_output.py tests/cases/model_arcs_bad_table.sed $(MODEL_ARCS_14_PATCHED)
	@mkdir -p $(MODEL_ARCS_14_CASE)/late $(MODEL_ARCS_14_CASE)/unreadable

# Compare release 1.3 with itself
	@echo "model-arcs-fails: release 1.3 against itself"
	@$(COMPARE_MODELS_14) --patched $(MODEL_ARCS_14_PATCHED) $(RELEASE13_RESULTS) $(RELEASE13_RESULTS) \
	  $(VIEW_MODELS) > $(MODEL_ARCS_14_CASE)/itself.log || \
	  { grep '^MISS' $(MODEL_ARCS_14_CASE)/itself.log | head; \
	    echo "model-arcs-fails: the comparison failed release 1.3 against itself" >&2; exit 1; }
	@grep '^patched: bing_olivine_func_slow: \|^model arcs: [0-9]' $(MODEL_ARCS_14_CASE)/itself.log
	@test "$$(grep -c '^patched: [^:]*: s_axi_rdata\[[46]\]: unchanged,' $(MODEL_ARCS_14_CASE)/itself.log)" \
	  = $(words $(VIEW_MODELS) $(VIEW_MODELS)) || \
	  { echo "model-arcs-fails: a patched port of 1.3 is not shown unchanged against itself" >&2; exit 1; }
	@echo "model-arcs-fails: the comparison passed 1.3 against itself, with every patched port unchanged, as it must"

# Move the clock to output of s_axi_rdata[0] by 0.05 ns
	python3 tests/cases/shift_output.py 's_axi_rdata[0]' 0.05 < $(MODEL_ARCS_14_FUNC) \
	  > $(MODEL_ARCS_14_CASE)/late/bing_olivine_func_slow.lib
	@if $(COMPARE_MODELS_14) --corners slow --patched $(MODEL_ARCS_14_PATCHED) $(MODEL_ARCS_14_CASE)/late \
	  $(RELEASE13_RESULTS) bing_olivine_func_slow > $(MODEL_ARCS_14_CASE)/late.log; then \
	  echo "model-arcs-fails: the comparison passed a late s_axi_rdata[0]" >&2; exit 1; fi
	@grep '^MISS\|^patched\|^model arcs: [^r]' $(MODEL_ARCS_14_CASE)/late.log
	@if grep -q '$(MODEL_ARCS_14_LATE)' $(MODEL_ARCS_14_CASE)/late.log && \
	  test "$$(grep -c '^MISS' $(MODEL_ARCS_14_CASE)/late.log)" = 1; then \
	  echo "model-arcs-fails: the comparison failed the late s_axi_rdata[0], and nothing else, as it must"; \
	  else echo "model-arcs-fails: the comparison missed the late s_axi_rdata[0] or failed another port" >&2; exit 1; fi

# Leave out the list of patched ports
	@rm -f $(MODEL_ARCS_14_CASE)/no_patched_ports.txt
	@if $(COMPARE_MODELS_14) --patched $(MODEL_ARCS_14_CASE)/no_patched_ports.txt $(RELEASE13_RESULTS) \
	  $(RELEASE13_RESULTS) $(VIEW_MODELS) > $(MODEL_ARCS_14_CASE)/no_list.log; then \
	  echo "model-arcs-fails: the comparison passed without the list of patched ports" >&2; exit 1; fi
	@grep '^MISS' $(MODEL_ARCS_14_CASE)/no_list.log | head -3
	@grep -q '^MISS: cannot read patched ports $(MODEL_ARCS_14_CASE)/no_patched_ports.txt: ' \
	  $(MODEL_ARCS_14_CASE)/no_list.log || \
	  { echo "model-arcs-fails: the comparison stopped for another reason without the list" >&2; exit 1; }
	@echo "model-arcs-fails: the comparison failed without the list of patched ports, as it must"

# Put a letter in the tables of s_axi_rdata[0]
	sed -f tests/cases/model_arcs_bad_table.sed $(MODEL_ARCS_14_FUNC) \
	  > $(MODEL_ARCS_14_CASE)/unreadable/bing_olivine_func_slow.lib
	@if $(COMPARE_MODELS_14) --corners slow --patched $(MODEL_ARCS_14_PATCHED) $(MODEL_ARCS_14_CASE)/unreadable \
	  $(RELEASE13_RESULTS) bing_olivine_func_slow > $(MODEL_ARCS_14_CASE)/unreadable.log; then \
	  echo "model-arcs-fails: the comparison passed a table it cannot read" >&2; exit 1; fi
	@grep '^MISS' $(MODEL_ARCS_14_CASE)/unreadable.log
	@grep -q '^MISS: bing_olivine_func_slow: cannot read $(MODEL_ARCS_14_CASE)/unreadable/bing_olivine_func_slow.lib: ' \
	  $(MODEL_ARCS_14_CASE)/unreadable.log || \
	  { echo "model-arcs-fails: the comparison stopped for another reason on the unreadable table" >&2; exit 1; }
	@echo "model-arcs-fails: the comparison failed the table it cannot read, as it must"

# Compare func without its fast model, then with a fast model missing
	@if $(COMPARE_MODELS_14) --patched $(MODEL_ARCS_14_PATCHED) $(RELEASE13_RESULTS) $(RELEASE13_RESULTS) \
	  bing_olivine_func_slow > $(MODEL_ARCS_14_CASE)/no_fast.log; then \
	  echo "model-arcs-fails: the comparison passed func without the fast corner" >&2; exit 1; fi
	@grep '^MISS' $(MODEL_ARCS_14_CASE)/no_fast.log
	@grep -q '^MISS: mode func is not compared at the fast corner$$' $(MODEL_ARCS_14_CASE)/no_fast.log || \
	  { echo "model-arcs-fails: the comparison stopped for another reason without the fast corner" >&2; exit 1; }
	@echo "model-arcs-fails: the comparison failed func without its fast corner, as it must"
	@if $(COMPARE_MODELS_14) --patched $(MODEL_ARCS_14_PATCHED) $(MODEL_ARCS_14_CASE)/late $(RELEASE13_RESULTS) \
	  bing_olivine_func_fast bing_olivine_func_slow > $(MODEL_ARCS_14_CASE)/missing.log; then \
	  echo "model-arcs-fails: the comparison passed a missing model" >&2; exit 1; fi
	@grep '^MISS: bing_olivine_func_fast' $(MODEL_ARCS_14_CASE)/missing.log
	@grep -q '^MISS: bing_olivine_func_fast: cannot read $(MODEL_ARCS_14_CASE)/late/bing_olivine_func_fast.lib: ' \
	  $(MODEL_ARCS_14_CASE)/missing.log || \
	  { echo "model-arcs-fails: the comparison stopped for another reason on the missing model" >&2; exit 1; }
	@echo "model-arcs-fails: the comparison failed the missing model, as it must"
