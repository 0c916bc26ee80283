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

# CLOCK EDITS
# The clock edits below come ahead of the shift-mode repair, so that it times the tree as it will
# stay. Made after it, in the second ECO round, the ig_clk pad buffer moved the falling edge and
# left recovery 0.87 ns short in shift (whole sign-off of commit 958b65b).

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

# INGRESS CLOCK PAD
# The ig_clk pad drove 1.4 mm of wire to the two roots of the link clock's tree, about 300 fF. Its
# falling edge then took 1.2 ns at the slow corner against 0.2 ns for the rising one, and the
# falling-edge port registers were clocked 1 ns after the rising-edge ones (port skew 0.97 ns).
# A buf_16 in the core beside the pad now drives that wire. The port skew stayed at 1.0 ns with it,
# so the late falling edge has another cause as well.
set ingress_pad [$block findInst u_pad_ig_clk]
set pad_output [$ingress_pad findITerm p2c]
set link_net [$pad_output getNet]
set ingress_driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ig_clk_driver]
set ingress_net [odb::dbNet_create $block ig_clk_pad]
$ingress_net setSigType CLOCK
$pad_output disconnect
$pad_output connect $ingress_net
[$ingress_driver findITerm A] connect $ingress_net
[$ingress_driver findITerm X] connect $link_net
set pad_box [$ingress_pad getBBox]
$ingress_driver setLocation [expr {[[$block getCoreArea] xMin] + 10000}] [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
$ingress_driver setPlacementStatus PLACED

# FALLING-EDGE INGRESS REGISTERS
# The twelve falling-edge ingress registers (upper_half) each take the link clock through an inverter
# at a leaf of the link tree. The pad's falling edge is about 0.6 ns slower than its rising one at
# the slow corner, and the inverter adds 0.16 ns, so they were clocked 1.0 ns after the mean of the
# port registers (limit 0.6; upper_half[5] at 2.711 ns against a mean of 1.705 ns in the whole
# sign-off of commit 958b65b). Their inverters now take the clock from two buf_8 fed straight by the
# pad buffer, ahead of the tree's ten levels of about 0.12 ns each.
set fall_inverters {}
foreach inst [$block getInsts] {
  if {![string match {u_core.u_ingress_rx.upper_half*_DFF_N_} [$inst getName]]} continue
  set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$clock_driver eq "NULL" || ![string match sg13g2_inv_* [[[$clock_driver getInst] getMaster] getName]]} {
    error "[$inst getName]: its clock is not driven by an inverter"
  }
  lappend fall_inverters [list {*}[[$clock_driver getInst] getLocation] [$clock_driver getInst]]
}
if {[llength $fall_inverters] != 12} { error "[llength $fall_inverters] falling-edge ingress registers, 12 expected" }
set fall_inverters [lsort -integer -index 1 $fall_inverters]
foreach index {1 2} group [list [lrange $fall_inverters 0 5] [lrange $fall_inverters 6 end]] {
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ingress_fall_tap_$index]
  set tap_net [odb::dbNet_create $block ingress_fall_net_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $link_net
  [$tap findITerm X] connect $tap_net
  set x [expr {round([tcl::mathfunc::double [expr [join [lmap entry $group { lindex $entry 0 }] +]]] / [llength $group])}]
  set y [expr {round([tcl::mathfunc::double [expr [join [lmap entry $group { lindex $entry 1 }] +]]] / [llength $group])}]
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  foreach entry $group {
    set input [[lindex $entry 2] findITerm A]
    $input disconnect
    $input connect $tap_net
  }
}

# CLOCK FANOUT
# The tree builder gave four root buffers of small trees 16 sinks, twice IHP's fanout limit, and a
# few leaf buffers sinks over more than 1 mm, whose slew broke the clock limit at the typical corner.
# repair_design leaves clock nets alone. Such a buffer keeps its nearest sinks, ordered along the wider side of their spread, and twins take over
# the rest in groups of at most 8, each twin at the centre of its group.
set twins 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  if {[llength $loads] < 2} continue
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set leaf [expr {![llength [lsearch -all -regexp [lmap load $loads { [[[lindex $load 2] getInst] getMaster] getName }] {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)}]]}]
  if {[llength $loads] <= 8 && !($leaf && $width + $height > 1000000)} continue
  set groups [expr {max(2, ([llength $loads] + 7) / 8)}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set origin [$inst getLocation]
  set distance [expr {abs([lindex $loads 0 0] - [lindex $origin 0]) + abs([lindex $loads 0 1] - [lindex $origin 1])
                      - abs([lindex $loads end 0] - [lindex $origin 0]) - abs([lindex $loads end 1] - [lindex $origin 1])}]
  if {$distance > 0} { set loads [lreverse $loads] }
  set input [[$inst findITerm A] getNet]
  for {set first $size} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set twin [odb::dbInst_create $block [$inst getMaster] clock_twin_[incr twins]]
    set twin_net [odb::dbNet_create $block clock_twin_net_$twins]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input
    [$twin findITerm X] connect $twin_net
    set x [expr {round([tcl::mathfunc::double [expr [join [lmap load $group { lindex $load 0 }] +]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [expr [join [lmap load $group { lindex $load 1 }] +]]] / [llength $group])}]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $twin_net
    }
  }
  puts "Clock fanout: [$inst getName] split, [llength $loads] sinks over [expr {$width / 1000}] x [expr {$height / 1000}] um"
}
global_connect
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

# The second ECO round places and routes these cells, and the nets made here, with its own.
set changes [open $build/5_shift.changes w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    puts $changes $name
  }
}
close $changes
write_db $build/5_shift.odb
