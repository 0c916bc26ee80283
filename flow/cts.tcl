source flow/load.tcl
load_stage 3_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]

repair_clock_inverters

# CLOCK TRUNK
# New nets never take the name of a cell, or the SPEF's node names become ambiguous.
# The trunk runs from the clk pad to the centre of the core, one buffer at least every 600 um.
# Cells stand only inside the ring of macros along the core's edges, so its first buffer stands at
# the corner of that area nearest the pad.
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
set pad_net [$pad_pin getNet]
set loads [lsearch -all -inline -not -exact [$pad_net getITerms] $pad_pin]

set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set inner_x1 [$core xMin]
set inner_y1 [$core yMin]
set inner_x2 [$core xMax]
set inner_y2 [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} { set inner_x1 [expr {max($inner_x1, [$box xMax])}] }
  if {[$box xMax] == [$core xMax]} { set inner_x2 [expr {min($inner_x2, [$box xMin])}] }
  if {[$box yMin] == [$core yMin]} { set inner_y1 [expr {max($inner_y1, [$box yMax])}] }
  if {[$box yMax] == [$core yMax]} { set inner_y2 [expr {min($inner_y2, [$box yMin])}] }
}
set pad_box [$pad_pin getBBox]
set inset [expr {10 * $dbu}]
set start_x [expr {[$pad_box xCenter] < $centre_x ? $inner_x1 + $inset : $inner_x2 - $inset}]
set start_y [expr {[$pad_box yCenter] < $centre_y ? $inner_y1 + $inset : $inner_y2 - $inset}]
set segments [expr {int(ceil((abs($centre_x - $start_x) + abs($centre_y - $start_y)) / (600.0 * $dbu)))}]

set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set driver_net $pad_net
set trunk_nets [list $pad_net]
for {set stage 0} {$stage <= $segments} {incr stage} {
  set buffer [odb::dbInst_create $block $buffer_master clock_trunk_$stage]
  $buffer setLocation [expr {$start_x + ($centre_x - $start_x) * $stage / $segments}] \
    [expr {$start_y + ($centre_y - $start_y) * $stage / $segments}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block clock_trunk_net_$stage]
  $driver_net setSigType CLOCK
  [$buffer findITerm X] connect $driver_net
  lappend trunk_nets $driver_net
}
set tap_net $driver_net
puts "Clock trunk: [expr {$segments + 1}] buffers from ([expr {$start_x / $dbu}], [expr {$start_y / $dbu}]) to the centre"

# ROOT CLOCK GATES
# The units' root gates sit at the trunk's end. Every other load of the pad gets a buffer there of
# its own, so that ungated flops and leaf gates see a delay like that of a root gate.
set root_gates {}
set other_loads {}
foreach iterm $loads {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match u_core.u_gate_* [$inst getName]]} {
    lappend root_gates $inst
    $iterm connect $tap_net
  } else {
    lappend other_loads $iterm
  }
}
set driver_master [[ord::get_db] findMaster sg13g2_buf_8]
set ungated [odb::dbInst_create $block $driver_master clock_ungated]
[$ungated findITerm A] connect $tap_net
set ungated_net [odb::dbNet_create $block clock_ungated_net]
$ungated_net setSigType CLOCK
[$ungated findITerm X] connect $ungated_net
foreach iterm $other_loads { $iterm connect $ungated_net }

# A gate of drive strength 1 cannot drive a tree across the die, so each root gate gets a buffer
# beside it that takes over its loads.
set cluster [list $ungated]
foreach gate $root_gates {
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  set driver [odb::dbInst_create $block $driver_master [$gate getName]_driver]
  set inner_net [odb::dbNet_create $block [$gate getName]_gated]
  $inner_net setSigType CLOCK
  $output connect $inner_net
  [$driver findITerm A] connect $inner_net
  [$driver findITerm X] connect $gated_net
  lappend cluster $gate $driver
}

set radius [expr {25 * $dbu}]
set angle 0.0
foreach inst $cluster {
  $inst setLocation [expr {round($centre_x + $radius * cos($angle))}] [expr {round($centre_y + $radius * sin($angle))}]
  $inst setPlacementStatus PLACED
  if {[string match *_driver [$inst getName]] || $inst eq $ungated} {
    set angle [expr {$angle + 2 * acos(-1) / ([llength $root_gates] + 1)}]
  }
}
puts "Root clock gates at the centre: [join [lmap inst $root_gates { $inst getName }] {, }]"

# MACRO CLOCK GATES
# Each macro's clock gate moves up to its clock pins, so that the macro's own clock net stays a few
# microns long and needs no tree of its own.
set margin [expr {8 * $dbu}]
set placed_gates $root_gates
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set pin [$macro findITerm A_CLK]
  set box [$pin getBBox]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  $gate setLocation [expr {min(max([$box xCenter], $inner_x1 + $margin), $inner_x2 - $margin)}] \
    [expr {min(max([$box yCenter], $inner_y1 + $margin), $inner_y2 - $margin)}]
  lappend placed_gates $gate
}

# LEAF CLOCK GATES
# Every other gate that clocks flops moves to their centre, so that it drives a short net into
# its tree.
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]] || $gate in $placed_gates} continue
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isCore]} continue
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] == 0} continue
  $gate setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}
global_connect

# TRUNK RULE
# Double width and spacing on the trunk's layers.
set widths {}
set spacings {}
foreach layer {Metal4 Metal5} {
  lappend widths $layer [expr {2.0 * [[$tech findLayer $layer] getWidth] / $dbu}]
  lappend spacings $layer [expr {2.0 * [[$tech findLayer $layer] getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

detailed_placement -max_displacement {1000 1000}
foreach inst [concat [lmap net [lrange $trunk_nets 1 end] { [$net getFirstOutput] getInst }] $cluster] {
  $inst setPlacementStatus FIRM
}

# TREES
# The tree builder walks down from each clock's port through the pads, the trunk and every gate,
# and builds a tree on each net with more than one load, so the trunk keeps its own buffers.
# IHP's Liberty limits fanout to 8, the clock included. The builder's obstruction handling put its
# buffers on the core's edge here, so it is left off: the rows are inside the macro ring anyway.
# A buf_4 at the root of a branch took 0.34 ns to drive its eight buffers, so the tree uses only
# buf_8 and buf_16.
clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 150 -no_obstruction_aware

# The builder puts two levels of buffers on the trunk's end, where the root gates already stand
# within 30 um. They go again, and the trunk drives the gates itself.
set queue [list $tap_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf* [$inst getName]]} {
      set output [$inst getFirstOutput]
      lappend queue [$output getNet]
      $iterm disconnect
      $output disconnect
      odb::dbInst_destroy $inst
    } elseif {$net ne $tap_net} {
      $iterm connect $tap_net
    }
  }
  if {$net ne $tap_net} { odb::dbNet_destroy $net }
}
detailed_placement -max_displacement {1000 1000}

set ::clock_tree_built 1
read_constraints

# SKEW
# The tree builder leaves the gated branches unbalanced: small units, and flops that hang on a root
# gate, come out early. Two rounds of delay cells bring them in line.
foreach round {1 2} {
  estimate_parasitics -placement
  balance_clock 0.4 0.25
  global_connect
  detailed_placement -max_displacement {1000 1000}
}

# TIMING REPAIR
estimate_parasitics -placement
report_clock_tree
report_corners

repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.04

# Repair puts some buffers at the pads, up to 400 um from the nearest row.
detailed_placement -max_displacement {1000 1000}
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_tree
report_clock_latency -clocks {link_clk spi_clk tck}
report_corners
report_checks -path_delay max -format full_clock
report_checks -path_delay min -format full_clock

write_db $build/4_cts.odb
