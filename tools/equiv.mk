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

# Exit codes of eqcheck that count as a rejection of the changed netlist in
# equiv-bad: 1 is a difference found. Only a case whose difference eqcheck
# finds in some runs and leaves without an answer (exit 2) in others adds 2,
# and then only a search that ended without a relation counts, never one that
# ran out of time.
EQUIV_BAD_EXITS ?= 1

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
	verdict=$$(sed -n 's/^verdict: //p' $(EQUIV_DIR)/bad/result.txt 2>/dev/null); \
	if [ $$status -eq 1 ]; then \
	  echo "equiv-bad: PASS, the changed netlist was found to differ"; \
	elif [ $$status -eq 2 ] && echo " $(EQUIV_BAD_EXITS) " | grep -q ' 2 ' \
	     && echo "$$verdict" | grep -q '^INCONCLUSIVE (exit 2): no-proof' \
	     && ! echo "$$verdict" | grep -q 'budget-exhausted'; then \
	  echo "equiv-bad: PASS, the changed netlist was rejected without an answer (eqcheck exit 2: $$verdict); a difference (exit 1) is the stronger result"; \
	else \
	  echo "equiv-bad: FAIL, expected eqcheck exit $(EQUIV_BAD_EXITS) but the check ended with exit $$status ($$verdict)" >&2; exit 1; \
	fi
