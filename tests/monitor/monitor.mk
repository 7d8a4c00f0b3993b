# Unit check of the error monitor's period count and readback

# Standalone use: make -f tests/monitor/monitor.mk monitor-unit
ifeq ($(origin GATES_SIM),undefined)
include tools/gates.mk
endif

PDK_ROOT ?= /opt/pdk

MONITOR_WORK  ?= build/monitor_unit
MONITOR_TOP    = monitor_unit_tb
MONITOR_CELLS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
MONITOR_FILES  = rtl/bo_clock_gate.sv rtl/bo_win.sv rtl/bo_rdbk.sv rtl/bo_regs.sv $(MONITOR_CELLS) \
                 tests/monitor/monitor_unit_tb.sv

# the simulator command for a work folder, with the file list in it
monitor_sim = $(subst {work},$(1),$(subst {seed},1,$(subst {top},$(MONITOR_TOP),$(subst {files},$(1)/files.f,$(GATES_SIM)))))

# Run the bench in folder $(1) with the plusargs $(2); the verdict is the
# bench's last line and the simulator's exit code
define monitor_run
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(abspath $(MONITOR_FILES)) $(2) > $(1)/files.f
	@echo "monitor-unit: simulating $(MONITOR_TOP) in $(1)"
	@{ cd $(1) && $(call monitor_sim,$(abspath $(1))); echo $$? > $(abspath $(1))/exit_code; } 2>&1 | tee $(1)/simulation.log
	@if [ "$$(cat $(1)/exit_code)" = 0 ] && grep -q '^monitor unit: PASS' $(1)/simulation.log; then \
	  echo "monitor-unit: PASS"; \
	else echo "monitor-unit: FAIL (exit code $$(cat $(1)/exit_code))"; exit 1; fi
endef

.PHONY: monitor-unit monitor-unit-fails

MONITOR_PLUSARGS ?=

monitor-unit:
	$(call monitor_run,$(MONITOR_WORK),$(MONITOR_PLUSARGS))

# The bench must fail a register file that sign-extends the monitor values,
# by its own checks and not by a crash
MONITOR_PLANTED = $(MONITOR_WORK)_planted

monitor-unit-fails:
	@if $(MAKE) --no-print-directory -f tests/monitor/monitor.mk monitor-unit \
	  MONITOR_WORK=$(MONITOR_PLANTED) MONITOR_PLUSARGS=+plant_sign_extension; then \
	  echo "monitor-unit-fails: the bench passed a sign-extending register file" >&2; exit 1; \
	elif grep -Eq '^monitor unit: FAIL, [0-9]+ errors' $(MONITOR_PLANTED)/simulation.log; then \
	  echo "monitor-unit-fails: the bench failed the planted sign extension, as it must"; \
	else echo "monitor-unit-fails: the planted run did not reach the bench's verdict" >&2; exit 1; fi
