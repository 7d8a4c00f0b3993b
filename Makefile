# Bing-Olivine build

include tools/tools.mk

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

THREADS := 8
BUILD   := build
SYNTH   := $(BUILD)/synth
STAMPS  := $(BUILD)/stamps
WORK    := $(BUILD)/orfs
RESULTS := $(WORK)/results/ihp-sg13g2/bing_olivine/base
REPORTS := $(WORK)/reports/ihp-sg13g2/bing_olivine/base
LOGS    := $(WORK)/logs/ihp-sg13g2/bing_olivine/base
HANDOFF := $(BUILD)/bing_olivine

# Design inputs
RTL         := $(sort $(wildcard rtl/*.sv))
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
  OPENROAD_EXE=$(OPENROAD_EXE) SDC_FILE=$(SDC)

.PHONY: all synth floorplan place cts route finish picture check check-fails clean FORCE

all: place picture check

# Content stamps: a stamp's date moves only when the content of its files
# does, so that a file that is touched but unchanged redoes nothing
STAMP_synth     = $(RTL) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk
STAMP_config    = flow/config.mk $(CONSTRAINTS)
STAMP_floorplan = flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/domains.tcl
STAMP_scan      = flow/scan.tcl flow/hooks/post_tapcell.tcl
STAMP_grid      = flow/pdn.tcl flow/domains.tcl flow/hooks/post_pdn.tcl
STAMP_global    = flow/domains.tcl flow/scan.tcl flow/hooks/pre_global_place.tcl \
                  flow/hooks/post_global_place.tcl
STAMP_detail    = flow/domains.tcl flow/hooks/pre_detail_place.tcl flow/hooks/post_detail_place.tcl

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

# DEF of the main stages, for sign-off and OpenROAD
DEF_STAGES := 2_1_floorplan 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_3_place_gp 3_5_place_dp

$(RESULTS)/%.def: $(STAMPS)/%.md5
	ODB_FILE=$(RESULTS)/$*.odb DEF_FILE=$@ $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(LOGS)/$*_def.log 2>&1

floorplan: $(foreach stage,$(filter 2_%,$(DEF_STAGES)),$(RESULTS)/$(stage).def)

# Placed timing at the slow corner alone, and a trial global route for congestion
place: $(foreach stage,$(DEF_STAGES),$(RESULTS)/$(stage).def) $(HANDOFF)/synth.v $(HANDOFF)/placed.def \
  $(REPORTS)/3_place_timing.rpt

$(REPORTS)/3_place_timing.rpt: $(STAMPS)/3_5_place_dp.md5 flow/report_place.tcl $(PNR_REPORT_TCL)
	$(ORFS) CORNERS=slow run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place > /dev/null
	@grep -h "^wns\|^tns" $@
	@sed -n '/Final congestion report/,/^Total/p' $(LOGS)/3_report_place.log

cts route finish:
	@echo "$@: this stage is not part of the flow yet" >&2
	@exit 1

# Picture of the placed layout, drawn by OpenROAD from the DEF
picture: $(BUILD)/bing_olivine.png

$(BUILD)/bing_olivine.png: $(RESULTS)/3_5_place_dp.def flow/picture.tcl
	PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1

# Floorplan and scan targets of the placed design
CHECK = openroad -no_splash -exit scripts/check_layout.tcl

check: $(RESULTS)/3_5_place_dp.def
	CHECK_LEFS="$(LEFS)" CHECK_DEF=$< CHECK_SETTINGS=flow/config.mk $(CHECK)

# The check must fail on a layout that breaks the targets
check-fails:
	@if CHECK_LEFS="$(LEFS)" CHECK_DEF=tests/cases/turned_macro.def CHECK_SETTINGS=tests/cases/turned_macro.mk \
	  $(CHECK); then echo "check-fails: the check passed a bad layout" >&2; exit 1; \
	  else echo "check-fails: the check failed the bad layout, as it must"; fi

clean:
	rm -rf $(BUILD)/*
