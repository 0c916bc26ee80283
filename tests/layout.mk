DB ?= build/indri_feq/6_final.odb
LAYOUT_CHECKS_DIR = build/clock_tree

# Insertion and skew of core_clk from the clk port, rise edge, without derate, judged at one corner.
CLOCK_INSERTION_MAX ?= 3.5
CLOCK_SKEW_MAX ?= 0.7
CLOCK_CHECK_CORNER ?= slow
CLOCK_TREE = CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) \
  CLOCK_CHECK_CORNER=$(CLOCK_CHECK_CORNER) tests/clock_tree/run

# Cells, diodes, taps and macros over the core of the placed database, in percent, and the allowed
# distance in points. The routed figure is printed beside it for information.
UTILIZATION_TARGET ?= 53
UTILIZATION_TOLERANCE ?= 1
UTILIZATION = UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
  openroad -no_init -exit -threads 1 tests/clock_tree/utilization.tcl

.PHONY: clock-tree clock-tree-bad utilization utilization-bad routing-layers routing-layers-bad

# CLOCK TREE
clock-tree:
	DB=$(DB) CLOCK_TREE_DIR=$(LAYOUT_CHECKS_DIR) $(CLOCK_TREE)

# Fails on purpose, each for its own reason: coef3's clock pins behind twelve delay cells, and
# snr1's BIST clock pin left open.
clock-tree-bad:
	mkdir -p $(LAYOUT_CHECKS_DIR)
	! DB=$(DB) CLOCK_TREE_DIR=$(LAYOUT_CHECKS_DIR)/late_macro CLOCK_CASE=tests/cases/clock_late_macro.tcl \
	  $(CLOCK_TREE) > $(LAYOUT_CHECKS_DIR)/late_macro.log
	grep -q '^FAIL clock $(CLOCK_CHECK_CORNER): insertion .* at u_core.u_coef3' $(LAYOUT_CHECKS_DIR)/late_macro.log
	! DB=$(DB) CLOCK_TREE_DIR=$(LAYOUT_CHECKS_DIR)/open_macro_pin CLOCK_CASE=tests/cases/clock_open_macro_pin.tcl \
	  $(CLOCK_TREE) > $(LAYOUT_CHECKS_DIR)/open_macro_pin.log
	grep -q '^FAIL clock .*u_snr1.*A_BIST_CLK' $(LAYOUT_CHECKS_DIR)/open_macro_pin.log

# UTILIZATION
utilization:
	DB=$(PLACED_DB) ROUTED_DB=$(DB) $(UTILIZATION)

# Fails on purpose: the core 12% wider and taller within the same ring.
utilization-bad:
	mkdir -p $(LAYOUT_CHECKS_DIR)
	! DB=$(PLACED_DB) UTILIZATION_CASE=tests/cases/utilization_wide_core.tcl $(UTILIZATION) > $(LAYOUT_CHECKS_DIR)/utilization_bad.log
	grep -q '^UTILIZATION FAIL: .* below' $(LAYOUT_CHECKS_DIR)/utilization_bad.log

# ROUTING LAYERS
routing-layers:
	DB=$(DB) openroad -no_init -exit -threads 1 tests/routing_layers/routing_layers.tcl

# Fails on purpose: one routed net gets a wire on TopMetal1.
routing-layers-bad:
	mkdir -p $(LAYOUT_CHECKS_DIR)
	! DB=$(DB) ROUTING_CASE=tests/cases/routing_above_metal5.tcl openroad -no_init -exit -threads 1 \
	  tests/routing_layers/routing_layers.tcl > $(LAYOUT_CHECKS_DIR)/routing_layers_bad.log
	grep -q '^ROUTING LAYERS FAIL: 1 of' $(LAYOUT_CHECKS_DIR)/routing_layers_bad.log

# STRICT ANTENNA RATIOS
# The kit's antenna deck with a diode counted only where it is joined at the layer judged
# (tests/antenna/strict.py); sign-off does not judge that case.
GDS ?= build/indri_feq/6_final.gds
ANTENNA_DIR = build/antenna_strict
ANTENNA_THREADS ?= 4

.PHONY: antenna-strict antenna-strict-bad

antenna-strict:
	python3 tests/antenna/strict.py $(GDS) indri_feq $(ANTENNA_DIR)/final --threads $(ANTENNA_THREADS)

# Fails on purpose: a gate whose 60 um2 Metal1 plate reaches its diode through Metal2 only. The same
# gate with its diode on Metal1 passes; the kit's own deck passes both.
antenna-strict-bad:
	mkdir -p $(ANTENNA_DIR)
	$(PYTHON_EXE) tests/cases/antenna_late_diode.py $(ANTENNA_DIR)/late.gds late
	! python3 tests/antenna/strict.py $(ANTENNA_DIR)/late.gds antenna_case $(ANTENNA_DIR)/late --threads 1 \
	  > $(ANTENNA_DIR)/late.log
	grep -q '^ANTENNA STRICT FAIL: 1 gate' $(ANTENNA_DIR)/late.log
	$(PYTHON_EXE) tests/cases/antenna_late_diode.py $(ANTENNA_DIR)/early.gds early
	python3 tests/antenna/strict.py $(ANTENNA_DIR)/early.gds antenna_case $(ANTENNA_DIR)/early --threads 1

# SRAM PIN OF A GATE
# The antenna stage traces a gate inside an SRAM to its pin in the macro's own layout. The two gates
# of u_snr1's SRAM that release 1.3.1 left at 259.8 are on A_ADDR[7], whose routed net carries the
# Metal4 run that the ratio counts; the nearest pins along the edge are A_ADDR[6] and A_BIST_ADDR[6].
SRAM_PIN = $(PYTHON_EXE) tests/antenna/sram_pin.py $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds \
  RM_IHPSG13_1P_1024x64_c2_bm_bist

.PHONY: sram-pin sram-pin-bad

sram-pin:
	$(SRAM_PIN) 2689.97 1262.525 2687.945 1262.525 --place 2644.82 852.5 E | tee /dev/stderr \
	  | grep -c ': pin A_ADDR\[7\]$$' | grep -qx 2

# Fails on purpose: a point of the same macro that lies in no gate.
sram-pin-bad:
	! $(SRAM_PIN) 2700 1300 --place 2644.82 852.5 E

# CLOCK REVIEW CASES
# Figures for the clock power review's cases (doc/design_review.rst) on a routed stage with its
# extraction, one corner per session: clock-pin slew by tree part, SRAM clock pins, setup from the
# SRAM clock pins, ingress setup and hold, delay cells by tree. They judge nothing.
CASES_STAGE ?= 6_final
.PHONY: clock-cases
clock-cases:
	mkdir -p $(LAYOUT_CHECKS_DIR)
	for corner in slow typ fast; do \
	  CORNER=$$corner CASES_STAGE=$(CASES_STAGE) openroad -no_init -exit -threads 1 tests/clock_tree/release_cases.tcl \
	    > $(LAYOUT_CHECKS_DIR)/cases_$$corner.log 2>&1 || { tail -5 $(LAYOUT_CHECKS_DIR)/cases_$$corner.log; exit 1; }; \
	done
	grep -h '^CASES' $(foreach corner,slow typ fast,$(LAYOUT_CHECKS_DIR)/cases_$(corner).log) | tee $(LAYOUT_CHECKS_DIR)/cases.txt
