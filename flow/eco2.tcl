source flow/load.tcl
source flow/eco_round.tcl
set ::clock_tree_built 1
load_stage 6_final
set block [ord::get_db_block]
routing_layers

# PARASITICS
# The first ECO repaired on the wires from before it rerouted 1,363 nets. Its final extraction
# read -1.0 ns of setup and 0.97 ns of skew, so a second round repairs on that extraction.
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
report_corners
remove_fillers

eco_start

# FORWARDED CLOCK
# The egress clock gate, of drive strength 1, drove the eg_clk pad directly. Its 2.1 ns edge put
# eg_clk 3 ns behind the data at the pins, and output hold failed by 3.0 ns at the slow corner.
# A buf_16 now drives the pad.
set forward_gate [$block findInst u_core.u_egress_tx.u_forward_gate.u_cell]
set gate_output [$forward_gate findITerm GCLK]
set pad_net [$gate_output getNet]
set forward_driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] eg_clk_driver]
set forward_net [odb::dbNet_create $block eg_clk_gated]
$forward_net setSigType CLOCK
$gate_output connect $forward_net
[$forward_driver findITerm A] connect $forward_net
[$forward_driver findITerm X] connect $pad_net
$forward_driver setLocation {*}[$forward_gate getLocation]
$forward_driver setPlacementStatus PLACED
global_connect

eco_repair 6_eco
final_views 6_eco
