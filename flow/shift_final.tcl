set ::three_corners 1
source flow/load.tcl
source flow/eco_round.tcl
set ::clock_tree_built 1
# SHIFT CONSTRAINTS
read_db $build/6_clear.odb
set block [ord::get_db_block]
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
read_extraction 6_clear
report_corners
routing_layers
# Egress ports out of repair
eco_egress_out_of_repair

# SHIFT-MODE HOLD
# The shift stage repaired on the first round's extraction with its cells unrouted, so hold is
# repaired again here on the second round's routed extraction at all three corners.
remove_fillers
eco_start
# The margin stays small, because a wide one takes in many endpoints, functional data pins among
# them.
for {set pass 0} {$pass < 4} {incr pass} {
  repair_timing -hold -hold_margin 0.05
  if {[sta::worst_slack_cmd min] >= 0.03} break
}
repair_timing -setup -skip_last_gasp -skip_buffer_removal
report_corners
report_checks -path_delay min -group_path_count 5 -format end
eco_place_route 6_shift

# VIEWS
# final_views is not used, because its reports name functional clocks that this mode does not have.
set fillers [filler_masters]
filler_placement $fillers
check_placement
global_connect
write_db $build/6_shift.odb
write_def $build/6_shift.def
write_verilog -remove_cells $fillers $build/6_shift.v
extract_corners 6_shift
report_corners
report_checks -path_delay min -group_path_count 5 -format end
