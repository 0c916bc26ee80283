source flow/load.tcl
set ::clock_tree_built 1

# SHIFT CONSTRAINTS
# In shift every clock pin takes the one 20 MHz scan clock, so the paths between domains, scan_in
# and the reset bypass get hold and removal checks that the functional stages never time.
read_db $build/5_extract.odb
set block [ord::get_db_block]
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
read_extraction 5_extract
report_corners
remove_fillers
routing_layers
global_route -start_incremental

# Cells before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

report_clock_latency -clock scan_clk

# REPAIR
# One hold pass stops with a few endpoints left (RSZ-0064), so passes repeat until none is left.
repair_timing -setup -skip_last_gasp -skip_buffer_removal
for {set pass 0} {$pass < 4} {incr pass} {
  repair_timing -hold -hold_margin 0.05
  if {[sta::worst_slack_cmd min] >= 0} break
}
repair_timing -setup -skip_last_gasp -skip_buffer_removal
report_corners
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

# Cells for the second round to place
set changes [open $build/5_shift.changes w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    puts $changes $name
  }
}
close $changes
set added [lmap inst [$block getInsts] { if {[dict exists $before [$inst getName]]} continue; set inst }]
set delays [llength [lmap inst $added { if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue; set inst }]]
puts "Shift stage: [llength $added] cells added, $delays of them delay cells"
write_db $build/5_shift.odb
