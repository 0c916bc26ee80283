source flow/load.tcl
source flow/eco_round.tcl
set ::clock_tree_built 1
load_stage 5_shift
set block [ord::get_db_block]
routing_layers

# PARASITICS
# The first ECO repaired on the wires from before it rerouted 1,363 nets. Its own extraction read
# -1.0 ns of setup and 0.97 ns of skew, so a second round repairs on that extraction. The cells
# that the shift-mode repair added have no parasitics yet.
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_extract_$corner.spef
}
report_corners
remove_fillers

eco_start

# SHIFT-MODE CELLS
# What the shift-mode stage added or resized counts as a change of this round.
set changes [open $build/5_shift.changes]
foreach name [split [string trim [read $changes]] \n] {
  dict unset ::eco_before $name
}
close $changes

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

# CLOCK FANOUT
# The tree builder gave four root buffers of small trees 16 sinks, twice IHP's fanout limit, and a
# few leaf buffers sinks over more than 1 mm, whose slew broke the clock limit at the typical corner.
# repair_design leaves clock nets alone. Such a
# buffer keeps its nearest sinks, ordered along the wider side of their spread, and twins take over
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

# MARGINS
# Rerouting after the first round moved slew, capacitance and setup by up to 0.7 ns past what its
# repair had left, and hold by up to 0.2 ns. This round balances the tree first and then repairs
# with margins, ahead of the round's own repair.
balance_clock 0.4 0.25
balance_clock 0.4 0.25
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 0.1

eco_repair 6_final
final_views 6_final
