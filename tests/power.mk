POWER_DIR = build/power_ratios
POWER_NETLIST ?= build/indri_feq/6_final.v
POWER_SPEF ?= build/indri_feq/6_final.spef
POWER_WORK = $(POWER_DIR)/$(basename $(notdir $(POWER_NETLIST)))
POWER_RUNS = idle two_lines workload
POWER_SOURCES = tests/power_ratios/trace.vlt tests/power_ratios/power_window.sv tests/power_ratios/sram_clock_events.sv \
  tests/power_ratios/simulate.cpp tb/indri_feq_tb.sv

# Yosys and OpenROAD name most cells with a leading underscore, which only --trace-underscore keeps.
# Gate optimization is off because with that option it stops Verilator 5.046 with an internal error.
POWER_VERILATOR = verilator --cc --exe --build --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --trace-saif --trace-underscore -fno-gate

.PHONY: power-ratios power-ratios-estimate power-ratios-bad power-reports power-breakdown

# POWER RATIOS
# The figures for the specification's targets come from the routed netlist and its parasitics.
power-ratios:
	@test -f $(POWER_SPEF) || { echo "POWER RATIOS FAIL: no parasitics at $(POWER_SPEF)"; false; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-reports POWER_PARASITICS=$(POWER_SPEF)

# Any netlist without parasitics, for example POWER_NETLIST=build/indri_feq/1_synth.v.
power-ratios-estimate:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-reports POWER_PARASITICS=

power-reports: $(foreach run,$(POWER_RUNS),$(POWER_WORK)/$(run).saif)
	for run in $(POWER_RUNS); do \
	  NETLIST=$(POWER_NETLIST) SPEF=$(POWER_PARASITICS) SAIF=$(POWER_WORK)/$$run.saif EVENTS=$(POWER_WORK)/$$run.log \
	    sta -no_init -no_splash -exit tests/power_ratios/power.tcl > $(POWER_WORK)/$$run.rpt 2>&1 \
	    || { tail -5 $(POWER_WORK)/$$run.rpt; exit 1; }; \
	done
	python3 tests/power_ratios/ratios.py --idle $(POWER_WORK)/idle.rpt --two-lines $(POWER_WORK)/two_lines.rpt \
	  --workload $(POWER_WORK)/workload.rpt --output $(POWER_DIR)/ratios.txt

# GATE-LEVEL RUNS
# The model is built afresh: Verilator's dependency files name the sources by paths relative to the
# checkout that built it, and a model left in a shared build folder by another checkout stopped the
# build ("No rule to make target .../tests/power_ratios/simulate.cpp").
$(POWER_WORK)/model/simulate: $(POWER_NETLIST) $(CELL_MODELS) $(POWER_SOURCES)
	rm -rf $(POWER_WORK)/model
	mkdir -p $(POWER_WORK)
	$(POWER_VERILATOR) --top-module power_window --Mdir $(POWER_WORK)/model -o simulate $(POWER_SOURCES) \
	  $(POWER_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) > $(POWER_WORK)/verilator.log 2>&1 \
	  || (tail -20 $(POWER_WORK)/verilator.log; false)

# Each run leaves the switching activity of its power window, between the testbench's two marks.
$(POWER_WORK)/%.saif: $(POWER_WORK)/model/simulate tests/cases/%.ops tests/cases/%.tones tests/cases/%.egress
	$< +test=$* +saif=$@ > $(POWER_WORK)/$*.log 2>&1 || (tail -20 $(POWER_WORK)/$*.log; false)
	grep -h "^POWER WINDOW\|^SIMULATION\|^BENCH" $(POWER_WORK)/$*.log

# Fails on purpose: the idle report's standard cells draw 31% of the full-load figure. Exit code 1
# is a ratio over its limit, 2 a report that is missing or unparsed.
power-ratios-bad:
	mkdir -p $(POWER_DIR)
	python3 tests/power_ratios/ratios.py --idle tests/cases/power_idle_high_idle.rpt \
	  --two-lines tests/cases/power_idle_high_two_lines.rpt --workload tests/cases/power_idle_high_workload.rpt \
	  --output $(POWER_DIR)/ratios_bad.txt; test $$? -eq 1

# POWER BY GROUP
# Where one run's standard-cell power goes: clock network parts and the logic of each unit. The idle
# run by default; BREAKDOWN_RUN=workload gives full load.
BREAKDOWN_RUN ?= idle
power-breakdown: $(POWER_WORK)/$(BREAKDOWN_RUN).saif
	NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) SAIF=$< EVENTS=$(POWER_WORK)/$(BREAKDOWN_RUN).log \
	  sta -no_init -no_splash -exit tests/power_ratios/breakdown.tcl > $(POWER_WORK)/$(BREAKDOWN_RUN)_breakdown.rpt 2>&1 \
	  || { tail -5 $(POWER_WORK)/$(BREAKDOWN_RUN)_breakdown.rpt; exit 1; }
	grep "^BREAKDOWN" $(POWER_WORK)/$(BREAKDOWN_RUN)_breakdown.rpt
