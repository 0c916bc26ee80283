# Hold in the shift mode on the second ECO round's own extraction. The shift stage repairs the shift
# mode before the second round, on the first round's extraction and with the new cells unrouted.
# On the final database of commit 2dc81b5 sign-off still found one endpoint short at every corner:
# scan_in[1] through the shift stage's one delay cell into the scan data pin of
# u_pack.pending[12], -0.331, -0.376 and -0.373 ns at the slow, typical and fast corners. This stage
# times the shift mode on the routed extraction at all three corners, repairs hold with a small
# margin, and routes the new cells. A margin of 0.15 ns (release 1.1, commit 08c8b0b) took 1,374
# delay cells for one missing endpoint, since 1,672 endpoints lay within it, 371 of them functional
# data pins; a margin of 0.05 ns found 44 and changed 17 cells. Neither margin survives the reroute
# at u_pack.pending[12], so the final stage puts its delay cells beside that pin.
set ::three_corners 1
source flow/load.tcl
source flow/eco_round.tcl
set ::clock_tree_built 1
read_db $build/6_clear.odb
set block [ord::get_db_block]
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
read_extraction 6_clear
report_corners
routing_layers
# The egress chains are sized one corner at a time (flow/io_delay.tcl), so repair leaves them alone.
eco_egress_out_of_repair

remove_fillers
eco_start
for {set pass 0} {$pass < 4} {incr pass} {
  repair_timing -hold -hold_margin 0.05
  if {[sta::worst_slack_cmd min] >= 0.03} break
}
repair_timing -setup -skip_last_gasp -skip_buffer_removal
report_corners
report_checks -path_delay min -group_path_count 5 -format end
eco_place_route 6_shift

# Fill, the database, DEF and netlist, and the extraction, as the final views write them; the
# timing reports of those views name the functional clocks, which this mode does not have.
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
