# Checks of release 1.2 against release 1.1

.PHONY: port-latency port-latency-fails model-arcs-11 model-arcs-11-fails reset-slack reset-slack-fails \
  clock-gated-fails clock-late-column-fails release11-clock

# Final layout, models and clock reports of release 1.1. The results folder
# is that of the release build (make release11).
RELEASE11_RESULTS ?= $(RELEASE11_DIR)/build/orfs/results/ihp-sg13g2/bing_olivine/eco1
RELEASE11_CLOCK   ?= $(BUILD)/release11_clock
CHECKS12_TESTS    := $(BUILD)/tests/checks12

RELEASE11_MISSING = echo "$@ is missing: make release11 builds the final layout of release 1.1" >&2; exit 1

$(RELEASE11_RESULTS)/6_final.def $(RELEASE11_RESULTS)/6_final.odb:
	@$(RELEASE11_MISSING)

$(RELEASE11_RESULTS)/6_final_%.spef:
	@$(RELEASE11_MISSING)

$(RELEASE11_RESULTS)/bing_olivine_%.lib:
	@$(RELEASE11_MISSING)

# Clock report of release 1.1, by this clock report, at both corners
release11-clock: $(RELEASE11_CLOCK)/6_clock_slow.rpt $(RELEASE11_CLOCK)/6_clock_fast.rpt

$(RELEASE11_CLOCK)/6_clock_%.rpt: $(RELEASE11_RESULTS)/6_final.def $(RELEASE11_RESULTS)/6_final_%.spef \
  scripts/clock_report.tcl
	@mkdir -p $(RELEASE11_CLOCK)
	CLOCK_DEF=$< CLOCK_LIBS="$(CORNER_LIBS_$*)" CLOCK_CORNER=$* CLOCK_SPEF=$(RELEASE11_RESULTS)/6_final_$*.spef \
	  $(CLOCK_REPORT) > $(RELEASE11_CLOCK)/6_clock_$*.log 2>&1 || (tail -5 $(RELEASE11_CLOCK)/6_clock_$*.log; exit 1)
	@sed -n '/^clock report:/,$$p' $(RELEASE11_CLOCK)/6_clock_$*.log > $@
	@grep '^port latency:\|^gated branches:' $@

# Mean port register latency of each clock within 0.05 ns of release 1.1,
# at both corners. PORT_LATENCY_REPORTS can name the clock reports of
# another layout.
PORT_LATENCY_REPORTS ?= $(REPORTS)
PORT_LATENCY_LIMIT   := 0.05
COMPARE_LATENCY       = python3 scripts/compare_latency.py --limit $(PORT_LATENCY_LIMIT)

port-latency: $(foreach corner,slow fast,$(PORT_LATENCY_REPORTS)/6_clock_$(corner).rpt \
  $(RELEASE11_CLOCK)/6_clock_$(corner).rpt) scripts/compare_latency.py
	@status=0; for corner in slow fast; do \
	  $(COMPARE_LATENCY) $(PORT_LATENCY_REPORTS)/6_clock_$$corner.rpt $(RELEASE11_CLOCK)/6_clock_$$corner.rpt \
	    || status=1; \
	done; exit $$status

# The comparison must fail on a report whose eq_clk port registers are
# late by the padding of the free branches, and on one without cfg_clk
port-latency-fails: $(RELEASE11_CLOCK)/6_clock_slow.rpt
	@for case in port_latency_padded port_latency_no_cfg; do \
	  if $(COMPARE_LATENCY) tests/cases/$$case.rpt $<; then \
	    echo "port-latency-fails: the comparison passed $$case.rpt" >&2; exit 1; fi; \
	done
	@echo "port-latency-fails: the comparison failed both made-up reports, as it must"

# The gated branch check must fail, when strict, on the 1.1 layout with the
# buffer over six leaves of eq_clk turned into a clock gate, and must pass
# it otherwise
CLOCK_GATED_CASE = $(CHECKS12_TESTS)/gated_subtree

clock-gated-fails: $(RELEASE11_RESULTS)/6_final.def $(RELEASE11_RESULTS)/6_final_slow.spef
	@mkdir -p $(CLOCK_GATED_CASE)
	sed -f tests/cases/gated_subtree_def.sed $(RELEASE11_RESULTS)/6_final.def > $(CLOCK_GATED_CASE)/6_final.def
	sed -f tests/cases/gated_subtree_spef.sed $(RELEASE11_RESULTS)/6_final_slow.spef > $(CLOCK_GATED_CASE)/6_final_slow.spef
	@grep -q '^    - u_eq/u_cg_subtree/u_cell sg13g2_slgcp_1 ' $(CLOCK_GATED_CASE)/6_final.def && \
	  grep -q '^\*[0-9]* u_eq/u_cg_subtree/u_cell$$' $(CLOCK_GATED_CASE)/6_final_slow.spef || \
	  (echo "clock-gated-fails: the edits found no buffer to turn into a gate" >&2; exit 1)
	@if CLOCK_DEF=$(CLOCK_GATED_CASE)/6_final.def CLOCK_LIBS="$(CORNER_LIBS_slow)" CLOCK_CORNER=slow \
	  CLOCK_SPEF=$(CLOCK_GATED_CASE)/6_final_slow.spef CLOCK_GATED_STRICT=1 $(CLOCK_REPORT) \
	  > $(CLOCK_GATED_CASE)/strict.log 2>&1; then \
	  echo "clock-gated-fails: the strict report passed a late gated branch" >&2; exit 1; fi
	@grep '^gated branches:\|^MISS\|^clock report: [^s]' $(CLOCK_GATED_CASE)/strict.log
	@grep -q '^MISS: gated branch' $(CLOCK_GATED_CASE)/strict.log || \
	  (echo "clock-gated-fails: the strict report stopped for another reason" >&2; exit 1)
	@CLOCK_DEF=$(CLOCK_GATED_CASE)/6_final.def CLOCK_LIBS="$(CORNER_LIBS_slow)" CLOCK_CORNER=slow \
	  CLOCK_SPEF=$(CLOCK_GATED_CASE)/6_final_slow.spef $(CLOCK_REPORT) > $(CLOCK_GATED_CASE)/trial.log 2>&1 || \
	  (echo "clock-gated-fails: the report failed a late gated branch without CLOCK_GATED_STRICT" >&2; exit 1)
	@echo "clock-gated-fails: the strict report failed the late gated branch, as it must"

# The strict report must fail a layout whose gated branches in one column
# are all 0.2 ns late, which against the mean of all of the column's
# registers would read about +0.09 ns. The delay is added to the clock arc
# of each gate of that column by the case's constraints, and the gates are
# taken from the report of the unchanged layout.
# CLOCK_LATE_RESULTS can name the final layout of another release.
CLOCK_LATE_CASE    = $(CHECKS12_TESTS)/late_column
CLOCK_LATE_RESULTS ?= $(RESULTS)
CLOCK_LATE_COLUMN  := pair 1
CLOCK_LATE_DELAY   := 0.2
CLOCK_LATE_LAYOUT   = CLOCK_DEF=$(CLOCK_LATE_RESULTS)/6_final.def CLOCK_LIBS="$(CORNER_LIBS_slow)" CLOCK_CORNER=slow \
  CLOCK_SPEF=$(CLOCK_LATE_RESULTS)/6_final_slow.spef

clock-late-column-fails: $(CLOCK_LATE_RESULTS)/6_final.def $(CLOCK_LATE_RESULTS)/6_final_slow.spef
	@mkdir -p $(CLOCK_LATE_CASE)
	$(CLOCK_LATE_LAYOUT) $(CLOCK_REPORT) > $(CLOCK_LATE_CASE)/layout.log 2>&1 || \
	  { tail -5 $(CLOCK_LATE_CASE)/layout.log; exit 1; }
	@awk '/^gate /{table=1; next} table && /^$$/{exit} table && index($$0, " eq_clk ") && index($$0, " $(CLOCK_LATE_COLUMN) ") \
	  {print $$1}' $(CLOCK_LATE_CASE)/layout.log > $(CLOCK_LATE_CASE)/gates.txt
	@test -s $(CLOCK_LATE_CASE)/gates.txt || \
	  { echo "clock-late-column-fails: the report lists no eq_clk gate in $(CLOCK_LATE_COLUMN)" >&2; exit 1; }
	@echo "clock-late-column-fails: $$(wc -l < $(CLOCK_LATE_CASE)/gates.txt) gates of $(CLOCK_LATE_COLUMN) $(CLOCK_LATE_DELAY) ns late"
	@if $(CLOCK_LATE_LAYOUT) CLOCK_GATED_STRICT=1 CLOCK_SDC=tests/cases/late_gates.sdc \
	  CLOCK_LATE_GATES=$(CLOCK_LATE_CASE)/gates.txt CLOCK_LATE_DELAY=$(CLOCK_LATE_DELAY) $(CLOCK_SCRIPT) \
	  > $(CLOCK_LATE_CASE)/strict.log 2>&1; then \
	  echo "clock-late-column-fails: the strict report passed a late column" >&2; exit 1; fi
	@grep '^clock  *column \|^eq_clk *$(CLOCK_LATE_COLUMN) ' $(CLOCK_LATE_CASE)/layout.log | sed 's/^/layout:  /'
	@grep '^eq_clk *$(CLOCK_LATE_COLUMN) \|^gated branches:\|$(CLOCK_GATED_MISSES)\|^clock report: [^s0-9]' \
	  $(CLOCK_LATE_CASE)/strict.log | sed 's/^/late:    /'
	@missed=0; while read -r gate; do \
	  grep -qF "MISS: gated branch $$gate is +" $(CLOCK_LATE_CASE)/strict.log || { echo "not flagged: $$gate" >&2; missed=1; }; \
	done < $(CLOCK_LATE_CASE)/gates.txt; \
	if [ $$missed -eq 0 ] && grep -q '$(CLOCK_GATED_MISSES)' $(CLOCK_LATE_CASE)/strict.log; then \
	  echo "clock-late-column-fails: the strict report failed every late gate of $(CLOCK_LATE_COLUMN), as it must"; \
	else echo "clock-late-column-fails: the strict report missed a late gate or stopped for another reason" >&2; exit 1; fi

# Port arcs of the 12 timing models against those of release 1.1, port by
# port: no arc gone or new, no setup, hold, recovery or removal arc of an
# input more than 0.05 ns higher, and every clock-to-output figure within
# 0.05 ns either way, because the chip uses it for setup and hold alike.
# Lower input arcs are listed as notes. The console gets the table of each
# model and the report every port. MODEL_ARCS_NEW can name the models of
# another layout.
MODEL_ARCS_NEW   ?= $(RESULTS)
MODEL_ARCS_LIMIT := 0.05
COMPARE_MODELS    = python3 scripts/compare_models.py --limit $(MODEL_ARCS_LIMIT)
MODEL_ARCS_PORT   = ^MISS: [^:]*: [a-z ]* of [^ ]* is [-+][0-9.]* ns against 1.1

model-arcs-11: $(foreach model,$(VIEW_MODELS),$(MODEL_ARCS_NEW)/$(model).lib $(RELEASE11_RESULTS)/$(model).lib) \
  scripts/compare_models.py
	@mkdir -p $(REPORTS)
	$(COMPARE_MODELS) $(MODEL_ARCS_NEW) $(RELEASE11_RESULTS) $(VIEW_MODELS) > $(REPORTS)/7_model_arcs_11.rpt; \
	  status=$$?; grep -v '^model arcs: reading\|^note: \|$(MODEL_ARCS_PORT)' $(REPORTS)/7_model_arcs_11.rpt; \
	  echo "model-arcs-11: $$(grep -c '$(MODEL_ARCS_PORT)' $(REPORTS)/7_model_arcs_11.rpt) port figures beyond the limit and" \
	    "$$(grep -c '^note: ' $(REPORTS)/7_model_arcs_11.rpt) lower, each listed in $(REPORTS)/7_model_arcs_11.rpt"; \
	  exit $$status

# The comparison must fail on a 1.1 model with the adc_sample constraints
# below 1 ns raised by 1 ns and the setup arc of pcs_tx_valid taken to the
# other edge, and on a 1.1 model whose pcs_rx_* clock-to-output figures are
# 0.1 ns lower
MODEL_ARCS_CASE  = $(CHECKS12_TESTS)/model_arcs
MODEL_ARCS_EARLY = $(CHECKS12_TESTS)/model_arcs_early

model-arcs-11-fails: $(RELEASE11_RESULTS)/bing_olivine_func_slow.lib
	@mkdir -p $(MODEL_ARCS_CASE) $(MODEL_ARCS_EARLY)
	sed -f tests/cases/model_arcs_edits.sed $< > $(MODEL_ARCS_CASE)/bing_olivine_func_slow.lib
	@if $(COMPARE_MODELS) $(MODEL_ARCS_CASE) $(RELEASE11_RESULTS) bing_olivine_func_slow \
	  > $(MODEL_ARCS_CASE)/compare.log; then \
	  echo "model-arcs-11-fails: the comparison passed an edited model" >&2; exit 1; fi
	@grep '^MISS: .* is \(gone\|new\)\|^model arcs: [^r]' $(MODEL_ARCS_CASE)/compare.log
	@grep '^MISS: ' $(MODEL_ARCS_CASE)/compare.log | grep -v ' is \(gone\|new\)$$' | head -3
	@if grep -q '^MISS: .* is gone' $(MODEL_ARCS_CASE)/compare.log && \
	  grep -q '^MISS: .* is new' $(MODEL_ARCS_CASE)/compare.log && \
	  grep -q '^MISS: [^:]*: \(setup\|hold\) of adc_sample\[[0-9]*\] is +' $(MODEL_ARCS_CASE)/compare.log; then \
	  echo "model-arcs-11-fails: the comparison failed the edited model on all three edits, as it must"; \
	  else echo "model-arcs-11-fails: the comparison missed an edit" >&2; exit 1; fi
	python3 tests/cases/early_pcs_rx.py < $< > $(MODEL_ARCS_EARLY)/bing_olivine_func_slow.lib
	@if $(COMPARE_MODELS) $(MODEL_ARCS_EARLY) $(RELEASE11_RESULTS) bing_olivine_func_slow \
	  > $(MODEL_ARCS_EARLY)/compare.log; then \
	  echo "model-arcs-11-fails: the comparison passed a model with early pcs_rx_* outputs" >&2; exit 1; fi
	@grep '^pcs_rx_\|^model arcs: [^r]' $(MODEL_ARCS_EARLY)/compare.log
	@grep '^MISS: ' $(MODEL_ARCS_EARLY)/compare.log | head -3
	@if grep -q '^MISS: [^:]*: clock to output of pcs_rx_[^ ]* is -' $(MODEL_ARCS_EARLY)/compare.log && \
	  ! grep '^MISS: ' $(MODEL_ARCS_EARLY)/compare.log | grep -qv ': clock to output of pcs_rx_[^ ]* is -'; then \
	  echo "model-arcs-11-fails: the comparison failed the early pcs_rx_* outputs, and nothing else, as it must"; \
	  else echo "model-arcs-11-fails: the comparison missed the early pcs_rx_* outputs or failed another arc" >&2; exit 1; fi

# Worst setup and recovery slack of the paths from the reset pins and the
# reset synchronizers, every mode at the slow corner, each in a session of
# its own. RESET_SLACK_ODB, RESET_SLACK_SPEF and RESET_SLACK_REPORTS can aim
# the check at another layout.
RESET_SLACK_MODES   := func eqoff bist shift
RESET_SLACK_MIN     := 2.0
RESET_SLACK_THREADS := 4
RESET_SLACK_ODB     ?= $(RESULTS)/6_final.odb
RESET_SLACK_SPEF    ?= $(RESULTS)/6_final_slow.spef
RESET_SLACK_REPORTS ?= $(REPORTS)
RESET_SLACK = $(ORFS) NUM_CORES=$(RESET_SLACK_THREADS) CORNERS=slow RESET_SLACK_MIN=$(RESET_SLACK_MIN)

$(RESULTS)/6_final.odb $(RESULTS)/6_final_slow.spef: $(STAMPS)/6_final.md5 ;

reset-slack: $(RESET_SLACK_REPORTS)/7_reset_slack.rpt
	@cat $<
	@if grep -q '^MISS' $<; then echo "reset-slack: a mode misses $(RESET_SLACK_MIN) ns" >&2; exit 1; fi

$(RESET_SLACK_REPORTS)/7_reset_slack.rpt: $(foreach mode,$(RESET_SLACK_MODES),$(RESET_SLACK_REPORTS)/7_reset_slack_$(mode).txt)
	cat $^ > $@

# A mode's figures are kept when its slack misses, so that every mode is
# reported, and the report above fails on them
$(RESET_SLACK_REPORTS)/7_reset_slack_%.txt: $(RESET_SLACK_ODB) $(RESET_SLACK_SPEF) flow/reset_slack.tcl $(CONSTRAINTS)
	@mkdir -p $(RESET_SLACK_REPORTS)
	$(RESET_SLACK) RESET_SLACK_MODE=$* RESET_SLACK_ODB=$(abspath $(RESET_SLACK_ODB)) \
	  RESET_SLACK_SPEF=$(abspath $(RESET_SLACK_SPEF)) run RUN_SCRIPT=flow/reset_slack.tcl \
	  RUN_LOG_NAME_STEM=7_reset_slack_$* > $(RESET_SLACK_REPORTS)/7_reset_slack_$*.log 2>&1; \
	  grep '^reset slack:\|^MISS' $(RESET_SLACK_REPORTS)/7_reset_slack_$*.log > $@.new; \
	  if grep -q '^reset slack: $* worst ' $@.new; then mv $@.new $@; grep '^reset slack: $* worst \|^MISS' $@; \
	  else rm -f $@.new; tail -20 $(RESET_SLACK_REPORTS)/7_reset_slack_$*.log; exit 1; fi

# The check must fail on the final layout of release 1.1, whose reset tree
# leaves little slack in shift
RESET_SLACK_CASE = $(CHECKS12_TESTS)/reset_slack

reset-slack-fails: $(RELEASE11_RESULTS)/6_final.odb $(RELEASE11_RESULTS)/6_final_slow.spef
	@mkdir -p $(RESET_SLACK_CASE)
	@if $(RESET_SLACK) FLOW_VARIANT=checks12_reset_slack RESET_SLACK_MODE=shift \
	  RESET_SLACK_ODB=$(abspath $(RELEASE11_RESULTS)/6_final.odb) \
	  RESET_SLACK_SPEF=$(abspath $(RELEASE11_RESULTS)/6_final_slow.spef) run RUN_SCRIPT=flow/reset_slack.tcl \
	  RUN_LOG_NAME_STEM=7_reset_slack_shift > $(RESET_SLACK_CASE)/shift.log 2>&1; then \
	  echo "reset-slack-fails: the check passed release 1.1 in shift" >&2; exit 1; fi
	@grep '^reset slack: shift worst\|^MISS' $(RESET_SLACK_CASE)/shift.log
	@if grep -q '^MISS: reset slack of mode shift' $(RESET_SLACK_CASE)/shift.log; then \
	  echo "reset-slack-fails: the check failed release 1.1 in shift, as it must"; \
	  else echo "reset-slack-fails: the check stopped for another reason" >&2; exit 1; fi
