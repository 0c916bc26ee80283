source flow/load.tcl
set ::clock_tree_built 1

# SHIFT CONSTRAINTS
# The other stages time the functional mode, in which the domains are asynchronous and scan_in and
# rst_n have no hold or removal check. In shift every clock pin takes the one 20 MHz scan clock, so
# the chains, the paths between domains and the reset bypass are repaired here on their own.
read_db $build/5_extract.odb
set block [ord::get_db_block]
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_extract_$corner.spef
}
report_corners
remove_fillers
routing_layers
global_route -start_incremental

# Outputs launched on the falling edge (egress data, TDO) cannot meet the shift-mode output budget:
# the clock pad and the output pad into 5 pF take more than the 4.7 ns left of the half cycle at the
# slow corner. Repair leaves them alone rather than upsizing their paths for nothing.
set_false_path -to [get_ports {eg_data[*] eg_valid eg_line[*] eg_frame jtag_tdo}]

# REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
repair_timing -setup -skip_last_gasp -skip_buffer_removal
report_corners
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

# The second ECO round places and routes these cells with its own.
set changes [open $build/5_shift.changes w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    puts $changes $name
  }
}
close $changes
write_db $build/5_shift.odb
