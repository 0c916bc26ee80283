source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Every pad stays, also those whose core side is read only after scan insertion.
setattr -set keep 1 t:sg13g2_IOPad*

# GENERIC SYNTHESIS
set adder_map "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$adder_map
synth -top $::env(DESIGN_NAME) -run fine: {*}$adder_map
chformal -remove
delete t:\$print

# Registers are named after the signal they drive, so the SDC and the scan script can find them.
yosys rename -wire
opt -purge

# LEAF CLOCK GATES
# The test enable is tied low here and joined to scan enable by the floorplan stage.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
yosys rename -enumerate -pattern leaf_clock_gate_% t:sg13g2_slgcp_1

# CELL MAPPING
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
