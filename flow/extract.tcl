source flow/load.tcl
source flow/eco_round.tcl
set ::clock_tree_built 1
load_stage 5_eco
final_views 5_extract
