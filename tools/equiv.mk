# Equivalence of a netlist with the RTL or with a golden netlist

EQUIV_TOP     ?= bing_olivine
EQUIV_RTL     ?= $(sort $(wildcard rtl/*.sv))
EQUIV_CLOCKS  ?= eq_clk cfg_clk
EQUIV_STAGES  ?= build/synth/new/stages
EQUIV_DIR     ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL    ?= 300
EQUIV_SCAN    ?= auto

EQUIV_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
EQUIV_SRAM     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
EQUIV_LIBERTY  ?= $(EQUIV_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(EQUIV_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_LEF      ?= $(EQUIV_PLATFORM)/lef/sg13g2_tech.lef \
                  $(EQUIV_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(EQUIV_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

EQUIV_MUTATION ?= tests/cases/netlist_mutant.sed

equiv_check = tools/equiv/check.sh --top $(EQUIV_TOP) --stages $(EQUIV_STAGES) \
  --clocks "$(EQUIV_CLOCKS)" --liberty "$(EQUIV_LIBERTY)" --lef "$(EQUIV_LEF)" \
  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) --scan $(EQUIV_SCAN)

.PHONY: equiv equiv-bad

# prove NETLIST equal to the RTL, or to the netlist GOLDEN where it is given
equiv:
	@test -n "$(NETLIST)" || { echo "equiv: set NETLIST to the netlist to check" >&2; exit 2; }
	@$(equiv_check) --netlist $(NETLIST) $(if $(GOLDEN),--golden $(GOLDEN)) \
	  --work $(EQUIV_DIR)/check -- $(EQUIV_RTL)

# see the check fail on NETLIST with one gate swapped, or on NETLIST as it
# stands where EQUIV_MUTATION is empty
equiv-bad:
	@test -n "$(NETLIST)" || { echo "equiv-bad: set NETLIST to the netlist to mutate" >&2; exit 2; }
	@status=0; \
	$(equiv_check) --netlist $(NETLIST) $(if $(GOLDEN),--golden $(GOLDEN)) \
	  $(if $(EQUIV_MUTATION),--mutation $(EQUIV_MUTATION)) \
	  --work $(EQUIV_DIR)/bad -- $(EQUIV_RTL) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "equiv-bad: PASS, the changed netlist was found to differ"; \
	else \
	  echo "equiv-bad: FAIL, expected a difference but the check ended with exit $$status" >&2; exit 1; \
	fi
