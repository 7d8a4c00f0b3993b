# Release 1.1: the error monitor, as a functional ECO on release 1.0

# The change to the sources of release 1.0, which stay as they are
ECO_VARIANT := eco1
ECO_PATCH   := eco/error_monitor.patch
ECO_SRC     := $(BUILD)/$(ECO_VARIANT)/src
BASE_RESULTS := $(WORK)/results/ihp-sg13g2/bing_olivine/base

# The run of the run table that the 1.1 layout comes from
ECO_LAYOUT_RUN := ECO run 1 on routed run 20

.PHONY: eco eco-sources eco-checks eco-monitor-unit eco-monitor-unit-fails

# Release 1.1 from the routed database of release 1.0
eco: handoff eco-sources
	$(MAKE) --no-print-directory VARIANT=$(ECO_VARIANT) LAYOUT_RUN="$(ECO_LAYOUT_RUN)" handoff

# The project's checks on release 1.1: its layout and views, and the
# gate-level benches of the patched copy on its final netlist
ECO_MAKE = $(MAKE) --no-print-directory VARIANT=$(ECO_VARIANT) LAYOUT_RUN="$(ECO_LAYOUT_RUN)" \
  GATES_RUN="$(GATES_PYTHON) $(ECO_SRC)/tests/gates/run_check.py" \
  GATES_MACRO=$(ECO_SRC)/tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv GATES_WORK=$(BUILD)/$(ECO_VARIANT)/gates

eco-checks: eco eco-monitor-unit eco-monitor-unit-fails
	$(ECO_MAKE) gates check-domains final-clock-report check-views paths leaf-latency

# The unit bench of the period count and the readback, in the patched copy
ECO_UNIT = $(MAKE) --no-print-directory -C $(ECO_SRC) -f tests/monitor/monitor.mk \
  MONITOR_WORK=$(abspath $(BUILD)/$(ECO_VARIANT)/monitor_unit)

eco-monitor-unit: eco-sources
	$(ECO_UNIT) monitor-unit

eco-monitor-unit-fails: eco-sources
	$(ECO_UNIT) monitor-unit-fails

# A copy of rtl, tb, tests and design.json with the patch applied. The
# copy's design.json names its own RTL and bench.
eco-sources: $(ECO_SRC)/.done

$(ECO_SRC)/.done: $(ECO_PATCH) design.json $(wildcard rtl/*.sv tb/*.sv tests/gates/* tests/cases/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	sed -i -e 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json
	@echo "eco: sources of release 1.1 in $(ECO_SRC)"
	@touch $@

ifneq ($(VARIANT),base)

# Cone copy: the new and changed registers of the resynthesized netlist
# against the registers of the routed database, and the edit list that
# gives the database their fan-in cones. Each monitor's cells are placed
# as if they lay in its pair's combiner, beside which they go.
ECO_EDITS := $(BUILD)/$(VARIANT)/edits.tcl
ECO_CONES = python3 scripts/eco_cones.py --top bing_olivine --inserted 'scan_out*' \
  --liberty $(CORNER_LIBS_slow) \
  --anchor u_eq/u_mon0=u_eq/u_comb0 --anchor u_eq/u_mon1=u_eq/u_comb1 \
  --anchor u_eq/u_mon2=u_eq/u_comb2 --anchor u_eq/u_mon3=u_eq/u_comb3

$(ECO_EDITS): $(SYNTH)/bing_olivine.v $(BASE_RESULTS)/6_final.v $(BASE_RESULTS)/6_final.def scripts/eco_cones.py
	@mkdir -p $(LOGS) $(REPORTS)
	$(ECO_CONES) --new $(SYNTH)/bing_olivine.v --base $(BASE_RESULTS)/6_final.v --def $(BASE_RESULTS)/6_final.def \
	  --edits $@.new --report $(REPORTS)/5_5_cones.txt > $(LOGS)/5_5_cones.log 2>&1 \
	  || (tail -5 $(LOGS)/5_5_cones.log; exit 1)
	@tail -1 $(LOGS)/5_5_cones.log
	@mv $@.new $@

# The functional ECO on the routed database of release 1.0: the cones,
# their places, clock leaves and scan, and the incremental route. It
# writes the routed database that the timing ECO of release 1.0 takes.
# The new cells spread to this density around the cells of release 1.0,
# which fill band B of the pair columns to 43 to 51%
ECO_PLACE_DENSITY := 0.65

# A leaf's registers lie within a box of this side, in um, so that the
# leaf's slew stays well within the clock slew limit of 150 ps
ECO_LEAF_SPAN := 40

STAMP_functional = eco/eco.mk flow/functional_eco.tcl flow/domains.tcl flow/clock.tcl flow/scan.tcl $(ECO_EDITS)

# The edit list is made before its checksum is taken
$(STAMPS)/functional.md5: $(ECO_EDITS)

$(STAMPS)/5_5_functional.done: $(STAMPS)/functional.md5 $(STAMPS)/config.md5 $(BASE_RESULTS)/6_final.odb
	@mkdir -p $(RESULTS) $(LOGS)
	cp $(BASE_RESULTS)/6_final.odb $(RESULTS)/5_5_base.odb
	cp $(BASE_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	$(ORFS) ECO_EDITS=$(ECO_EDITS) ECO_PREFIX=$(VARIANT)_ ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) ECO_LEAF_SPAN=$(ECO_LEAF_SPAN) \
	  run RUN_SCRIPT=flow/functional_eco.tcl RUN_LOG_NAME_STEM=5_5_functional_eco
	@md5sum $(RESULTS)/5_route.odb > $(STAMPS)/5_5_functional.new
	@cmp -s $(STAMPS)/5_5_functional.new $(STAMPS)/5_5_functional.md5 \
	  || cp $(STAMPS)/5_5_functional.new $(STAMPS)/5_5_functional.md5
	@touch $@

$(STAMPS)/5_5_functional.md5: $(STAMPS)/5_5_functional.done ;

# The clock report of the final layout; the ECO builds no tree of its own,
# so the report after the tree belongs to release 1.0
final-clock-report: $(REPORTS)/6_clock_slow.rpt $(REPORTS)/6_clock_fast.rpt
	@cat $^

# Clock latency of the new leaves against the registers of their columns,
# at the slow corner on the final layout
leaf-latency: $(REPORTS)/6_leaf_latency.txt

$(REPORTS)/6_leaf_latency.txt: $(STAMPS)/6_final.md5 flow/leaf_latency.tcl
	$(ORFS) CORNERS=slow run RUN_SCRIPT=flow/leaf_latency.tcl RUN_LOG_NAME_STEM=6_leaf_latency > /dev/null 2>&1 \
	  || (tail -20 $(LOGS)/6_leaf_latency.log; exit 1)
	@cat $@

endif
