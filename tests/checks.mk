CHECKS_DIR = build/checks
NETLIST ?= build/indri_feq/1_synth.v
PLACED_DB ?= build/indri_feq/3_place.odb
SCAN_NETLIST ?= $(CHECKS_DIR)/3_place.v

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS = $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CELL_MODELS = $(CHECKS_DIR)/cells.v tests/scan_shift/cell_models.v
VERILATOR = verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL

.PHONY: checks checks-bad four-state four-state-bad gating-share gating-share-bad scan-shift scan-shift-bad scan-shift-race-bad \
  bist-netlist bist-netlist-bad

checks: four-state gating-share scan-shift bist-netlist

checks-bad: four-state-bad gating-share-bad scan-shift-bad bist-netlist-bad clock-tree-bad utilization-bad routing-layers-bad \
  power-ratios-bad test-mode-outputs-bad func-equivalence-bad bist-netlist-faults-bad views-check-bad \
  antenna-strict-bad sram-pin-bad

# NETLIST MODELS
# Cells as their Liberty functions describe them, less the clock gates and lockup latches
# that tests/scan_shift/cell_models.v gives.
$(CHECKS_DIR)/cells.v:
	mkdir -p $(CHECKS_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
	  delete sg13g2_dlhq_1 sg13g2_dllrq_1; opt_clean; write_verilog -noattr $@"

$(CHECKS_DIR)/3_place.v: $(PLACED_DB)
	mkdir -p $(CHECKS_DIR)
	echo "read_db $<; write_verilog $@" | openroad -no_init -exit -threads 2 /dev/stdin

# FOUR-STATE
four-state:
	tests/four_state/run

# Fails on purpose: a top without pads that puts jtag_tdo on a tri-state pad with an open enable.
four-state-bad:
	! tests/four_state/run tests/cases/four_state_open_enable.sv $(filter-out rtl/indri_feq.sv,$(wildcard rtl/*.sv))

# GATING SHARE
gating-share:
	tests/gating_share $(NETLIST)

# Fails on purpose: eight flops, three of them gated.
gating-share-bad:
	! tests/gating_share tests/cases/gating_share_low.v

# SCAN SHIFT
# Traces the chains of netlist $(1) and builds the shift bench for them in $(2).
define scan_shift_build
	mkdir -p $(2)
	NETLIST=$(1) TOP=indri_feq CHAINS=$(2)/chains sta -no_init -no_splash -exit tests/scan_shift/trace_chains.tcl
	$(VERILATOR) --top-module scan_shift_tb --Mdir $(2) -o scan_shift_tb tests/scan_shift/scan_shift_tb.sv $(1) \
	  $(CELL_MODELS) $(SRAM_MODELS) > $(2)/verilator.log 2>&1 || (tail -20 $(2)/verilator.log; false)
endef

# Shifts through the chains built in $(1) once for each order of the four clock pins, 1 ns apart.
SKEW_ORDERS = 0123 0132 0213 0231 0312 0321 1023 1032 1203 1230 1302 1320 2013 2031 2103 2130 2301 2310 3012 3021 3102 3120 3201 3210

define scan_shift_run
	for skew in $(SKEW_ORDERS); do xargs -a $(1)/chains $(1)/scan_shift_tb +skew=$$skew || exit 1; done
endef

scan-shift: $(SCAN_NETLIST) $(CHECKS_DIR)/cells.v
	$(call scan_shift_build,$(SCAN_NETLIST),$(CHECKS_DIR)/scan_shift)
	$(call scan_shift_run,$(CHECKS_DIR)/scan_shift)

# Fails on purpose: one flop of a short chain has its scan enable tied low.
scan-shift-bad: scan-shift-race-bad $(CHECKS_DIR)/cells.v
	$(call scan_shift_build,tests/cases/scan_shift_open_enable.v,$(CHECKS_DIR)/scan_shift_bad)
	! ( $(call scan_shift_run,$(CHECKS_DIR)/scan_shift_bad) )

# Fails on purpose: lockup latches that open at the capture edge of the flop after them.
scan-shift-race-bad: $(CHECKS_DIR)/cells.v
	$(call scan_shift_build,tests/cases/scan_shift_lockup_race.v,$(CHECKS_DIR)/scan_shift_race)
	! ( $(call scan_shift_run,$(CHECKS_DIR)/scan_shift_race) )

# BIST ON A NETLIST
# Builds the BIST bench for netlist $(1) in $(2), with the memory models $(3).
define bist_build
	mkdir -p $(2)
	$(VERILATOR) --top-module bist_tb --Mdir $(2) -o bist_tb tests/bist_netlist/bist_tb.sv $(1) $(CELL_MODELS) $(3) \
	  > $(2)/verilator.log 2>&1 || (tail -20 $(2)/verilator.log; false)
endef

bist-netlist: $(NETLIST) $(CHECKS_DIR)/cells.v
	$(call bist_build,$(NETLIST),$(CHECKS_DIR)/bist_netlist,$(SRAM_MODELS))
	$(CHECKS_DIR)/bist_netlist/bist_tb

# Fails on purpose: every macro's model loses address bit 4.
bist-netlist-bad: $(NETLIST) $(CHECKS_DIR)/cells.v
	$(call bist_build,$(NETLIST),$(CHECKS_DIR)/bist_netlist_bad,$(filter-out %core_behavioral_bm_bist.v,$(SRAM_MODELS)) \
	  tests/cases/bist_address_fault.v)
	! $(CHECKS_DIR)/bist_netlist_bad/bist_tb
