# Unit benches

# Standalone use: make -f tests/units/units.mk sram-gate-unit
ifeq ($(origin GATES_SIM),undefined)
include tools/gates.mk
endif

PDK_ROOT ?= /opt/pdk

UNITS_WORK  ?= $(or $(BUILD),build)/units
UNITS_CELLS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
UNITS_MACRO  = tb/bo_sram_fault_pkg.sv tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv

# the simulator command for a top $(1) and a work folder $(2)
units_sim = $(subst {work},$(2),$(subst {seed},1,$(subst {top},$(1),$(subst {files},$(2)/files.f,$(GATES_SIM)))))

# Run top $(1) on the files $(2) in folder $(3), expecting the bench's last
# line to start with $(4); the verdict is that line and the exit code
define units_run
	@rm -rf $(3) && mkdir -p $(3)
	@printf '%s\n' $(abspath $(2)) > $(3)/files.f
	@echo "$(1): simulating in $(3)"
	@{ cd $(3) && $(call units_sim,$(1),$(abspath $(3))); echo $$? > $(abspath $(3))/exit_code; } 2>&1 | tee $(3)/simulation.log
	@if [ "$$(cat $(3)/exit_code)" = 0 ] && grep -q '^$(4): PASS' $(3)/simulation.log; then \
	  echo "$(1): PASS"; \
	else echo "$(1): FAIL (exit code $$(cat $(3)/exit_code))"; exit 1; fi
endef

.PHONY: sram-gate-unit sram-gate-unit-fails

# Read register of the macro wrapper and its clock gate
SRAM_GATE_TOP    = sram_gate_tb
SRAM_GATE_WORK  ?= $(UNITS_WORK)/sram_gate
SRAM_GATE_RTL   ?= rtl/bo_sram_2p.sv
SRAM_GATE_FILES  = $(UNITS_CELLS) $(UNITS_MACRO) rtl/bo_clock_gate.sv $(SRAM_GATE_RTL) tests/units/sram_gate_tb.sv

sram-gate-unit:
	$(call units_run,$(SRAM_GATE_TOP),$(SRAM_GATE_FILES),$(SRAM_GATE_WORK),sram gate unit)

# Plant each change of the gate's reset term in a copy of the wrapper. The
# bench must fail both by its own checks, so a crash or a pattern that no
# longer matches the source fails this target.
SRAM_GATE_TERM    = read_pending | !rst_n

sram-gate-unit-fails:
	@test "$$(grep -cF '$(SRAM_GATE_TERM)' rtl/bo_sram_2p.sv)" = 1 || \
	  { echo "sram-gate-unit-fails: '$(SRAM_GATE_TERM)' is not in rtl/bo_sram_2p.sv exactly once" >&2; exit 1; }
	@for plant in inverted stuck; do \
	  case $$plant in \
	    inverted) term='read_pending | rst_n' ;; \
	    stuck)    term="read_pending | 1'b1" ;; \
	  esac; \
	  work=$(UNITS_WORK)/sram_gate_$$plant; \
	  rm -rf $$work && mkdir -p $$work; \
	  sed "s/read_pending | !rst_n/$$term/" rtl/bo_sram_2p.sv > $$work/bo_sram_2p.sv; \
	  if ! grep -qF "$$term" $$work/bo_sram_2p.sv || cmp -s rtl/bo_sram_2p.sv $$work/bo_sram_2p.sv; then \
	    echo "sram-gate-unit-fails: the $$plant term was not planted" >&2; exit 1; fi; \
	  echo "sram-gate-unit-fails: enable term '$$term' planted in $$work/bo_sram_2p.sv"; \
	  if $(MAKE) --no-print-directory -f tests/units/units.mk sram-gate-unit \
	    SRAM_GATE_WORK=$$work/run SRAM_GATE_RTL=$$work/bo_sram_2p.sv UNITS_WORK=$(UNITS_WORK); then \
	    echo "sram-gate-unit-fails: the bench passed the $$plant term" >&2; exit 1; \
	  elif grep -Eq '^sram gate unit: FAIL, [0-9]+ errors' $$work/run/simulation.log; then \
	    echo "sram-gate-unit-fails: the bench failed the $$plant term, as it must"; \
	  else echo "sram-gate-unit-fails: the $$plant run did not reach the bench's verdict" >&2; exit 1; fi; \
	done
