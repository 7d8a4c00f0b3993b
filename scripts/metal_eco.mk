# Release 1.6: the ECOs on the final database of release 1.3
#
# make release13 rebuilds release 1.3 from its release commit and checks
# its final database against the release note. The first round, the ECO
# of release 1.4, takes the ID bits that change from the synthesized
# netlist of this RTL, connects 1.3's spare gates and tie cells into the
# patch, routes the changed nets alone with every other net held, and
# copies their wires into the database. The second round puts spare
# inverting gates into the nets of scan_en that come near their
# capacitance limit in shift, in the same way, which gives the final
# database of 1.5. The third round pulls apart the two macros of each pair
# that stands back to back, to the flow's MACRO_GAP_UM, and routes the nets
# that the moves touch again in the same way. The final step then writes
# the views of 1.6 as for any layout.

STAMP_metal = flow/metal_eco.tcl flow/metal_procs.tcl flow/scan_en_eco.tcl flow/macro_eco.tcl flow/metal_route.tcl flow/metal_wires.tcl flow/wires.tcl flow/domains.tcl tools/layout.mk \
  flow/hooks/pre_global_route.tcl scripts/eco_decode.py scripts/metal_eco.mk
ECO_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The start layout, redone only when its content changes
$(STAMPS)/release13.md5: $(RELEASE13_DIR)/checked
	@mkdir -p $(STAMPS)
	@md5sum $(RELEASE13_RESULTS)/6_final.odb | awk '{ print $$1 }' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESULTS)/5_4_eco_decode.tcl: $(STAMPS)/release13.md5 $(SYNTH)/bing_olivine.v scripts/eco_decode.py
	@mkdir -p $(RESULTS)
	python3 scripts/eco_decode.py --lib $(ECO_LIB) --old $(RELEASE13_HANDOFF)/final.v --new $(SYNTH)/bing_olivine.v \
	  > $@.new
	mv $@.new $@

# The ECO runs in three rounds, each routing its own nets with every other
# net held: the restart of release 1.4 on the final database of 1.3, which
# gives the final database of 1.4, the repeaters of scan_en on that, which
# give that of 1.5, then the gap between the macros. The nets and changes
# of all rounds are listed together.
ECO_ROUNDS := 5_4_restart 5_4_scan_en 5_4_macros

# The gap between the macros is the flow's MACRO_GAP_UM

# The repeaters' wires run for millimetres beside clock nets, so they are
# routed at three times the layers' spacing
ECO_SPACING_5_4_scan_en := 3
ECO_SPACING_5_4_macros  := 3

define metal_round
	$(ORFS) ECO_ROUND=$(1) $(2) run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(1) > /dev/null 2>&1 \
	  || (tail -20 $(LOGS)/$(1).log; exit 1)
	@grep '^metal_eco:\|^scan_en_eco:' $(LOGS)/$(1).log
	$(ORFS) ECO_ROUND=$(1) ECO_SPACING=$(ECO_SPACING_$(1)) run RUN_SCRIPT=flow/metal_route.tcl RUN_LOG_NAME_STEM=$(1)_route > /dev/null 2>&1 \
	  || (tail -20 $(LOGS)/$(1)_route.log; exit 1)
	@grep '^metal_route:\|DRT-0199\|Number of violations' $(LOGS)/$(1)_route.log | tail -5
	$(ORFS) ECO_ROUND=$(1) ECO_OUTPUT=$(4) run RUN_SCRIPT=flow/metal_wires.tcl RUN_LOG_NAME_STEM=$(1)_wires > /dev/null 2>&1 \
	  || (tail -20 $(LOGS)/$(1)_wires.log; exit 1)
	@grep '^metal_wires:' $(LOGS)/$(1)_wires.log
endef

# The round of the macros routes once with every other net held. Where
# that leaves pins without a way in (DRT-0073), the nets with wires beside
# those pins may make way in a second route; a second failure stops.
define macro_round
	@rm -f $(RESULTS)/$(1)_blocked.txt
	$(ORFS) ECO_ROUND=$(1) $(2) run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(1) > /dev/null 2>&1 \
	  || (tail -20 $(LOGS)/$(1).log; exit 1)
	@grep '^metal_eco:' $(LOGS)/$(1).log
	@if $(ORFS) ECO_ROUND=$(1) ECO_SPACING=$(ECO_SPACING_$(1)) run RUN_SCRIPT=flow/metal_route.tcl \
	  RUN_LOG_NAME_STEM=$(1)_route > /dev/null 2>&1; then \
	  grep '^metal_route:\|Number of violations' $(LOGS)/$(1)_route.log | tail -3; \
	elif grep -q 'DRT-0073' $(LOGS)/$(1)_route.log; then \
	  sed -n 's/.*DRT-007[34]\] No access point for \([^ ]*\) (.*/\1/p' $(LOGS)/$(1)_route.log | sort -u > $(RESULTS)/$(1)_blocked.txt; \
	  echo "macro_round: $$(wc -l < $(RESULTS)/$(1)_blocked.txt) pins without a way in:" $$(cat $(RESULTS)/$(1)_blocked.txt); \
	  $(ORFS) ECO_ROUND=$(1) $(2) ECO_BLOCKED_PINS=$(abspath $(RESULTS)/$(1)_blocked.txt) run RUN_SCRIPT=$(3) \
	    RUN_LOG_NAME_STEM=$(1) > /dev/null 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	  grep '^metal_eco: [0-9]* nets beside' $(LOGS)/$(1).log; \
	  $(ORFS) ECO_ROUND=$(1) ECO_SPACING=$(ECO_SPACING_$(1)) run RUN_SCRIPT=flow/metal_route.tcl \
	    RUN_LOG_NAME_STEM=$(1)_route > /dev/null 2>&1 || { tail -20 $(LOGS)/$(1)_route.log; exit 1; }; \
	  grep '^metal_route:\|Number of violations' $(LOGS)/$(1)_route.log | tail -3; \
	else tail -20 $(LOGS)/$(1)_route.log; exit 1; fi
	$(ORFS) ECO_ROUND=$(1) ECO_OUTPUT=$(4) run RUN_SCRIPT=flow/metal_wires.tcl RUN_LOG_NAME_STEM=$(1)_wires > /dev/null 2>&1 \
	  || (tail -20 $(LOGS)/$(1)_wires.log; exit 1)
	@grep '^metal_wires:' $(LOGS)/$(1)_wires.log
endef

$(STAMPS)/5_4_eco.done: $(STAMPS)/release13.md5 $(RESULTS)/5_4_eco_decode.tcl $(STAMPS)/metal.md5 $(STAMPS)/config.md5
	@mkdir -p $(RESULTS) $(LOGS)
	$(call metal_round,5_4_restart,ECO_BASE_ODB=$(abspath $(RELEASE13_RESULTS)/6_final.odb) \
	  ECO_DECODE_TCL=$(abspath $(RESULTS)/5_4_eco_decode.tcl),flow/metal_eco.tcl,5_4_restart)
	$(call metal_round,5_4_scan_en,ECO_START=5_4_restart ECO_BASE_SPEF=$(abspath $(RELEASE13_RESULTS)/6_final_slow.spef) \
	  ECO_BASE_DEF=$(abspath $(RELEASE13_RESULTS)/6_final.def) ECO_SLOW_LIBS="$(CORNER_LIBS_slow)",flow/scan_en_eco.tcl,5_4_scan_en)
	$(call macro_round,5_4_macros,ECO_START=5_4_scan_en,flow/macro_eco.tcl,5_4_eco)
	cat $(foreach round,$(ECO_ROUNDS),$(RESULTS)/$(round)_nets.txt) | sort -u > $(RESULTS)/5_4_eco_nets.txt
	cat $(foreach round,$(ECO_ROUNDS),$(RESULTS)/$(round)_changes.rpt) > $(RESULTS)/5_4_eco_changes.rpt
	cat $(foreach round,$(ECO_ROUNDS),$(REPORTS)/$(round)_nets.rpt) > $(REPORTS)/5_4_eco_nets.rpt
	cp $(RELEASE13_RESULTS)/5_4_eco.sdc $(RESULTS)/5_4_eco.sdc
	@md5sum $(RESULTS)/5_4_eco.odb > $(STAMPS)/5_4_eco.new
	@cmp -s $(STAMPS)/5_4_eco.new $(STAMPS)/5_4_eco.md5 || cp $(STAMPS)/5_4_eco.new $(STAMPS)/5_4_eco.md5
	@touch $@

$(STAMPS)/5_4_eco.md5: $(STAMPS)/5_4_eco.done ;

# The three new paths in every mode at both corners, and the ports whose
# paths pass a changed net, which the comparison of the timing models with
# release 1.3's may find changed: a net whose connections changed, or a
# data net whose capacitance the new wires changed. Clock nets are left
# out, so that a clock that the new wires slow is found by the comparison.
ECO_PATH_MODES   := func eqoff bist shift
ECO_PATH_CORNERS := slow fast
ECO_PATH_REPORTS := $(foreach mode,$(ECO_PATH_MODES),$(foreach corner,$(ECO_PATH_CORNERS),$(REPORTS)/7_eco_paths_$(mode)_$(corner).rpt))

# Nets that the new wires pass close enough to change their capacitance
# by half a femtofarad or more, about 3 um of wire
$(RESULTS)/5_4_eco_capacitance.txt: $(STAMPS)/6_final.md5 $(STAMPS)/release13.md5 scripts/spef_changes.py
	python3 scripts/spef_changes.py --min-ff 0.5 $(RELEASE13_RESULTS)/6_final.spef $(RESULTS)/6_final.spef > $@.new
	mv $@.new $@

define eco_paths
$(REPORTS)/7_eco_paths_$(1)_$(2).rpt: constraints/$(1).sdc $(STAMPS)/6_final.md5 flow/eco_paths.tcl \
  $(RESULTS)/5_4_eco_capacitance.txt
	$(ORFS) CORNERS=$(2) VIEW_MODE=$(1) VIEW_SPEF=$$(SPEF_$(2)) run RUN_SCRIPT=flow/eco_paths.tcl \
	  RUN_LOG_NAME_STEM=7_eco_paths_$(1)_$(2) > /dev/null 2>&1 || (tail -20 $(LOGS)/7_eco_paths_$(1)_$(2).log; exit 1)
	@grep '^eco_paths:' $(LOGS)/7_eco_paths_$(1)_$(2).log | tail -1
endef
$(foreach mode,$(ECO_PATH_MODES),$(foreach corner,$(ECO_PATH_CORNERS),$(eval $(call eco_paths,$(mode),$(corner)))))

$(RESULTS)/patched_ports.txt: $(ECO_PATH_REPORTS)
	@test -n "$^"
	@awk 'FNR == 1 { on = 0 } /^Ports whose paths pass a changed net/ { on = 1; next } on && NF { print }' $^ \
	  | sort -u -k1,1 > $@.new
	@echo "# ports whose paths pass a net that the metal-only ECO changed" > $@
	@cat $@.new >> $@ && rm $@.new
	@echo "patched ports: $$(grep -vc '^#' $@) in $@"

# Every new path is timed in func at both corners and meets setup and hold
# wherever it is timed
.PHONY: eco-paths
eco-paths: $(ECO_PATH_REPORTS) $(RESULTS)/patched_ports.txt
	@cat $(ECO_PATH_REPORTS) | grep -v '^Ports\|#' | grep ' setup \| hold '
	@if grep -h ' \(setup\|hold\) *-[0-9.]* ' $(ECO_PATH_REPORTS); then \
	  echo "eco-paths: a new path misses its slack" >&2; exit 1; fi
	@if grep -h ' \(setup\|hold\) *not timed' $(REPORTS)/7_eco_paths_func_slow.rpt $(REPORTS)/7_eco_paths_func_fast.rpt; then \
	  echo "eco-paths: a new path is not timed in func" >&2; exit 1; fi
	@echo "eco-paths: the three new paths meet setup and hold wherever they are timed, and are timed in func"
