source flow/load.tcl
load_stage 2_pdn
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# LAYERS
# Metal1 carries the cell pins and rails, so signals are routed on Metal2 to Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# GLOBAL PLACEMENT
global_placement -density 0.60 -routability_driven -pad_left 1 -pad_right 1

# SCAN CHAINS
# Flops are grouped by the pad their clock comes from and by edge. Falling-edge groups come first,
# so no rising-edge flop ever feeds a falling-edge one in the same shift cycle, and the largest group
# comes last, so that both chains end in the core clock domain. Within a group the order snakes
# through 50 um bands from south to north. The list is then cut into two chains of equal length,
# each from its scan_in pad to its scan_out pad.
set band [expr {50 * $dbu}]
set groups {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [clock_root [$inst findITerm CLK]] root inversions
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  dict lappend groups [list [expr {1 - $inversions % 2}] $root] [list $row $along $inst]
}
set sizes {}
foreach key [dict keys $groups] { lappend sizes [list $key [llength [dict get $groups $key]]] }
set order {}
foreach key [lsort -index 0 -integer [lmap entry [lsort -integer -index 1 $sizes] { lindex $entry 0 }]] {
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $key]]] {
    lappend order [list $key [lindex $entry 2]]
  }
  puts "Scan group [lindex $key 1] [expr {[lindex $key 0] ? "rising" : "falling"}]: [llength [dict get $groups $key]] flops"
}
set half [expr {([llength $order] + 1) / 2}]
set chains [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]]

# A chain must not end on a synchronizer stage: its output would then also reach a pad.
set synchronizer {\.stage[0-9]}
foreach index {0 1} {
  set chain [lindex $chains $index]
  set last [expr {[llength $chain] - 1}]
  while {[regexp $synchronizer [[lindex $chain $last 1] getName]]} { incr last -1 }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  lset chains $index $chain
}

# Lockup latches hold a flop's data where the chain passes to another clock or edge. The latch's gate
# is the source flop's own CLK net, on which every flop, falling-edge ones too, launches at the rising
# edge. Where the next flop captures on the same edge, the latch is open while that net is low, so it
# closes as the source launches and holds the previous bit over the capture. Where the chain passes
# from a falling-edge to a rising-edge group, the next flop captures half a shift cycle after the
# launch: the latch is open while the source's net is high and closes at that capture.
set tie_high ""
set lockups 0
foreach index {0 1} {
  set previous [[[$block findInst u_pad_scan_in_$index] findITerm p2c] getNet]
  set previous_key ""
  set previous_inst ""
  foreach entry [lindex $chains $index] {
    lassign $entry key inst
    if {$previous_key ne "" && $key ne $previous_key} {
      set same_edge [expr {[lindex $previous_key 0] == [lindex $key 0]}]
      set master [expr {$same_edge ? "sg13g2_dllrq_1" : "sg13g2_dlhq_1"}]
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_lockup_$lockups]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm [expr {$same_edge ? "GATE_N" : "GATE"}]] connect [[$previous_inst findITerm CLK] getNet]
      if {$same_edge} {
        if {$tie_high eq ""} {
          set tie_high [odb::dbNet_create $block scan_tie_high]
          set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_tie_high_cell]
          $tie setLocation {*}[$previous_inst getLocation]
          $tie setPlacementStatus PLACED
          [$tie findITerm L_HI] connect $tie_high
        }
        [$latch findITerm RESET_B] connect $tie_high
      }
      set previous [odb::dbNet_create $block scan_lockup_net_$lockups]
      [$latch findITerm Q] connect $previous
      incr lockups
    }
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block [$inst getName]_scan] }
    set previous [$output getNet]
    set previous_key $key
    set previous_inst $inst
  }
  set scan_out [[$block findInst u_pad_scan_out_$index] findITerm c2p]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [[$tied getFirstOutput] getInst]
    odb::dbNet_destroy $tied
  }
  puts "Scan chain $index: [llength [lindex $chains $index]] flops"
}
puts "Lockup latches: $lockups"

# TIE CELLS
# Synthesis leaves one tie cell for thousands of reset and macro pins across the die. Each pin gets
# a tie cell of its own beside it, within the fanout limit and with no constant net to route.
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
global_connect

read_sdc constraints/lockup.sdc

# STOP CONDITIONS
stop_on_check_setup

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1 -skip_last_gasp

# DETAILED PLACEMENT
# Global placement leaves a few pad-side cells over the macro ring, up to 700 um from the centre.
detailed_placement -max_displacement {1000 1000}
# Mirroring on one thread
set_thread_count 1
optimize_mirroring
set_thread_count $::env(NUM_CORES)
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -format full_clock

write_db $build/3_place.odb
