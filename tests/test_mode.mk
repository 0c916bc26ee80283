TEST_MODE_DIR = $(CHECKS_DIR)/test_mode
FROZEN_RTL = tests/cases/egress_tx_frozen.sv tests/cases/jtag_tap_frozen.sv tests/cases/indri_core_frozen.sv

# The RTL, or the netlist that NETLIST names on the command line or in the environment.
TEST_MODE_NETLIST = $(filter command line environment,$(origin NETLIST))
TEST_MODE_SOURCES = $(if $(TEST_MODE_NETLIST),$(NETLIST),$(RTL))
TEST_MODE_BENCH = $(TEST_MODE_DIR)/$(if $(TEST_MODE_NETLIST),outputs_netlist,outputs_rtl)

.PHONY: test-mode-outputs test-mode-outputs-bad func-equivalence func-equivalence-bad

# TEST-MODE OUTPUTS
# Builds the test-mode bench for sources $(1) in $(2).
define test_mode_build
	mkdir -p $(2)
	$(VERILATOR) --top-module test_mode_tb --Mdir $(2) -o test_mode_tb tests/test_mode/test_mode_tb.sv $(1) \
	  $(CELL_MODELS) $(SRAM_MODELS) > $(2)/verilator.log 2>&1 || (tail -20 $(2)/verilator.log; false)
endef

test-mode-outputs: $(CHECKS_DIR)/cells.v
	$(call test_mode_build,$(TEST_MODE_SOURCES),$(TEST_MODE_BENCH))
	$(TEST_MODE_BENCH)/test_mode_tb

# Fails on purpose: the frozen RTL, whose eg_data and jtag_tdo also change after falling edges.
test-mode-outputs-bad: $(CHECKS_DIR)/cells.v
	$(call test_mode_build,$(filter-out rtl/egress_tx.sv rtl/jtag_tap.sv rtl/indri_core.sv,$(RTL)) $(FROZEN_RTL),$(TEST_MODE_DIR)/outputs_bad)
	$(TEST_MODE_DIR)/outputs_bad/test_mode_tb > $(TEST_MODE_DIR)/outputs_bad/run.log 2>&1; status=$$?; \
	  cat $(TEST_MODE_DIR)/outputs_bad/run.log; test $$status -ne 0 \
	  && grep -q "eg_data changed [0-9]* times after a falling edge" $(TEST_MODE_DIR)/outputs_bad/run.log \
	  && grep -q "jtag_tdo changed [0-9]* times after a falling edge" $(TEST_MODE_DIR)/outputs_bad/run.log

# FUNCTIONAL EQUIVALENCE
func-equivalence:
	tests/test_mode/equivalence $(TEST_MODE_DIR)/equivalence

# Fails on purpose: a TAP that launches TDO from the rising-edge bit in functional use as well.
func-equivalence-bad:
	mkdir -p $(TEST_MODE_DIR)
	JTAG_TAP=tests/cases/jtag_tap_rising_tdo.sv tests/test_mode/equivalence $(TEST_MODE_DIR)/equivalence_bad \
	  > $(TEST_MODE_DIR)/equivalence_bad.log 2>&1; status=$$?; \
	  cat $(TEST_MODE_DIR)/equivalence_bad.log; test $$status -ne 0 \
	  && grep -q "^jtag_tap: counterexample" $(TEST_MODE_DIR)/equivalence_bad.log
