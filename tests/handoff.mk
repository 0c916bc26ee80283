HANDOFF_DIR ?= build/handoff
HANDOFF_JOBS ?= 4
VIEWS_DIR ?= $(BUILD_DIR)/views

.PHONY: power-figures bist-netlist-faults bist-netlist-faults-bad views-check views-check-bad egress-timing

# POWER FIGURES
# The power-ratios runs and the peak run, each with its share of full load.
power-figures:
	@test -f $(POWER_SPEF) || { echo "POWER FIGURES FAIL: no parasitics at $(POWER_SPEF)"; false; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-reports POWER_PARASITICS=$(POWER_SPEF) \
	  POWER_RUNS="idle two_lines workload peak"
	python3 tests/power_ratios/ratios.py --idle $(POWER_WORK)/idle.rpt --two-lines $(POWER_WORK)/two_lines.rpt \
	  --workload $(POWER_WORK)/workload.rpt --peak $(POWER_WORK)/peak.rpt --output $(POWER_DIR)/figures.txt

# BIST STUCK BITS
# One run per macro, each with one stuck bit from the case file (macro, address, bit, stuck value).
# The bench checks that the macro logs exactly that address and bit and that the other eleven pass.
BIST_FAULTS_DIR = $(HANDOFF_DIR)/bist_faults
BIST_FAULTS = tests/cases/bist_stuck_bits.txt

bist-netlist-faults bist-netlist-faults-bad: NETLIST = $(BUILD_DIR)/6_final.v

bist-netlist-faults: $(CHECKS_DIR)/cells.v
	@test -f $(NETLIST) || { echo "BIST FAULTS FAIL: no netlist at $(NETLIST)"; false; }
	$(call bist_build,$(NETLIST),$(BIST_FAULTS_DIR),$(SRAM_MODELS))
	test $$(cut -d" " -f1 $(BIST_FAULTS) | sort -u | wc -l) -eq 12
	xargs -P $(HANDOFF_JOBS) -L 1 tests/bist_netlist/stuck_bit $(BIST_FAULTS_DIR) < $(BIST_FAULTS) \
	  || { echo "BIST FAULTS FAIL: see $(BIST_FAULTS_DIR)/macro_*.log"; false; }
	@echo "BIST FAULTS PASS: 12 macros, each logged its own stuck bit and no other"

# Fails on purpose: the macro models lose address bit 4, so u_coef3 first fails at address 16
# rather than at its stuck bit, and every other macro fails too.
bist-netlist-faults-bad: $(CHECKS_DIR)/cells.v
	@test -f $(NETLIST) || { echo "BIST FAULTS FAIL: no netlist at $(NETLIST)"; false; }
	$(call bist_build,$(NETLIST),$(BIST_FAULTS_DIR)_bad,$(filter-out %core_behavioral_bm_bist.v,$(SRAM_MODELS)) \
	  tests/cases/bist_address_fault.v)
	! grep '^3 ' $(BIST_FAULTS) | xargs -L 1 tests/bist_netlist/stuck_bit $(BIST_FAULTS_DIR)_bad > $(BIST_FAULTS_DIR)_bad/verdict.log
	grep -q '^BIST FAULTS FAIL: macro 3' $(BIST_FAULTS_DIR)_bad/verdict.log

# HAND-OFF VIEWS
# Every view of make views must exist and load: the abstract and each Liberty on a test top, the
# netlist with each SPEF and each SDC, and the GDS.
VIEWS = indri_feq.gds indri_feq.lef indri_feq.v indri_feq_slow.lib indri_feq_typ.lib indri_feq_fast.lib \
  indri_feq_slow.spef indri_feq_typ.spef indri_feq_fast.spef indri_feq_func.sdc indri_feq_shift.sdc indri_feq_bist.sdc
VIEWS_CHECK = openroad -no_init -exit -threads $(HANDOFF_JOBS)

views-check:
	@missing=0; for view in $(VIEWS); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "VIEWS FAIL: no $(VIEWS_DIR)/$$view"; missing=1; }; \
	done; test $$missing -eq 0
	VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_CHECK) tests/views/abstract.tcl
	VIEWS_DIR=$(VIEWS_DIR) sta -no_init -no_splash -exit -threads $(HANDOFF_JOBS) tests/views/netlist.tcl
	$(PYTHON_EXE) tests/views/gds.py $(VIEWS_DIR)/indri_feq.gds $(VIEWS_DIR)/indri_feq.lef $(VIEWS_DIR)/indri_feq.v
	@echo "VIEWS PASS: $(words $(VIEWS)) views in $(VIEWS_DIR)"

# Fails on purpose: an abstract of the right size whose only pin is clk.
views-check-bad:
	mkdir -p $(HANDOFF_DIR)
	! VIEWS_DIR=$(VIEWS_DIR) VIEWS_LEF=tests/cases/views_one_pin.lef $(VIEWS_CHECK) tests/views/abstract.tcl \
	  > $(HANDOFF_DIR)/views_bad.log
	grep -q '^VIEWS FAIL: abstract lacks the pin ' $(HANDOFF_DIR)/views_bad.log

# EGRESS TIMING AT THE PINS
# eg_clk against the egress outputs at each corner, from the final database and its parasitics.
egress-timing:
	mkdir -p $(HANDOFF_DIR)
	for corner in slow typ fast; do \
	  CORNER=$$corner openroad -no_init -exit -threads 1 tests/views/egress_timing.tcl > $(HANDOFF_DIR)/egress_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_DIR)/egress_$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,slow typ fast,$(HANDOFF_DIR)/egress_$(corner).log) | grep '^EGRESS' | tee $(HANDOFF_DIR)/egress_timing.txt
