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

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# TEST CLOCK ROOTS
# In shift the TCK and SPI flops, on short trees of their own, were clocked up to 2.6 ns before the
# mean of the port registers at the slow corner, against a limit of 1.5 ns. Two delay cells and a
# buf_8 ahead of each tree put it about 1.3 ns later. Both clocks are asynchronous to the core in
# the functional mode, and their port budgets leave tens of nanoseconds.
proc delay_clock_root {pad_name} {
  set block [ord::get_db_block]
  set output [[$block findInst $pad_name] findITerm p2c]
  set tree [$output getNet]
  set loads [lmap iterm [$tree getITerms] { if {[$iterm isInputSignal]} { [$iterm getInst] getLocation } else continue }]
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
  set net [odb::dbNet_create $block ${pad_name}_root_net_0]
  $net setSigType CLOCK
  $output disconnect
  $output connect $net
  foreach index {1 2 3} master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_buf_8} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${pad_name}_root_$index]
    [$cell findITerm A] connect $net
    if {$index < 3} {
      set net [odb::dbNet_create $block ${pad_name}_root_net_$index]
      $net setSigType CLOCK
    } else {
      set net $tree
    }
    [$cell findITerm X] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}
delay_clock_root u_pad_jtag_tck
delay_clock_root u_pad_spi_sclk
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
