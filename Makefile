# Bing-Olivine build

include tools/tools.mk

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

THREADS := 8
BUILD   := build
WORK    := $(BUILD)/orfs

# The layout of the flow is variant base; other variants are trial layouts
# of the same sources. Releases 1.0 and 1.1 are built from their release
# commits (make release11).
VARIANT ?= base
ifeq ($(VARIANT),base)
SOURCES :=
SYNTH   := $(BUILD)/synth
STAMPS  := $(BUILD)/stamps
HANDOFF := $(BUILD)/bing_olivine
else
SOURCES := $(BUILD)/$(VARIANT)/src/
SYNTH   := $(BUILD)/$(VARIANT)/synth
STAMPS  := $(BUILD)/$(VARIANT)/stamps
HANDOFF := $(BUILD)/bing_olivine_$(VARIANT)
endif
RESULTS := $(WORK)/results/ihp-sg13g2/bing_olivine/$(VARIANT)
REPORTS := $(WORK)/reports/ihp-sg13g2/bing_olivine/$(VARIANT)
LOGS    := $(WORK)/logs/ihp-sg13g2/bing_olivine/$(VARIANT)

# Design inputs
RTL         := $(sort $(wildcard $(SOURCES)rtl/*.sv))
SDC         := constraints/func.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

# Libraries and views for synthesis: the slow corner, as the flow's
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM         := RM_IHPSG13_2P_256x32_c2_bm_bist
LEFS         := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(SRAM_DIR)/lef/$(SRAM).lef

# The layout flow, one step at a time; each step is redone only when the
# content of what it reads has changed
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) SDC_FILE=$(SDC) FLOW_VARIANT=$(VARIANT)

# Releases 1.1, 1.2 and 1.3 from their release commits. Each commit is
# taken from the repository's history into a folder of its own and built
# there, and the checksum of its final database, as its manifest gives it,
# must equal the one that the release note records. Without the commit in
# the history the step fails.
include scripts/release.mk
.DEFAULT_GOAL := all

.PHONY: all synth floorplan place cts route timing-eco finish gds handoff views picture check check-fails \
  clock-report clock-report-fails upf-readback check-domains check-domains-fails clean FORCE

all: place picture check

# Content stamps: a stamp's date moves only when the content of its files
# does, so that a file that is touched but unchanged redoes nothing
STAMP_synth     = $(RTL) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk
STAMP_config    = flow/config.mk $(CONSTRAINTS)
STAMP_floorplan = flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/domains.tcl
STAMP_scan      = flow/scan.tcl flow/hooks/post_tapcell.tcl
STAMP_grid      = flow/pdn.tcl flow/domains.tcl flow/hooks/post_pdn.tcl
STAMP_global    = flow/domains.tcl flow/scan.tcl flow/spares.tcl flow/reset_tree.tcl flow/ties.tcl flow/tree.tcl \
                  flow/clock.tcl flow/hooks/pre_global_place.tcl flow/hooks/post_global_place.tcl
STAMP_detail    = flow/domains.tcl flow/hooks/pre_detail_place.tcl flow/hooks/post_detail_place.tcl
STAMP_cts       = flow/domains.tcl flow/tree.tcl flow/clock.tcl flow/reset_tree.tcl flow/hooks/pre_cts.tcl \
                  flow/hooks/post_cts.tcl tools/layout.mk
STAMP_groute    = flow/domains.tcl flow/hooks/pre_global_route.tcl flow/hooks/post_global_route.tcl
STAMP_droute    = flow/domains.tcl flow/hooks/post_detail_route.tcl
STAMP_fill      = flow/domains.tcl flow/hooks/post_fillcell.tcl
STAMP_eco       = flow/domains.tcl flow/tree.tcl flow/reset_tree.tcl flow/parasitics.tcl flow/eco.tcl
STAMP_final     = flow/domains.tcl flow/parasitics.tcl flow/final.tcl
STAMP_views     = flow/views.tcl

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(STAMPS)
	@md5sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis writes its netlist anew only when it differs
synth: $(SYNTH)/bing_olivine.v $(HANDOFF)/synth.v

$(SYNTH)/run.done: $(STAMPS)/synth.md5
	@mkdir -p $(SYNTH)/new
	SYNTH_TOP=bing_olivine SYNTH_OUT=$(SYNTH)/new SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_SOURCES="$(RTL)" SYNTH_THREADS=$(SYNTH_THREADS) \
	STD_LIB_SLOW=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	MACRO_LIB_SLOW=$(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	MACRO_LEF=$(SRAM_DIR)/lef/$(SRAM).lef \
	$(SYNTHESIS) $(SYNTH_SCRIPT) > $(SYNTH)/synth.log 2>&1 || (tail -20 $(SYNTH)/synth.log; exit 1)
	@cmp -s $(SYNTH)/new/bing_olivine.v $(SYNTH)/bing_olivine.v || cp $(SYNTH)/new/bing_olivine.v $(SYNTH)/bing_olivine.v
	@cp $(SYNTH)/new/*.txt $(SYNTH)/
	@awk '/sg13g2_buf_/ { buffers += $$1; area += $$2 } /cells$$/ && !done { total = $$1; total_area = $$2; done = 1 } \
	  END { printf "cells %d, %d without buffers; area %.0f um2, %.0f um2 without buffers\n", \
	  total, total - buffers, total_area, total_area - area }' $(SYNTH)/cells.txt | tee $(SYNTH)/count.txt
	@touch $@

$(SYNTH)/bing_olivine.v: $(SYNTH)/run.done ;

# Views for sign-off, under the names that its configuration reads
$(HANDOFF)/synth.v: $(SYNTH)/bing_olivine.v
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/placed.def: $(RESULTS)/3_5_place_dp.def
	@mkdir -p $(HANDOFF)
	cp $< $@

# One layout step: $(1) its result, $(2) what it reads, $(3) the flow's steps
define step
$(STAMPS)/$(1).done: $(2) $(STAMPS)/config.md5
	@mkdir -p $(RESULTS)
	$(ORFS) $(3)
	@md5sum $(RESULTS)/$(1).odb > $(STAMPS)/$(1).new
	@cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).md5 || cp $(STAMPS)/$(1).new $(STAMPS)/$(1).md5
	@touch $$@

$(STAMPS)/$(1).md5: $(STAMPS)/$(1).done ;
endef

$(RESULTS)/1_2_yosys.v: $(SYNTH)/bing_olivine.v
	@mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(STAMPS)/config.md5
	@mkdir -p $(RESULTS)
	cp $(SDC) $@

$(eval $(call step,1_synth,$(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc,do-1_synth))
$(eval $(call step,2_1_floorplan,$(STAMPS)/1_synth.md5 $(STAMPS)/floorplan.md5,do-2_1_floorplan))
$(eval $(call step,2_2_floorplan_macro,$(STAMPS)/2_1_floorplan.md5,do-2_2_floorplan_macro))
$(eval $(call step,2_3_floorplan_tapcell,$(STAMPS)/2_2_floorplan_macro.md5 $(STAMPS)/scan.md5,do-2_3_floorplan_tapcell))
$(eval $(call step,2_4_floorplan_pdn,$(STAMPS)/2_3_floorplan_tapcell.md5 $(STAMPS)/grid.md5,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call step,3_2_place_iop,$(STAMPS)/2_4_floorplan_pdn.md5,do-3_1_place_gp_skip_io do-3_2_place_iop))
$(eval $(call step,3_3_place_gp,$(STAMPS)/3_2_place_iop.md5 $(STAMPS)/global.md5,do-3_3_place_gp))
$(eval $(call step,3_4_place_resized,$(STAMPS)/3_3_place_gp.md5,do-3_4_place_resized))
$(eval $(call step,3_5_place_dp,$(STAMPS)/3_4_place_resized.md5 $(STAMPS)/detail.md5,do-3_5_place_dp do-3_place do-3_place.sdc))

# Clock tree, routing, fill, the ECO on the routed layout and the final
# views. The timing ECO takes the filled layout of the flow.
ECO_INPUT := 5_3_fillcell
$(eval $(call step,4_1_cts,$(STAMPS)/3_5_place_dp.md5 $(STAMPS)/cts.md5,do-4_1_cts do-4_cts))
$(eval $(call step,5_1_grt,$(STAMPS)/4_1_cts.md5 $(STAMPS)/groute.md5,do-5_1_grt))
$(eval $(call step,5_2_route,$(STAMPS)/5_1_grt.md5 $(STAMPS)/droute.md5,do-5_2_route))
$(eval $(call step,5_3_fillcell,$(STAMPS)/5_2_route.md5 $(STAMPS)/fill.md5,do-5_3_fillcell do-5_route do-5_route.sdc))
ifeq ($(VARIANT),base)
include scripts/metal_eco.mk
else
$(eval $(call step,5_4_eco,$(STAMPS)/$(ECO_INPUT).md5 $(STAMPS)/eco.md5,run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco))
endif
$(eval $(call step,6_final,$(STAMPS)/5_4_eco.md5 $(STAMPS)/final.md5,run RUN_SCRIPT=flow/final.tcl RUN_LOG_NAME_STEM=6_final))

# DEF of the main stages, for sign-off and OpenROAD
DEF_STAGES := 2_1_floorplan 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_3_place_gp 3_5_place_dp \
              4_1_cts 5_1_grt 5_2_route 5_3_fillcell 5_4_eco

$(RESULTS)/%.def: $(STAMPS)/%.md5
	ODB_FILE=$(RESULTS)/$*.odb DEF_FILE=$@ $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(LOGS)/$*_def.log 2>&1

floorplan: $(foreach stage,$(filter 2_%,$(DEF_STAGES)),$(RESULTS)/$(stage).def)

# Placed timing at the slow corner alone, and a trial global route for congestion
place: $(foreach stage,$(filter 2_% 3_%,$(DEF_STAGES)),$(RESULTS)/$(stage).def) $(HANDOFF)/synth.v $(HANDOFF)/placed.def \
  $(REPORTS)/3_place_timing.rpt

$(REPORTS)/3_place_timing.rpt: $(STAMPS)/3_5_place_dp.md5 flow/report_place.tcl $(PNR_REPORT_TCL)
	$(ORFS) CORNERS=slow run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place > /dev/null
	@grep -h "^wns\|^tns" $@
	@sed -n '/Final congestion report/,/^Total/p' $(LOGS)/3_report_place.log

# The final DEF comes from the final step, without routing obstructions
$(RESULTS)/6_final.def: $(STAMPS)/6_final.md5 ;

cts: $(RESULTS)/4_1_cts.def $(REPORTS)/4_clock_slow.rpt

route: $(foreach stage,5_1_grt 5_2_route 5_3_fillcell,$(RESULTS)/$(stage).def)

timing-eco: $(RESULTS)/5_4_eco.def

finish: $(RESULTS)/6_final.def $(REPORTS)/6_clock_slow.rpt $(REPORTS)/6_clock_fast.rpt $(REPORTS)/6_domains.rpt

# GDS, streamed and merged with the macros' GDS by KLayout
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/6_final.md5
	$(ORFS) do-gds > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)

# Final views for sign-off and chip integration: the layout, netlists and
# parasitics, the abstract and pin order, constraints and timing models of
# every mode, and a manifest
VIEW_MODES   := func eqoff bist shift
VIEW_CORNERS := slow typ fast
VIEW_MODELS  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),bing_olivine_$(mode)_$(corner)))
VIEWS := final.def final.gds final.v final_physical.v final.sdc bing_olivine.upf bing_olivine.lef bing_olivine.pins \
  $(foreach corner,$(VIEW_CORNERS),bing_olivine_$(corner).lib bing_olivine_$(corner).spef) \
  $(foreach model,$(VIEW_MODELS),$(model).lib) $(foreach mode,$(VIEW_MODES),bing_olivine_$(mode).sdc)
VIEW_CHECKS := $(foreach model,$(VIEW_MODELS),$(REPORTS)/7_model_$(model).rpt) \
  $(foreach mode,$(VIEW_MODES),$(REPORTS)/7_sdc_$(mode).rpt) $(REPORTS)/7_abstract.rpt

# The layout that the views describe, for the manifest
LAYOUT_RUN ?= $(if $(filter base,$(VARIANT)),release 1.6$(comma) the ECOs of release 1.3,the trial layout $(VARIANT))

handoff: $(HANDOFF)/synth.v $(foreach view,$(VIEWS),$(HANDOFF)/$(view)) $(HANDOFF)/MANIFEST.rst \
  $(REPORTS)/6_clock_slow.rpt $(REPORTS)/6_clock_fast.rpt $(REPORTS)/6_domains.rpt

views: $(foreach view,$(VIEWS),$(HANDOFF)/$(view))

$(HANDOFF)/final.def: $(RESULTS)/6_final.def
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/final.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/final.v $(HANDOFF)/final.sdc: $(HANDOFF)/final.%: $(STAMPS)/6_final.md5
	@mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.$* $@

$(HANDOFF)/final_physical.v: $(RESULTS)/6_final_physical.v
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/bing_olivine.upf: upf/bing_olivine.upf
	@mkdir -p $(HANDOFF)
	cp $< $@

# Constraints of each mode, written whole by the timing tool from the mode's
# own with both sign-off corners loaded, so that each port budget names the
# register nearest the mean clock arrival at both
STAMP_modes = flow/mode_sdc.tcl $(CONSTRAINTS) $(SYNTH_SDC_DIR)/sdc.tcl

$(foreach mode,$(VIEW_MODES),$(RESULTS)/bing_olivine_$(mode).sdc): $(RESULTS)/bing_olivine_%.sdc: \
  $(STAMPS)/6_final.md5 $(STAMPS)/modes.md5
	$(ORFS) VIEW_MODE=$* run RUN_SCRIPT=flow/mode_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_$* > /dev/null 2>&1 \
	  || (tail -20 $(LOGS)/7_sdc_$*.log; exit 1)
	@grep '^mode_sdc:' $(LOGS)/7_sdc_$*.log

# Timing models, one mode and one corner a session, from the mode's written
# constraints without their driving cells, which the next level gives. Each
# session also writes the flat figures at the ports and the port budgets at
# the block's pins, for the model check. The nominal extraction serves the
# typical corner.
LIB_FILES_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
SPEF_slow = 6_final_slow.spef
SPEF_typ  = 6_final.spef
SPEF_fast = 6_final_fast.spef

$(RESULTS)/bing_olivine_%_views.sdc: $(RESULTS)/bing_olivine_%.sdc
	grep -v 'set_driving_cell' $< > $@

.SECONDARY: $(foreach mode,$(VIEW_MODES),$(RESULTS)/bing_olivine_$(mode)_views.sdc $(REPORTS)/7_sdc_$(mode).figures)

define model
$(RESULTS)/bing_olivine_$(1)_$(2).lib: $(RESULTS)/bing_olivine_$(1)_views.sdc $(STAMPS)/views.md5
	$(ORFS) CORNERS=$(2) VIEW_MODE=$(1) TYP_LIB_FILES="$(LIB_FILES_typ)" VIEW_SPEF=$(SPEF_$(2)) \
	  run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_$(1)_$(2) > /dev/null 2>&1 \
	  || (tail -20 $(LOGS)/7_views_$(1)_$(2).log; exit 1)
	@grep '^views:' $(LOGS)/7_views_$(1)_$(2).log

$(RESULTS)/bing_olivine_$(1)_$(2).ports $(RESULTS)/bing_olivine_$(1)_$(2)_wrapper.sdc: \
  $(RESULTS)/bing_olivine_$(1)_$(2).lib ;
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model,$(mode),$(corner)))))

# The abstract, the pin order and the netlist with physical cells are the
# same in every mode and at every corner
STAMP_abstract = flow/abstract.tcl

$(RESULTS)/bing_olivine.lef: $(STAMPS)/6_final.md5 $(STAMPS)/abstract.md5
	$(ORFS) CORNERS=slow run RUN_SCRIPT=flow/abstract.tcl RUN_LOG_NAME_STEM=7_abstract > /dev/null 2>&1 \
	  || (tail -20 $(LOGS)/7_abstract.log; exit 1)
	@grep '^abstract:' $(LOGS)/7_abstract.log

$(RESULTS)/bing_olivine.pins $(RESULTS)/6_final_physical.v: $(RESULTS)/bing_olivine.lef ;

# The func models also go under the names of the corners alone
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/bing_olivine_$(corner).lib): $(HANDOFF)/bing_olivine_%.lib: \
  $(RESULTS)/bing_olivine_func_%.lib
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/bing_olivine%: $(RESULTS)/bing_olivine%
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/bing_olivine_%.spef: $(STAMPS)/6_final.md5
	@mkdir -p $(HANDOFF)
	cp $(RESULTS)/$(SPEF_$*) $@

# Manifest of the hand-off, made anew on every call once every check of
# the views has passed, so that it names the current commit
$(HANDOFF)/MANIFEST.rst: $(foreach view,$(VIEWS),$(HANDOFF)/$(view)) $(VIEW_CHECKS) FORCE
	python3 scripts/manifest.py --folder $(HANDOFF) --layout-run "$(LAYOUT_RUN)" \
	  --layout-md5 $(STAMPS)/6_final.md5 --checks $(VIEW_CHECKS) > $@.new
	mv $@.new $@
	@echo "manifest: $(words $(VIEWS)) views in $@"

# Checks of the views
.PHONY: check-views check-models check-models-fails check-sdc check-sdc-fails check-abstract check-abstract-fails

check-views: check-models check-sdc check-abstract

# Each model, as the one cell of a wrapper with the same port budgets, must
# give the flat slack at every budgeted port within 10 ps (specification,
# section Timing views). The flat setup of an input is taken with the other
# inputs at their slew limits, as the model times it. The credit for a clock
# path that a port path shares with its reference register is left out of
# the flat figures, because a model cannot give it.
MODEL_TOLERANCE_NS := 0.010
CHECK_MODEL = MODEL_TOLERANCE_NS=$(MODEL_TOLERANCE_NS) sta -no_splash -exit scripts/check_model.tcl

# A model that misses keeps its report, so that the views and their
# manifest are still written and say so; check-models then fails
check-models: $(foreach model,$(VIEW_MODELS),$(REPORTS)/7_model_$(model).rpt)
	@cat $^
	@! grep -q '^MISS' $^

$(REPORTS)/7_model_%.rpt: $(RESULTS)/%.lib $(RESULTS)/%.ports $(RESULTS)/%_wrapper.sdc scripts/check_model.tcl
	MODEL_LIB=$(RESULTS)/$*.lib MODEL_SDC=$(RESULTS)/$*_wrapper.sdc MODEL_PORTS=$(RESULTS)/$*.ports \
	  MODEL_NETLIST=$(RESULTS)/$*_wrapper.v $(CHECK_MODEL) > $(LOGS)/7_model_$*.log 2>&1; status=$$?; \
	  grep -h '^MISS\|^model:' $(LOGS)/7_model_$*.log | head -20; \
	  grep -q '^model: .*\(PASS\|FAIL\)$$' $(LOGS)/7_model_$*.log || exit 1; \
	  if [ $$status -ne 0 ] && ! grep -q '^MISS' $(LOGS)/7_model_$*.log; then exit $$status; fi
	@grep -h '^MISS\|^model:' $(LOGS)/7_model_$*.log > $@

# The model check must fail on a model whose arc was edited after its flat
# figures were taken, and on one whose setup arc at an input leaves out the
# slew that another input brings to a shared gate
check-models-fails:
	@mkdir -p $(BUILD)/tests
	@if MODEL_LIB=tests/cases/edited_arc.lib MODEL_SDC=tests/cases/edited_arc.sdc \
	  MODEL_PORTS=tests/cases/edited_arc.ports MODEL_NETLIST=$(BUILD)/tests/edited_arc.v $(CHECK_MODEL); then \
	  echo "check-models-fails: the check passed a bad model" >&2; exit 1; \
	  else echo "check-models-fails: the check failed the bad model, as it must"; fi
	@MODEL_LIB=tests/cases/input_slew.lib MODEL_SDC=tests/cases/input_slew.sdc \
	  MODEL_PORTS=tests/cases/input_slew.ports MODEL_NETLIST=$(BUILD)/tests/input_slew.v $(CHECK_MODEL) \
	  > $(BUILD)/tests/input_slew.log 2>&1; cat $(BUILD)/tests/input_slew.log; \
	  if ! grep -q '^MISS: din_a setup' $(BUILD)/tests/input_slew.log || ! grep -q '^model: .*FAIL$$' $(BUILD)/tests/input_slew.log; then \
	  echo "check-models-fails: the check passed an input arc without the other input's slew" >&2; exit 1; \
	  else echo "check-models-fails: the check failed the input arc without the other input's slew, as it must"; fi

# Each written SDC, read into a fresh session on the final netlist and both
# sign-off corners, must name no missing object, leave no endpoint
# unconstrained and give exactly the slack of every path group that the
# mode's own constraints give in the same session
CHECK_SDC = SDC_CHECK_LEFS="$(LEFS)" SDC_CHECK_CORNERS="slow fast" \
  SDC_CHECK_LIBS_slow="$(CORNER_LIBS_slow)" SDC_CHECK_LIBS_fast="$(CORNER_LIBS_fast)" \
  SDC_CHECK_NETLIST=$(RESULTS)/6_final_physical.v \
  SDC_CHECK_SPEF_slow=$(RESULTS)/6_final_slow.spef SDC_CHECK_SPEF_fast=$(RESULTS)/6_final_fast.spef \
  $(OPENROAD_EXE) -exit -no_splash scripts/check_sdc.tcl

check-sdc: $(foreach mode,$(VIEW_MODES),$(REPORTS)/7_sdc_$(mode).rpt)
	@cat $^

$(REPORTS)/7_sdc_%.figures: $(CONSTRAINTS) $(RESULTS)/6_final_physical.v scripts/check_sdc.tcl
	SDC_CHECK_FILE=constraints/$*.sdc SDC_CHECK_FIGURES=$@.new $(CHECK_SDC) > $(LOGS)/7_sdc_$*_own.log 2>&1; \
	  status=$$?; grep -h '^MISS\|^sdc:' $(LOGS)/7_sdc_$*_own.log; exit $$status
	mv $@.new $@

$(REPORTS)/7_sdc_%.rpt: $(RESULTS)/bing_olivine_%.sdc $(REPORTS)/7_sdc_%.figures
	SDC_CHECK_FILE=$< SDC_CHECK_REFERENCE=$(REPORTS)/7_sdc_$*.figures $(CHECK_SDC) \
	  > $(LOGS)/7_sdc_$*_written.log 2>&1; status=$$?; \
	  grep -h '^MISS\|^sdc:' $(LOGS)/7_sdc_$*_written.log | head -20; exit $$status
	@grep -h '^sdc:' $(LOGS)/7_sdc_$*_own.log $(LOGS)/7_sdc_$*_written.log > $@

# The SDC check must fail on written constraints with a budget changed, a
# pin renamed and an output's budgets taken out, and on shift constraints
# that hold scan_en by case analysis while they give it budgets
check-sdc-fails: $(REPORTS)/7_sdc_func.figures
	@mkdir -p $(BUILD)/tests
	sed -f tests/cases/sdc_edits.sed $(RESULTS)/bing_olivine_func.sdc > $(BUILD)/tests/sdc_edited.sdc
	@if SDC_CHECK_FILE=$(BUILD)/tests/sdc_edited.sdc SDC_CHECK_REFERENCE=$< $(CHECK_SDC) \
	  > $(BUILD)/tests/sdc_edited.log 2>&1; then \
	  echo "check-sdc-fails: the check passed bad constraints" >&2; exit 1; \
	  else grep -h '^MISS\|^sdc:' $(BUILD)/tests/sdc_edited.log | head -20; \
	  echo "check-sdc-fails: the check failed the bad constraints, as it must"; fi
	@if SDC_CHECK_FILE=tests/cases/scan_en_held.sdc $(CHECK_SDC) > $(BUILD)/tests/scan_en_held.log 2>&1; then \
	  echo "check-sdc-fails: the check passed a budget on a port held by case analysis" >&2; exit 1; fi
	@grep -h '^MISS\|^sdc:' $(BUILD)/tests/scan_en_held.log | head -20
	@grep -q '^MISS: scan_en has an input budget, but the constraints hold it at 1 by case analysis' \
	  $(BUILD)/tests/scan_en_held.log || \
	  (echo "check-sdc-fails: the check failed the held scan_en for another reason" >&2; exit 1)
	@echo "check-sdc-fails: the check failed the budget on the held scan_en, as it must"

# The abstract and the pin order against the final DEF: every signal pin on
# its edge, layer and box, and the supply taps on TopMetal1, five each for
# VDD_EQ and VSS and four for VDD
CHECK_ABSTRACT = python3 scripts/check_abstract.py --def $(RESULTS)/6_final.def --tap-layer TopMetal1 \
  --supply VDD:POWER:4 --supply VDD_EQ:POWER:5 --supply VSS:GROUND:5

check-abstract: $(REPORTS)/7_abstract.rpt
	@cat $<

$(REPORTS)/7_abstract.rpt: $(RESULTS)/bing_olivine.lef $(RESULTS)/bing_olivine.pins $(RESULTS)/6_final.def \
  scripts/check_abstract.py
	$(CHECK_ABSTRACT) --lef $(RESULTS)/bing_olivine.lef --pins $(RESULTS)/bing_olivine.pins > $@.new; \
	  status=$$?; cat $@.new; exit $$status
	@mv $@.new $@

# The abstract check must fail on an abstract with a pin moved to another
# layer and a supply tap taken out
check-abstract-fails: $(RESULTS)/bing_olivine.lef
	@mkdir -p $(BUILD)/tests
	sed -f tests/cases/abstract_edits.sed $< > $(BUILD)/tests/abstract_edited.lef
	@if $(CHECK_ABSTRACT) --lef $(BUILD)/tests/abstract_edited.lef --pins $(RESULTS)/bing_olivine.pins; then \
	  echo "check-abstract-fails: the check passed a bad abstract" >&2; exit 1; \
	  else echo "check-abstract-fails: the check failed the bad abstract, as it must"; fi

# Latency and skew of both trees, with the macros against their lanes: at
# the slow corner after the tree, at both corners on the final layout
CORNER_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
CORNER_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
CLOCK_SCRIPT = CLOCK_LEFS="$(LEFS)" CLOCK_RC=$(PLATFORM_DIR)/setRC.tcl openroad -no_splash -exit scripts/clock_report.tcl
CLOCK_REPORT = CLOCK_SDC=$(SDC) $(CLOCK_SCRIPT)
CLOCK_GATED_MISSES = ^clock report: [0-9]* gated branches beyond

# The final reports are run strict. A report with gated branches beyond the
# limit is still kept, because the port-latency check reads it, and
# clock-report fails on it at every run.
clock-report: $(REPORTS)/4_clock_slow.rpt $(REPORTS)/6_clock_slow.rpt $(REPORTS)/6_clock_fast.rpt
	@cat $^
	@if grep '$(CLOCK_GATED_MISSES)' $(REPORTS)/6_clock_slow.rpt $(REPORTS)/6_clock_fast.rpt >&2; then \
	  echo "clock-report: gated branches lie beyond the limit from their column's free registers" >&2; exit 1; fi

$(REPORTS)/4_clock_slow.rpt: $(RESULTS)/4_1_cts.def scripts/clock_report.tcl
	CLOCK_DEF=$< CLOCK_LIBS="$(CORNER_LIBS_slow)" CLOCK_CORNER=slow $(CLOCK_REPORT) > $(LOGS)/4_clock_slow.log 2>&1 \
	  || (tail -5 $(LOGS)/4_clock_slow.log; exit 1)
	@sed -n '/^clock report:/,$$p' $(LOGS)/4_clock_slow.log > $@
	@cat $@

$(REPORTS)/6_clock_%.rpt: $(RESULTS)/6_final.def scripts/clock_report.tcl
	@rm -f $@
	CLOCK_DEF=$< CLOCK_LIBS="$(CORNER_LIBS_$*)" CLOCK_CORNER=$* CLOCK_SPEF=$(RESULTS)/6_final_$*.spef CLOCK_GATED_STRICT=1 \
	  $(CLOCK_REPORT) > $(LOGS)/6_clock_$*.log 2>&1; status=$$?; \
	  sed -n '/^clock report:/,$$p' $(LOGS)/6_clock_$*.log > $@.new; \
	  if [ $$status -eq 0 ] || grep -q '$(CLOCK_GATED_MISSES)' $@.new; then mv $@.new $@; \
	  else rm -f $@.new; tail -5 $(LOGS)/6_clock_$*.log; exit 1; fi
	@cat $@

# Ten worst paths of each mode, setup at the slow corner and hold at the
# fast one, each corner in a session of its own
PATH_MODES   := func eqoff bist shift
PATH_CORNER_setup := slow
PATH_CORNER_hold  := fast
PATH_REPORTS := $(foreach mode,$(PATH_MODES),$(foreach check,setup hold,$(REPORTS)/7_paths_$(mode)_$(check).txt))
path_mode  = $(firstword $(subst _, ,$(1)))
path_check = $(lastword $(subst _, ,$(1)))

paths: $(PATH_REPORTS)
	@cat $^

$(REPORTS)/7_paths_%.txt: $(STAMPS)/6_final.md5 flow/paths.tcl $(CONSTRAINTS)
	$(ORFS) CORNERS=$(PATH_CORNER_$(call path_check,$*)) PATHS_MODE=$(call path_mode,$*) \
	  PATHS_CHECK=$(call path_check,$*) PATHS_SPEF=6_final_$(PATH_CORNER_$(call path_check,$*)).spef \
	  run RUN_SCRIPT=flow/paths.tcl RUN_LOG_NAME_STEM=7_paths_$* > /dev/null 2>&1 \
	  || (tail -20 $(LOGS)/7_paths_$*.log; exit 1)

# The clock report must stop on an extraction that misses a clock net
CLOCK_FAILS = $(BUILD)/clock_fails

clock-report-fails:
	@mkdir -p $(CLOCK_FAILS)
	sed -f tests/cases/clock_spef_gap.sed $(RESULTS)/6_final_slow.spef > $(CLOCK_FAILS)/6_final_slow.spef
	@test -s $(RESULTS)/6_final.def && test -s $(CLOCK_FAILS)/6_final_slow.spef
	@if CLOCK_DEF=$(RESULTS)/6_final.def CLOCK_LIBS="$(CORNER_LIBS_slow)" CLOCK_CORNER=slow \
	  CLOCK_SPEF=$(CLOCK_FAILS)/6_final_slow.spef $(CLOCK_REPORT) > $(CLOCK_FAILS)/clock_slow.log 2>&1; then \
	  echo "clock-report-fails: the report passed an extraction without cfg_clk" >&2; exit 1; fi
	@grep '^clock report:' $(CLOCK_FAILS)/clock_slow.log
	@if grep -q '^clock report: cannot read the layout: .* lack wires in' $(CLOCK_FAILS)/clock_slow.log; then \
	  echo "clock-report-fails: the report stopped on the missing wires, as it must"; \
	  else echo "clock-report-fails: the report stopped for another reason" >&2; exit 1; fi

# Power intent read back on the final layout, by OpenROAD and by the layout
# tool, a command at a time and as a whole
UPF_READ = UPF_LEFS="$(LEFS)" UPF_DEF=$(RESULTS)/6_final.def UPF_FILE=upf/bing_olivine.upf
UPF_WORK = $(BUILD)/upf

upf-readback:
	@mkdir -p $(UPF_WORK)
	$(UPF_READ) UPF_OUT=$(UPF_WORK)/openroad openroad -no_splash -exit scripts/read_upf.tcl \
	  > $(UPF_WORK)/openroad.log 2>&1
	$(UPF_READ) UPF_OUT=$(UPF_WORK)/openroad_whole UPF_WHOLE=1 openroad -no_splash -exit scripts/read_upf.tcl \
	  > $(UPF_WORK)/openroad_whole.log 2>&1
	$(UPF_READ) UPF_OUT=$(UPF_WORK)/layout UPF_REPORT_TCL=$(UPF_REPORT_TCL) $(OPENROAD_EXE) -no_splash -exit \
	  scripts/read_upf.tcl > $(UPF_WORK)/layout.log 2>&1
	$(UPF_READ) UPF_OUT=$(UPF_WORK)/layout_whole UPF_WHOLE=1 $(OPENROAD_EXE) -no_splash -exit scripts/read_upf.tcl \
	  > $(UPF_WORK)/layout_whole.log 2>&1
	@grep -h '^upf: [^ ]' $(UPF_WORK)/openroad.log $(UPF_WORK)/openroad_whole.log \
	  $(UPF_WORK)/layout.log $(UPF_WORK)/layout_whole.log | grep -v '^upf: tcl'

# Power domains of the final layout; CHECK_FINAL_DEF takes another final
# DEF, such as one of a trial layout
CHECK_DOMAINS = CHECK_LEFS="$(LEFS)" CHECK_LIBS="$(CORNER_LIBS_slow)" openroad -no_splash -exit scripts/check_domains.tcl
CHECK_FINAL_DEF ?= $(RESULTS)/6_final.def

check-domains: $(REPORTS)/6_domains.rpt

$(REPORTS)/6_domains.rpt: $(CHECK_FINAL_DEF) scripts/check_domains.tcl
	CHECK_DEF=$< $(CHECK_DOMAINS) > $(LOGS)/6_domains.log 2>&1; status=$$?; \
	  grep -v '^\[' $(LOGS)/6_domains.log; exit $$status
	@grep -v '^\[' $(LOGS)/6_domains.log > $@

# The same check on the placed layout, for CI: supplies and clamps
check-domains-placed: $(HANDOFF)/placed.def
	CHECK_DEF=$< $(CHECK_DOMAINS)

# The domain check must fail on a layout that crosses a domain unclamped,
# on one with switched diodes on nets that stay high with VDD_EQ off, and
# on clock gates and spare cells outside the domain of their names while
# it passes the sound ones beside them
check-domains-fails:
	@if CHECK_DEF=tests/cases/unclamped_crossing.def $(CHECK_DOMAINS); then \
	  echo "check-domains-fails: the check passed a bad layout" >&2; exit 1; \
	  else echo "check-domains-fails: the check failed the bad layout, as it must"; fi
	@if CHECK_DEF=tests/cases/switched_diode.def $(CHECK_DOMAINS) > $(BUILD)/switched_diode.log 2>&1; then \
	  echo "check-domains-fails: the check passed switched diodes on always-high nets" >&2; exit 1; \
	  elif [ "$$(grep -c '^MISS: antenna diode' $(BUILD)/switched_diode.log)" != 2 ]; then \
	  cat $(BUILD)/switched_diode.log; echo "check-domains-fails: the check did not name both diodes" >&2; exit 1; \
	  else echo "check-domains-fails: the check failed both switched diodes, as it must"; fi
	@if CHECK_DEF=tests/cases/misplaced_gate_spare.def $(CHECK_DOMAINS) > $(BUILD)/misplaced_gate_spare.log 2>&1; then \
	  echo "check-domains-fails: the check passed misplaced clock gates and spares" >&2; exit 1; \
	  elif [ "$$(grep -c '^MISS: clock gate u_eq/u_ffe0/u_cg_taps/' $(BUILD)/misplaced_gate_spare.log)" != 2 ] \
	  || [ "$$(grep -c '^MISS: spare cell spare_\(pair0_a_0\|aon_block_0\)_' $(BUILD)/misplaced_gate_spare.log)" != 4 ] \
	  || grep -q '^MISS: .*\(u_cg_load\|spare_pair0_a_1\)' $(BUILD)/misplaced_gate_spare.log; then \
	  cat $(BUILD)/misplaced_gate_spare.log; \
	  echo "check-domains-fails: the check did not tell the misplaced gate and spares from the sound ones" >&2; exit 1; \
	  else echo "check-domains-fails: the check failed the misplaced clock gate and spares, as it must"; fi
	@if CHECK_DEF=tests/cases/toggle_clamp.def $(CHECK_DOMAINS) > $(BUILD)/toggle_clamp.log 2>&1; then \
	  echo "check-domains-fails: the check passed a NAND clamp that a register file bit opens" >&2; exit 1; \
	  elif ! grep -q '^MISS: spare_aon_block_0_3/A is always-on but toggle_after_n ' $(BUILD)/toggle_clamp.log \
	  || grep -q '^MISS: spare_aon_block_0_2/' $(BUILD)/toggle_clamp.log; then \
	  cat $(BUILD)/toggle_clamp.log; \
	  echo "check-domains-fails: the check did not tell the clamp of the datapath reset release from the other" >&2; exit 1; \
	  else echo "check-domains-fails: the check failed the NAND gate that a register file bit opens, as it must"; fi

# Picture of the placed layout, drawn by OpenROAD from the DEF
picture: $(BUILD)/bing_olivine.png

$(BUILD)/bing_olivine.png: $(RESULTS)/3_5_place_dp.def flow/picture.tcl
	PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1

# Floorplan and scan targets of the placed design; CHECK_PLACED_DEF takes
# another placed DEF, such as one of a trial layout
CHECK = openroad -no_splash -exit scripts/check_layout.tcl
CHECK_PLACED_DEF ?= $(RESULTS)/3_5_place_dp.def

check: $(CHECK_PLACED_DEF)
	CHECK_LEFS="$(LEFS)" CHECK_DEF=$< CHECK_SETTINGS=flow/config.mk $(CHECK)

# The check must fail on a layout that breaks the targets, on two macros
# back to back with no gap, and on flops clocked through a gate whose SCE
# is not on scan_en, a gate of the other domain and a gate on the other
# clock, while it passes the sound gates in front of them
check-fails:
	@if CHECK_LEFS="$(LEFS)" CHECK_DEF=tests/cases/turned_macro.def CHECK_SETTINGS=tests/cases/turned_macro.mk \
	  $(CHECK); then echo "check-fails: the check passed a bad layout" >&2; exit 1; \
	  else echo "check-fails: the check failed the bad layout, as it must"; fi
	@mkdir -p $(BUILD)
	@if CHECK_LEFS="$(LEFS)" CHECK_DEF=tests/cases/stacked_macros.def CHECK_SETTINGS=flow/config.mk \
	  $(CHECK) > $(BUILD)/stacked_macros.log 2>&1; then \
	  echo "check-fails: the check passed two macros back to back" >&2; exit 1; \
	  elif ! grep '^MISS: u_eq/u_ram_c00/u_macro and u_eq/u_ram_c01/u_macro stand 0.000 um apart' $(BUILD)/stacked_macros.log; then \
	  echo "check-fails: the check did not find the two macros back to back" >&2; exit 1; \
	  else echo "check-fails: the check failed the macros back to back, as it must"; fi
	@if CHECK_LEFS="$(LEFS)" CHECK_DEF=tests/cases/clock_gate_faults.def CHECK_SETTINGS=flow/config.mk \
	  $(CHECK) > $(BUILD)/clock_gate_faults.log 2>&1; then \
	  echo "check-fails: the check passed flops behind faulty clock gates" >&2; exit 1; \
	  elif [ "$$(grep -c '^MISS: chain [0-9]* passes [^ ]*_reg, clocked ' $(BUILD)/clock_gate_faults.log)" != 3 ] \
	  || grep -q '^MISS: chain [0-9]* passes [^ ]*good_reg' $(BUILD)/clock_gate_faults.log; then \
	  grep '^MISS: chain' $(BUILD)/clock_gate_faults.log; \
	  echo "check-fails: the check did not tell the three faulty gates from the sound ones" >&2; exit 1; \
	  else grep '^MISS: chain [0-9]* passes [^ ]*_reg, clocked ' $(BUILD)/clock_gate_faults.log; \
	  echo "check-fails: the check failed the three faulty clock gates, as it must"; fi

clean:
	rm -rf $(BUILD)/*

# Equivalence and gate-level checks
include tools/equiv.mk
include tools/gates.mk
include tools/hierarchy.mk
include tests/gates/gates.mk

# The placed netlist is proved equal to the synthesized one, and `make equiv`
# proves that one equal to the RTL. Against the RTL the check finds no
# relation for the registers behind the clock gates that the layout clones
# after global placement, and ends without an answer.
PLACED_NETLIST      ?= $(HANDOFF)/placed.def
SYNTHESIZED_NETLIST ?= $(SYNTH)/bing_olivine.v
MOVED_GATE_DIR      := $(BUILD)/equiv/moved_gate

.PHONY: equiv-placed equiv-placed-bad

equiv-placed:
	@$(MAKE) --no-print-directory equiv NETLIST=$(PLACED_NETLIST) GOLDEN=$(SYNTHESIZED_NETLIST) \
	  EQUIV_DIR=$(BUILD)/equiv/placed

# see it fail on a swapped gate, and on a clone gate moved to another gate's
# enable. On the moved gate the check finds the difference in some runs and
# in others ends without an answer, having found no relation between the
# registers; either rejects the netlist, and the log says which.
equiv-placed-bad:
	@$(MAKE) --no-print-directory equiv-bad NETLIST=$(PLACED_NETLIST) GOLDEN=$(SYNTHESIZED_NETLIST) \
	  EQUIV_DIR=$(BUILD)/equiv/placed
	@mkdir -p $(MOVED_GATE_DIR)
	tclsh tests/cases/move_clone_gate.tcl $(PLACED_NETLIST) $(MOVED_GATE_DIR)/placed.def
	@$(MAKE) --no-print-directory equiv-bad NETLIST=$(MOVED_GATE_DIR)/placed.def \
	  GOLDEN=$(SYNTHESIZED_NETLIST) EQUIV_MUTATION= EQUIV_DIR=$(MOVED_GATE_DIR) EQUIV_BAD_EXITS="1 2"

# Unit benches and their failing cases
include tests/units/units.mk

# Picture of the placed floorplan for the run records: macros named by row
# and column, the always-on regions, the bands and the supply taps
FLOORPLAN_PICTURE = runs/floorplan.png
PYTHON_EXE ?= python3

floorplan-picture: $(RESULTS)/3_5_place_dp.def flow/floorplan_picture.py
	PICTURE_LEFS="$(filter-out %tech.lef,$(LEFS))" PICTURE_DEF=$< PICTURE_PNG=$(FLOORPLAN_PICTURE) PICTURE_WIDTH=1600 \
	$(PYTHON_EXE) flow/floorplan_picture.py

# Picture of the routed layout for the README, with the nets whose wires
# the ECOs changed against release 1.3 drawn in black
LAYOUT_PICTURE      = runs/layout.png
LAYOUT_PICTURE_NETS ?= $(if $(filter base,$(VARIANT)),$(RESULTS)/6_final_changed_nets.txt)

$(RESULTS)/6_final_changed_nets.txt: $(RESULTS)/6_final.def $(RELEASE13_HANDOFF)/final.def scripts/changed_nets.py
	python3 scripts/changed_nets.py $(RELEASE13_HANDOFF)/final.def $< > $@.new
	mv $@.new $@

layout-picture: $(RESULTS)/6_final.def flow/layout_picture.py $(LAYOUT_PICTURE_NETS)
	PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(LAYOUT_PICTURE) PICTURE_WIDTH=1100 \
	PICTURE_HIGHLIGHT="$(LAYOUT_PICTURE_NETS)" PICTURE_HIGHLIGHT_NAME="changed nets" $(PYTHON_EXE) flow/layout_picture.py

# The checks of every landing
.PHONY: ci signoff layout-picture floorplan-picture paths
ci:
	scripts/ci.sh

# The unit bench of the error monitor's period count and readback, and
# its failing case
.PHONY: monitor-unit monitor-unit-fails
MONITOR_UNIT = $(MAKE) --no-print-directory -f tests/monitor/monitor.mk MONITOR_WORK=$(abspath $(BUILD)/monitor_unit)

monitor-unit:
	$(MONITOR_UNIT) monitor-unit

monitor-unit-fails:
	$(MONITOR_UNIT) monitor-unit-fails


# Every level from a clean checkout to GDS, the whole sign-off and the
# project's own gate-level checks
SIGNOFF_JOBS := 8

SIGNOFF_LOGS := $(BUILD)/signoff_logs

# Release 1.3 is rebuilt from its release commit, and the ECOs on its
# final database give release 1.6, whose frozen check compares the two.
# Release 1.1, which the cell table and the clock checks compare with, is
# built beside them. The kit's decks around the macros and their failing
# case run beside the sign-off, on three threads each.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory release11 > $(SIGNOFF_LOGS)/release11.log 2>&1 & r11=$$!; \
	  $(MAKE) --no-print-directory release13 > $(SIGNOFF_LOGS)/release13.log 2>&1; r13=$$?; tail -2 $(SIGNOFF_LOGS)/release13.log; \
	  if [ $$r13 -eq 0 ]; then $(MAKE) --no-print-directory handoff; own=$$?; else own=1; fi; \
	  wait $$r11; r11_status=$$?; tail -5 $(SIGNOFF_LOGS)/release11.log; \
	  test $$own -eq 0 && test $$r11_status -eq 0
	$(MAKE) --no-print-directory macro-drc MACRO_DRC_THREADS=3 > $(SIGNOFF_LOGS)/macro_drc.log 2>&1 & drc=$$!; \
	  $(MAKE) --no-print-directory macro-drc-fails MACRO_DRC_THREADS=3 > $(SIGNOFF_LOGS)/macro_drc_fails.log 2>&1 & drc_fails=$$!; \
	  signoff run signoff/bing_olivine.toml -j $(SIGNOFF_JOBS) --record > $(SIGNOFF_LOGS)/signoff.log 2>&1; \
	  status=$$?; tail -40 $(SIGNOFF_LOGS)/signoff.log; \
	  wait $$drc; drc_status=$$?; wait $$drc_fails; drc_fails_status=$$?; \
	  cat $(SIGNOFF_LOGS)/macro_drc.log $(SIGNOFF_LOGS)/macro_drc_fails.log; \
	  test $$status -eq 0 && test $$drc_status -eq 0 && test $$drc_fails_status -eq 0
	$(MAKE) -k gates gates-fails check-domains check-domains-fails clock-report clock-report-fails \
	  port-latency port-latency-fails reset-slack reset-slack-fails model-arcs model-arcs-fails cell-table cell-table-fails \
	  clock-gated-fails clock-late-column-fails release13-fails eco-paths gds-layers gds-layers-fails \
	  check-views check-models-fails check-sdc-fails check-abstract-fails paths monitor-unit monitor-unit-fails sram-gate-unit sram-gate-unit-fails

# Checks of release 1.2 against release 1.1: port latency, timing model
# arcs, reset slack and gated branches
include scripts/checks12.mk

# Checks of release 1.6 against release 1.3: timing model arcs and the GDS
include scripts/checks14.mk
include scripts/gds14.mk

# The kit's DRC decks around the macros, which sign-off reads as black boxes
include scripts/macro_drc.mk

# Cells and area by group of the final layout, beside the final layout of
# release 1.1 and, once make release12 has built it, that of release 1.2,
# held to the cell targets of release 1.3. CELL_TABLE_DEF can name the
# final DEF of another layout, RELEASE12_DEF another build of release 1.2.
CELL_TABLE_DEF   ?= $(RESULTS)/6_final.def
CELL_TABLE_12    := $(wildcard $(RELEASE12_DEF))
comma            := ,
CELL_TABLE_NAMES := 1.1,$(if $(CELL_TABLE_12),1.2$(comma))1.3
CELL_TABLE        = python3 scripts/cell_table.py $(addprefix --lef ,$(LEFS))
CELL_TABLE_TESTS := $(BUILD)/tests/cell_table

.PHONY: cell-table cell-table-fails

cell-table: $(RELEASE11_RESULTS)/6_final.def $(CELL_TABLE_12) $(CELL_TABLE_DEF) scripts/cell_table.py
	@mkdir -p $(REPORTS)
	@echo "cell-table: $(CELL_TABLE_DEF) against $(RELEASE11_RESULTS)/6_final.def $(CELL_TABLE_12)"
	@$(CELL_TABLE) --names $(CELL_TABLE_NAMES) --targets --stems $(REPORTS)/7_cell_stems.rst \
	  $(RELEASE11_RESULTS)/6_final.def $(CELL_TABLE_12) $(CELL_TABLE_DEF) \
	  > $(REPORTS)/7_cell_table.rst 2> $(REPORTS)/7_cell_table.log; \
	  status=$$?; cat $(REPORTS)/7_cell_table.rst; grep -v '^cell_table: reading' $(REPORTS)/7_cell_table.log; \
	  exit $$status

# The table must pass the sound case and fail on the case with a cell that
# no LEF holds, a buffer with a synthesis name and a stray clock gate, on
# that case cut short, and on release 1.1 against the targets
cell-table-fails: $(RELEASE11_RESULTS)/6_final.def
	@mkdir -p $(CELL_TABLE_TESTS)
	@$(CELL_TABLE) --names sound --targets tests/cases/cell_table.def > $(CELL_TABLE_TESTS)/sound.rst \
	  2> $(CELL_TABLE_TESTS)/sound.log || \
	  (grep '^MISS' $(CELL_TABLE_TESTS)/sound.log; echo "cell-table-fails: the table failed the sound case" >&2; exit 1)
	sed -f tests/cases/cell_table_faults.sed tests/cases/cell_table.def > $(CELL_TABLE_TESTS)/faults.def
	@if $(CELL_TABLE) --names faults $(CELL_TABLE_TESTS)/faults.def > $(CELL_TABLE_TESTS)/faults.rst \
	  2> $(CELL_TABLE_TESTS)/faults.log; then \
	  echo "cell-table-fails: the table passed the faulty instances" >&2; exit 1; fi
	@grep '^MISS' $(CELL_TABLE_TESTS)/faults.log
	@if [ "$$(grep -c '^MISS' $(CELL_TABLE_TESTS)/faults.log)" != 3 ] \
	  || ! grep -q '^MISS: faults: u_eq/u_ffe0/_900_ is a sg13g2_nand5_1, which no LEF' $(CELL_TABLE_TESTS)/faults.log \
	  || ! grep -q '^MISS: faults: u_eq/u_ffe0/_901_ (sg13g2_buf_2) fits no group' $(CELL_TABLE_TESTS)/faults.log \
	  || ! grep -q '^MISS: faults: u_eq/u_ffe0/u_cell (sg13g2_slgcp_1) fits no group' $(CELL_TABLE_TESTS)/faults.log; then \
	  echo "cell-table-fails: the table did not tell the three faulty instances from the sound ones" >&2; exit 1; fi
	sed '/^END COMPONENTS/,$$d' tests/cases/cell_table.def > $(CELL_TABLE_TESTS)/cut.def
	@if $(CELL_TABLE) $(CELL_TABLE_TESTS)/cut.def > $(CELL_TABLE_TESTS)/cut.rst 2> $(CELL_TABLE_TESTS)/cut.log; then \
	  echo "cell-table-fails: the table passed a DEF cut short" >&2; exit 1; fi
	@grep '^MISS' $(CELL_TABLE_TESTS)/cut.log
	@grep -q '^MISS: .*cut.def: COMPONENTS does not end' $(CELL_TABLE_TESTS)/cut.log || \
	  (echo "cell-table-fails: the table stopped for another reason on the DEF cut short" >&2; exit 1)
	@if $(CELL_TABLE) --names 1.1 --targets $< > $(CELL_TABLE_TESTS)/release11.rst \
	  2> $(CELL_TABLE_TESTS)/release11.log; then \
	  echo "cell-table-fails: the table passed release 1.1 against the targets of release 1.3" >&2; exit 1; fi
	@grep '^MISS' $(CELL_TABLE_TESTS)/release11.log
	@if [ "$$(grep -c '^MISS' $(CELL_TABLE_TESTS)/release11.log)" != 2 ] \
	  || ! grep -q '^MISS: placed cells .* of 1.1: 74,4[0-9][0-9], target at most ' $(CELL_TABLE_TESTS)/release11.log \
	  || ! grep -q '^MISS: tie cells of 1.1: 2,854, target at most ' $(CELL_TABLE_TESTS)/release11.log; then \
	  echo "cell-table-fails: the table did not miss exactly the cell and tie targets on release 1.1" >&2; exit 1; fi
	@echo "cell-table-fails: the table passed the sound case and failed the faulty instances, the DEF cut short and the two targets that release 1.1 misses, as it must"
