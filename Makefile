DESIGN := indri_feq
BUILD_DIR ?= build/$(DESIGN)
ORFS_HOME ?= build/flow/orfs
NUM_CORES ?= 8
RTL ?= $(sort $(wildcard rtl/*.sv))
export BUILD_DIR ORFS_HOME NUM_CORES RTL

# Everything from RTL to the GDS and the hand-off views.
all: gds views

STAGE = flow/stage.sh
SHARED = flow/load.tcl constraints/func.sdc constraints/chip.sdc constraints/lockup.sdc

.PHONY: synth floorplan pdn place ci-flow floorplan-check floorplan-check-case

# FLOW
synth:
	$(STAGE) 1_synth flow/synth.tcl flow/config.mk $(RTL)

floorplan: synth
	$(STAGE) 2_floorplan flow/floorplan.tcl $(SHARED) $(BUILD_DIR)/1_synth.odb

pdn: floorplan
	$(STAGE) 2_pdn flow/pdn.tcl $(SHARED) $(BUILD_DIR)/2_floorplan.odb

place: pdn
	$(STAGE) 3_place flow/place.tcl $(SHARED) $(BUILD_DIR)/2_pdn.odb

# CI
ci-flow: place floorplan-check

floorplan-check:
	openroad -no_init -exit -threads $(NUM_CORES) tests/floorplan_check.tcl

# Fails on purpose: a placed database with a turned macro, swapped pads, no keep-outs, a raised
# routing layer and a cut chain.
floorplan-check-case:
	! FLOORPLAN_CASE=tests/cases/broken_floorplan.tcl openroad -no_init -exit -threads $(NUM_CORES) tests/floorplan_check.tcl

# FUNCTION
.PHONY: model-test cases bench function early ci

model-test:
	python3 model/test_model.py

# Regenerates the bench's committed inputs from the reference model.
cases:
	python3 tests/gen_cases.py

bench:
	signoff run signoff/indri_feq.toml --only lock,design,bench --out build/signoff/bench -j $(NUM_CORES)

# The bench, coverage and mutants on the frozen RTL.
function:
	signoff run signoff/indri_feq.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(NUM_CORES)

early: place
	signoff run signoff/indri_feq.toml --early $(BUILD_DIR)/3_place.odb --out build/signoff/early -j $(NUM_CORES)

include tests/checks.mk
include tests/test_mode.mk
include tests/layout.mk
include tests/power.mk
include tests/handoff.mk

# The test command of the README, and of CI.
ci: model-test function ci-flow early four-state test-mode-outputs func-equivalence

# LAYOUT
.PHONY: all cts route eco extract shift clear shift-final repair repair-gds final gds views signoff signoff-run final-checks picture

cts: place
	$(STAGE) 4_cts flow/cts.tcl $(SHARED) $(BUILD_DIR)/3_place.odb

route: cts
	$(STAGE) 5_route flow/route.tcl $(SHARED) $(BUILD_DIR)/4_cts.odb

eco: route
	$(STAGE) 5_eco flow/eco.tcl flow/eco_round.tcl flow/io_delay.tcl constraints/shift.sdc constraints/bist.sdc \
	  $(SHARED) $(BUILD_DIR)/5_route.odb

# Fill and extraction after the first ECO round, for the second.
extract: eco
	$(STAGE) 5_extract flow/extract.tcl flow/eco_round.tcl $(SHARED) $(BUILD_DIR)/5_eco.odb

# Hold, removal and recovery repair in the shift mode, which the other stages don't time.
shift: extract
	$(STAGE) 5_shift flow/shift.tcl constraints/shift.sdc $(SHARED) $(BUILD_DIR)/5_extract.odb

# The second ECO round, on the first one's own extraction, with the shift-mode cells, and the
# repair of asynchronous clears.
clear: shift
	$(STAGE) 6_clear flow/eco2.tcl flow/eco_round.tcl flow/io_delay.tcl flow/macro_pins.tcl constraints/shift.sdc \
	  constraints/bist.sdc $(SHARED) $(BUILD_DIR)/5_shift.odb

# Hold in the shift mode on the second round's own extraction.
shift-final: clear
	$(STAGE) 6_shift flow/shift_final.tcl flow/eco_round.tcl constraints/shift.sdc $(SHARED) $(BUILD_DIR)/6_clear.odb

# Clear, design-rule, setup and hold repair on the extraction before it, then the repair stage's
# database and its GDS.
repair: shift-final
	$(STAGE) 6_repair flow/repair.tcl flow/eco_round.tcl flow/macro_pins.tcl flow/io_delay.tcl \
	  constraints/shift.sdc constraints/bist.sdc $(SHARED) $(BUILD_DIR)/6_shift.odb

repair-gds: repair
	$(STAGE) 6_repair_gds flow/gds.py $(BUILD_DIR)/6_repair.def $(BUILD_DIR)/6_repair.odb

# The strict antenna check on the repair stage's GDS, a diode beside each cell that it names, and
# the final database.
final: repair-gds
	$(STAGE) 6_final flow/antenna.tcl flow/eco_round.tcl flow/macro_pins.tcl tests/antenna/strict.py tests/antenna/sram_pin.py $(SHARED) \
	  $(BUILD_DIR)/6_repair.odb $(BUILD_DIR)/6_repair.gds

gds: final
	$(STAGE) 6_gds flow/gds.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.odb

# Timing models for each corner, the abstract, the netlist, the SDC and the SPEF files.
views: gds
	for corner in slow typ fast; do \
	  CORNER=$$corner openroad -no_init -exit -threads $(NUM_CORES) flow/views.tcl > $(BUILD_DIR)/logs/6_views_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/6_views_$$corner.log; exit 1; }; \
	done

# The whole sign-off, then the project's own checks on the final netlist. Run with -k to see both.
signoff: signoff-run final-checks

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_FLAGS ?=
signoff-run: gds
	signoff run signoff/indri_feq.toml --out build/signoff/indri_feq -j $(NUM_CORES) $(SIGNOFF_FLAGS)

final-checks: gds
	$(MAKE) -k -j 3 NETLIST=$(BUILD_DIR)/6_final.v SCAN_NETLIST=$(BUILD_DIR)/6_final.v DB=$(BUILD_DIR)/6_final.odb \
	  scan-shift bist-netlist bist-netlist-faults gating-share clock-tree utilization routing-layers power-ratios \
	  test-mode-outputs antenna-strict

# STAGE DIGESTS
# The netlist and DEF of every stage's database, against those of the release build in
# runs/stage-digests.txt. DIGESTS_REFERENCE names another list.
STAGE_DATABASES = 1_synth 2_floorplan 2_pdn 3_place 4_cts_tree 4_cts 5_1_grt 5_route 5_eco 5_extract 5_shift \
  6_clear 6_shift 6_repair 6_final
DIGESTS_REFERENCE ?= runs/stage-digests.txt
.PHONY: digests digests-bad
digests:
	@for stage in $(STAGE_DATABASES); do \
	  test -f $(BUILD_DIR)/$$stage.odb || { echo "DIGESTS FAIL: no $(BUILD_DIR)/$$stage.odb"; exit 1; }; \
	  DIGEST_STAGE=$$stage openroad -no_init -exit flow/digest.tcl 2>&1 | grep '^DIGEST ' || { echo "DIGESTS FAIL: $$stage"; exit 1; }; \
	done > $(BUILD_DIR)/stage-digests.txt
	@cat $(BUILD_DIR)/stage-digests.txt
	@diff $(DIGESTS_REFERENCE) $(BUILD_DIR)/stage-digests.txt && echo "DIGESTS MATCH $(DIGESTS_REFERENCE)" \
	  || { echo "DIGESTS DIFFER from $(DIGESTS_REFERENCE)"; exit 1; }

# Fails on purpose: a list whose 4_cts netlist differs.
digests-bad:
	! $(MAKE) --no-print-directory digests DIGESTS_REFERENCE=tests/cases/stage_digests_other.txt

# Writes runs/layout.png from a stage's database: macros blue, pads grey, cells green, clock cells red.
PICTURE_DB ?= $(BUILD_DIR)/6_final.odb
picture:
	openroad -python -no_init -exit flow/picture.py $(PICTURE_DB) runs/layout.png
