source flow/load.tcl
set ::clock_tree_built 1
load_stage 6_final
set block [ord::get_db_block]
set start [clock seconds]
routing_layers

# PARASITICS
# The first ECO repaired on the wires from before it rerouted 1,363 nets. Its final extraction
# read -1.0 ns of setup and 0.97 ns of skew, so a second round repairs on that extraction.
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
report_corners
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} { lappend fillers [$master getName] }
  }
}
remove_fillers

# A cell that is added or resized from here on is a change.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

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

# SKEW
# The tree is balanced again on its extracted delays, in two rounds as in the tree stage.
balance_clock 0.4 0.25
balance_clock 0.4 0.25
report_clock_tree

# REPAIR
# Slew, capacitance and fanout first, then setup, then hold with a small margin. Setup repair keeps
# every buffer, so that no net loses a driver unseen.
repair_design
repair_timing -setup -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 0.03
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
puts "Second ECO: [dict size $changed] cells added or resized"

# PLACEMENT
# Only the changed cells move: the others are locked while the new ones are legalized.
if {[dict size $changed]} {
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {1000 1000}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  global_connect
  check_placement -verbose
}

# ROUTE
# Every net on a changed or moved cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed $name] || [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $build/logs/6_eco_congestion.rpt
if {[dict size $touched]} {
  set violations [route_details 6_eco]
  puts "ECO route: [dict size $touched] nets, $violations violations"
}
puts "Second ECO: [expr {[clock seconds] - $start}] s"

# FILL AND FINAL VIEWS
filler_placement $fillers
check_placement
global_connect
write_db $build/6_eco.odb
write_def $build/6_eco.def
write_verilog -remove_cells $fillers $build/6_eco.v

# EXTRACTED TIMING
extract_corners 6_eco
report_clock_tree
report_corners
report_checks -path_delay max -format full_clock
report_checks -path_delay min -format full_clock
report_check_types -max_slew -max_capacitance -max_fanout -violators
