source flow/load.tcl
load_stage 3_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]

# CLOCK WIRES
# Clock nets above the leaves route on Metal4 and Metal5, so the tree is estimated with their RC.
# The platform's clock wire RC overstates insertion by about a fifth.
set_wire_rc -clock -layers {Metal4 Metal5}

repair_clock_inverters

# The trees are built level by level rather than by the tree builder, which grew four levels below
# each root gate and four more below each leaf gate, past the insertion budget. Every sink of
# core_clk passes the pad, the trunk, its unit's root gate and head buffer, two distribution levels
# with repeaters on long wires, a leaf gate copy with its head buffer, and a leaf buffer.

# SETTINGS
# CTS_TRUNK_SPACING and the like override these from the environment, for runs of this stage alone.
proc setting {name default} {
  if {[info exists ::env(CTS_$name)]} { return $::env(CTS_$name) }
  return $default
}
set trunk_spacing [expr {[setting TRUNK_SPACING 600] * $dbu}]
set trunk_width [setting TRUNK_WIDTH 2]
set group_size [setting GROUP_SIZE 64]
# A span of 200 um takes the leaf-gate copies from 598 to 172 against 100 um, with clock slew at
# the sinks under 75 ps on the estimate (runs/clock-power-trials.rst).
set group_span [expr {[setting GROUP_SPAN 200] * $dbu}]
set leaf_size 8
set fanout 8

# A buffer of the lowest distribution level drives loads within REACH (width plus height of their
# spread), and a buffer higher up within REACH times its number of levels. Where the fewest groups
# would spread wider, the level takes more groups, up to eight, since a cut forced by the fanout
# alone can join sinks 1.5 mm apart behind one buffer.
set reach [expr {500 * $dbu}]

set buf16 [[ord::get_db] findMaster sg13g2_buf_16]
set buf8 [[ord::get_db] findMaster sg13g2_buf_8]

# CELLS BY LEVEL
# CTS_HEAD_CELL and the like name another cell for one level. A leaf-gate copy or a group of plain
# sinks has a head (HEAD) and leaf buffers (LEAF); a group of plain sinks is fed from a buffer of
# its own (FEED), which drives only its head a few microns away; the units' root heads (ROOT_HEAD),
# the distribution levels (DIST), the heads of the link, SPI and TCK trees (EDGE_HEAD) and the
# repeaters on long upper nets (REPEATER) keep buf_16. Heads and feeds were sized down in the
# clock power trials, where smaller distribution, root and edge heads or repeaters made the root
# gates' enable setup negative on the estimate (runs/clock-power-trials.rst).
foreach {level default} {HEAD sg13g2_buf_8 LEAF sg13g2_buf_8 DIST sg13g2_buf_16 FEED sg13g2_buf_4 ROOT_HEAD sg13g2_buf_16 EDGE_HEAD sg13g2_buf_16 REPEATER sg13g2_buf_16} {
  set ::cell_$level [[ord::get_db] findMaster [setting ${level}_CELL $default]]
  puts "Clock cell $level: [[set ::cell_$level] getName]"
}

# PLACEMENT AREA
# Cells stand only inside the ring of macros along the core's edges.
set core [$block getCoreArea]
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
set inset [expr {10 * $dbu}]
proc inside {x y} {
  list [expr {round(min(max($x, $::inner_x1 + $::inset), $::inner_x2 - $::inset))}] \
    [expr {round(min(max($y, $::inner_y1 + $::inset), $::inner_y2 - $::inset))}]
}

# The point of the core nearest X Y that no macro covers, for cells that belong beside a pad; a
# point that a macro covers falls back to the inner area. The legalizer then takes the nearest row
# that the ring's placement blockages leave open.
set macro_boxes [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; $inst getBBox }]
proc near_pad {x y} {
  set x [expr {round(min(max($x, [$::core xMin] + $::inset), [$::core xMax] - $::inset))}]
  set y [expr {round(min(max($y, [$::core yMin] + $::inset), [$::core yMax] - $::inset))}]
  foreach box $::macro_boxes {
    if {$x >= [$box xMin] - $::inset && $x <= [$box xMax] + $::inset && $y >= [$box yMin] - $::inset && $y <= [$box yMax] + $::inset} {
      return [inside $x $y]
    }
  }
  list $x $y
}

# HELPERS
# An item is {x y iterm}: a pin to be clocked and where it stands.
proc item_of {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc centroid {items} {
  set n [llength $items]
  set x [expr {[tcl::mathop::+ 0 {*}[lmap item $items { lindex $item 0 }]] / double($n)}]
  set y [expr {[tcl::mathop::+ 0 {*}[lmap item $items { lindex $item 1 }]] / double($n)}]
  inside $x $y
}

proc spread {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Splits items in two along the wider side of their spread, for LEFT of COUNT groups of at most
# CAPACITY items each on the left. Of the cuts that keep both sides within their groups' capacity,
# the one at the widest gap wins, so that clusters of sinks stay together.
proc halve {items left count capacity} {
  lassign [spread $items] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set n [llength $sorted]
  set low [expr {max(1, $n - ($count - $left) * $capacity)}]
  set high [expr {min($n - 1, $left * $capacity)}]
  set even [expr {int(round($n * double($left) / $count))}]
  set cut [expr {min(max($even, $low), $high)}]
  set best -1
  for {set index $low} {$index <= $high} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $best || ($gap == $best && abs($index - $even) < abs($cut - $even))} {
      set best $gap
      set cut $index
    }
  }
  list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
}

# COUNT compact groups of at most CAPACITY items each.
proc split_count {items count capacity} {
  if {$count <= 1 || [llength $items] <= 1} { return [list $items] }
  set left [expr {$count / 2}]
  lassign [halve $items $left $count $capacity] first second
  concat [split_count $first $left $capacity] [split_count $second [expr {$count - $left}] $capacity]
}

# Groups of at most SIZE items whose spread is at most SPAN on each side.
proc split_size {items size span} {
  lassign [spread $items] width height
  if {[llength $items] <= $size && $width <= $span && $height <= $span} { return [list $items] }
  lassign [halve $items 1 2 [llength $items]] first second
  concat [split_size $first $size $span] [split_size $second $size $span]
}

set ::clock_cells {}
set ::upper_nets {}
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A cell of MASTER at X Y whose input A takes NET_IN; returns its new output net.
proc clock_cell {master name net_in x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [inside $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net_in
  set net [clock_net ${name}_net]
  [$inst findITerm X] connect $net
  lappend ::clock_cells $inst
  return $net
}

proc connect_items {items net} {
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# LEVELS
# A leaf: a head buffer that takes NET and drives at most eight leaf buffers, each at the centre of
# at most eight sinks.
proc build_leaf {net items prefix} {
  lassign [centroid $items] x y
  set head [clock_cell $::cell_HEAD ${prefix}_head $net $x $y]
  set index 0
  foreach group [split_count $items [expr {([llength $items] + $::leaf_size - 1) / $::leaf_size}] $::leaf_size] {
    lassign [centroid $group] x y
    connect_items $group [clock_cell $::cell_LEAF ${prefix}_leaf_[incr index] $head $x $y]
  }
}

# A distribution of DEPTH levels of DIST cells from NET to the items, each buffer at the centre of what
# it drives and driving at most eight. Every item passes DEPTH buffers.
proc distribute {net items depth prefix} {
  lappend ::upper_nets $net
  if {$depth == 0} {
    if {[llength $items] > $::fanout} { error "$prefix: [llength $items] loads on one net" }
    connect_items $items $net
    return
  }
  set capacity [expr {int(pow($::fanout, $depth))}]
  set count [expr {([llength $items] + $capacity - 1) / $capacity}]
  set groups [split_count $items $count $capacity]
  while {$count < $::fanout && [reach $groups] > $::reach * $depth} {
    set groups [split_count $items [incr count] $capacity]
  }
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    distribute [clock_cell $::cell_DIST ${prefix}_[incr index] $net $x $y] $group [expr {$depth - 1}] ${prefix}_$index
  }
}

# The widest spread, width plus height, of any group.
proc reach {groups} {
  tcl::mathfunc::max {*}[lmap group $groups { tcl::mathop::+ {*}[spread $group] }]
}

proc depth_for {count} {
  set depth 0
  while {pow($::fanout, $depth + 1) < $count} { incr depth }
  return $depth
}

proc is_gate {inst} { string match sg13g2_*lgcp_* [[$inst getMaster] getName] }

# A gate whose output clocks cells or macros. The egress clock gate drives a pad and counts as a sink.
proc is_leaf_gate {inst} {
  if {![is_gate $inst]} { return 0 }
  foreach iterm [input_loads [[$inst findITerm GCLK] getNet]] {
    set master [[$iterm getInst] getMaster]
    if {![$master isCore] && ![$master isBlock]} { return 0 }
  }
  return 1
}

proc input_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# LEAF GATES
# A leaf gate enables a whole pipeline stage, whose flops lie up to 500 um apart. Each gate is
# copied once for each group of at most GROUP_SIZE of its sinks within GROUP_SPAN, and each copy
# stands at its group's centre with a leaf of its own. The copies share the gate's clock, enable and
# test enable, and each is a load of the unit's distribution like any other. Macro gates count as
# leaf gates with one or two sinks. Returns the gates' clock pins.
set copies 0
proc copy_gate {gate items} {
  set block [ord::get_db_block]
  set loads {}
  set index 0
  foreach group [split_size $items $::group_size $::group_span] {
    if {[incr index] == 1} {
      set copy $gate
      set net [[$gate findITerm GCLK] getNet]
      foreach item $group { [lindex $item 2] disconnect }
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$index]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet] }
      }
      set net [clock_net [$gate getName]_copy_${index}_gated]
      [$copy findITerm GCLK] connect $net
      incr ::copies
    }
    lassign [centroid $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend ::clock_cells $copy
    build_leaf $net $group [$gate getName]_$index
    lappend loads [item_of [$copy findITerm CLK]]
  }
  return $loads
}

# Sinks that hang straight on a root gate or on the pad get a leaf of their own for each group.
proc group_sinks {net items prefix} {
  set loads {}
  set index 0
  foreach group [split_size $items $::group_size $::group_span] {
    lassign [centroid $group] x y
    set head_net [clock_net ${prefix}_group_[incr index]_in]
    foreach item $group { [lindex $item 2] disconnect }
    build_leaf $head_net $group ${prefix}_group_$index
    lappend ::group_inputs [list $x $y $head_net]
  }
}

# The loads of one unit: its leaf gates' copies and groups of its plain sinks. Each group's head
# is fed from a buffer of its own, so that a group is a load pin like a gate copy.
proc unit_loads {net prefix} {
  set gates {}
  set sinks {}
  foreach iterm [input_loads $net] {
    if {[is_leaf_gate [$iterm getInst]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend sinks [item_of $iterm]
    }
  }
  set loads {}
  foreach gate $gates {
    set items [lmap iterm [input_loads [[$gate findITerm GCLK] getNet]] { item_of $iterm }]
    foreach iterm [input_loads [[$gate findITerm GCLK] getNet]] {
      if {[is_gate [$iterm getInst]]} { error "[$gate getName]: a gate below a leaf gate" }
    }
    lappend loads {*}[copy_gate $gate $items]
  }
  if {[llength $sinks]} {
    set ::group_inputs {}
    group_sinks $net $sinks $prefix
    foreach entry $::group_inputs {
      lassign $entry x y head_net
      set feed [odb::dbInst_create [ord::get_db_block] $::cell_FEED [$head_net getName]_feed]
      lassign [inside $x $y] x y
      $feed setLocation $x $y
      $feed setPlacementStatus PLACED
      [$feed findITerm X] connect $head_net
      lappend ::clock_cells $feed
      lappend loads [item_of [$feed findITerm A]]
    }
  }
  return $loads
}

# CORE CLOCK
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
set pad_net [$pad_pin getNet]

# The root gates of the units: gates on the pad's net with gates below them.
set roots {}
set pad_sinks {}
foreach iterm [input_loads $pad_net] {
  set inst [$iterm getInst]
  set below [expr {[is_gate $inst] ? [llength [lmap load [input_loads [[$inst findITerm GCLK] getNet]] {
    if {[is_gate [$load getInst]]} { set load } else continue }]] : 0}]
  if {$below} { lappend roots $inst } else { lappend pad_sinks $iterm }
}

# Each unit's loads, and one unit more for what hangs straight on the pad.
set units {}
foreach gate $roots {
  dict set units [$gate getName] [unit_loads [[$gate findITerm GCLK] getNet] [$gate getName]]
}
set ungated_net [clock_net clock_ungated_in]
foreach iterm $pad_sinks {
  $iterm disconnect
  $iterm connect $ungated_net
}
dict set units clock_ungated [unit_loads $ungated_net clock_ungated]
odb::dbNet_destroy $ungated_net

set depth 0
dict for {unit loads} $units {
  set depth [expr {max($depth, [depth_for [llength $loads]])}]
  puts "Clock unit $unit: [llength $loads] loads"
}
puts "Clock distribution: $depth levels, $copies gate copies"

# TRUNK END
# The trunk ends at the weighted centre of the core clock's loads.
set all_loads [concat {*}[dict values $units]]
lassign [centroid $all_loads] end_x end_y

# TRUNK
# One vertical run on Metal4 above the pad, then one horizontal run on Metal5, with a buf_16 at its
# start inside the macro ring, about every TRUNK_SPACING and at its end, where the last one drives
# only the roots beside it.
set pad_box [$pad_pin getBBox]
lassign [inside [$pad_box xCenter] [$pad_box yCenter]] start_x start_y
set length [expr {abs($end_y - $start_y) + abs($end_x - $start_x)}]
set segments [expr {max(1, int(round($length / double($trunk_spacing))))}]
set trunk_nets [list $pad_net]
set net $pad_net

# The pad's own output slews past 150 ps at the typical corner into the 500 um to the macro ring's
# inner corner, so a buf_16 beside the pad drives that wire where there is room for one.
lassign [near_pad [$pad_box xCenter] [$pad_box yCenter]] x y
if {abs($x - $start_x) + abs($y - $start_y) > 100 * $dbu} {
  foreach iterm [input_loads $net] { $iterm disconnect }
  set net [clock_cell $buf16 clock_pad_buffer $net $x $y]
  lappend trunk_nets $net
}
for {set stage 0} {$stage <= $segments} {incr stage} {
  set along [expr {$length * $stage / double($segments)}]
  set vertical [expr {abs($end_y - $start_y)}]
  if {$along <= $vertical} {
    set x $start_x
    set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * $along}]
  } else {
    set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($along - $vertical)}]
    set y $end_y
  }
  foreach iterm [input_loads $net] { $iterm disconnect }
  set net [clock_cell $buf16 clock_trunk_$stage $net $x $y]
  lappend trunk_nets $net
}
puts [format "Clock trunk: %d buffers, %.0f um from (%.0f, %.0f) to (%.0f, %.0f)" [expr {$segments + 1}] [expr {$length / $dbu}] \
  [expr {$start_x / $dbu}] [expr {$start_y / $dbu}] [expr {$end_x / $dbu}] [expr {$end_y / $dbu}]]

# ROOTS
# The root gates and the ungated unit's buffer stand around the trunk's end, each with its head
# buffer beside it, which drives the unit's distribution.
set radius [expr {20 * $dbu}]
set angle 0.0
set count [dict size $units]
dict for {unit loads} $units {
  set x [expr {$end_x + $radius * cos($angle)}]
  set y [expr {$end_y + $radius * sin($angle)}]
  set angle [expr {$angle + 2 * acos(-1) / $count}]
  if {$unit eq "clock_ungated"} {
    set root_out [clock_cell $buf16 clock_ungated $net $x $y]
  } else {
    set gate [$block findInst $unit]
    [$gate findITerm CLK] connect $net
    lassign [inside $x $y] gx gy
    $gate setLocation $gx $gy
    $gate setPlacementStatus PLACED
    lappend ::clock_cells $gate
    set root_out [[$gate findITerm GCLK] getNet]
    foreach iterm [input_loads $root_out] { $iterm disconnect }
  }
  set head [clock_cell $::cell_ROOT_HEAD ${unit}_root_head $root_out $x $y]
  distribute $head $loads $depth ${unit}_dist
}

# TRUNK RULE
set widths {}
set spacings {}
foreach layer {Metal4 Metal5} {
  lappend widths $layer [expr {$trunk_width * [[$tech findLayer $layer] getWidth] / double($dbu)}]
  lappend spacings $layer [expr {$trunk_width * [[$tech findLayer $layer] getSpacing] / double($dbu)}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }


# TEST AND LINK CLOCKS
# The link, SPI and TCK clocks get the same levels from their pads: a buf_16 beside the pad, a
# chain of delay cells, a head, the distribution and the leaves. In shift mode one scan clock
# enters at all four pads, so each chain brings its clock's sinks to the core clock's mean latency.
# Falling-edge sinks, each behind an inverter, have a head and a chain of their own: the input
# pad's falling output takes about 0.55 ns more than its rising one at the slow corner.
# The egress clock gate stands beside the eg_clk pad, where its buf_16 goes below: placed among the
# egress registers, 2.2 mm away, its wire slewed the pad's input to 2 ns at the typical corner.
set forward_gate [$block findInst u_core.u_egress_tx.u_forward_gate.u_cell]
set eg_box [[[$block findInst u_pad_eg_clk] findITerm c2p] getBBox]
lassign [near_pad [$eg_box xCenter] [$eg_box yCenter]] x y
$forward_gate setLocation $x $y
$forward_gate setPlacementStatus PLACED
lappend ::clock_cells $forward_gate

set test_heads {}
foreach {pad_name clock} {u_pad_ig_clk link_clk u_pad_spi_sclk spi_clk u_pad_jtag_tck tck} {
  set pad [$block findInst $pad_name]
  set pad_out [$pad findITerm p2c]
  set pad_net [$pad_out getNet]
  set loads [input_loads $pad_net]
  set box [$pad_out getBBox]
  set driver [odb::dbInst_create $block $buf16 ${clock}_pad_buffer]
  lassign [near_pad [$box xCenter] [$box yCenter]] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  lappend ::clock_cells $driver
  set driver_net [clock_net ${clock}_pad_net]
  $pad_out disconnect
  $pad_out connect $driver_net
  [$driver findITerm A] connect $driver_net
  [$driver findITerm X] connect $pad_net
  assign_ndr -ndr clock_trunk -net [$driver_net getName]
  lappend ::upper_nets $pad_net
  foreach edge {rise fall} {
    set sinks [lmap iterm $loads {
      if {([string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]] ? "fall" : "rise") ne $edge} continue
      set iterm
    }]
    if {![llength $sinks]} continue
    set edge_net [clock_net ${clock}_${edge}_sinks]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $edge_net
    }
    set unit_items [unit_loads $edge_net ${clock}_$edge]
    lassign [centroid $unit_items] x y
    set head [odb::dbInst_create $block $::cell_EDGE_HEAD ${clock}_${edge}_head]
    $head setLocation $x $y
    $head setPlacementStatus PLACED
    lappend ::clock_cells $head
    [$head findITerm A] connect $pad_net
    set head_net [clock_net ${clock}_${edge}_head_net]
    [$head findITerm X] connect $head_net
    distribute $head_net $unit_items [depth_for [llength $unit_items]] ${clock}_${edge}_dist
    odb::dbNet_destroy $edge_net
    set offset [expr {$edge eq "fall" ? [get_property [get_clocks $clock] period] / 2.0 : 0.0}]
    dict set test_heads ${clock}_$edge [list $clock $head $offset]
    puts "Clock $clock $edge: [llength $sinks] sinks, [llength $unit_items] loads"
  }
}

# REPEATERS
# A head or distribution buffer with loads far away slews past the 150 ps limit of the typical
# corner, as a unit head driving eight buffers up to 1.2 mm away does (0.6 ns). Loads more
# than REACH from their driver, grouped within REACH of each other, get a REPEATER cell REACH along
# the way to their centre, and the new net is judged the same way, so that no clock net above the leaves
# spans more than about REACH from its driver to a load. The balance evens out the stages added.
set repeaters 0
# Each net once, in the order the tree made them. Sorted as a list, database objects order by their
# addresses, which change from run to run, and so did the repeaters' names and the placement after.
set queue {}
set queued {}
foreach net $::upper_nets {
  if {[dict exists $queued [$net getName]]} continue
  dict set queued [$net getName] 1
  lappend queue $net
}
set repeat_reach [expr {[setting REPEAT_REACH 350] * $dbu}]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isCore]} continue
  set box [[$driver getInst] getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  set far {}
  foreach iterm [input_loads $net] {
    if {![[[$iterm getInst] getMaster] isCore]} continue
    set item [item_of $iterm]
    if {abs([lindex $item 0] - $dx) + abs([lindex $item 1] - $dy) > $repeat_reach} { lappend far $item }
  }
  foreach group [expr {[llength $far] ? [split_size $far $fanout $repeat_reach] : {}}] {
    set gx [expr {[tcl::mathop::+ 0 {*}[lmap item $group { lindex $item 0 }]] / double([llength $group])}]
    set gy [expr {[tcl::mathop::+ 0 {*}[lmap item $group { lindex $item 1 }]] / double([llength $group])}]
    set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
    set share [expr {$distance > $repeat_reach ? $repeat_reach / $distance : 1.0}]
    set repeated [clock_cell $::cell_REPEATER clock_repeater_[incr repeaters] $net \
      [expr {$dx + ($gx - $dx) * $share}] [expr {$dy + ($gy - $dy) * $share}]]
    connect_items $group $repeated
    lappend ::upper_nets $repeated
    lappend queue $repeated
  }
}
puts "Clock repeaters: $repeaters"

# FORWARDED CLOCK
# The egress clock gate, of drive strength 1, cannot drive the eg_clk pad at a useful edge rate, so
# a buf_16 beside it drives the pad.
set forward_gate [$block findInst u_core.u_egress_tx.u_forward_gate.u_cell]
set gate_output [$forward_gate findITerm GCLK]
set eg_pad_net [$gate_output getNet]
set forward_driver [odb::dbInst_create $block $buf16 eg_clk_driver]
set forward_net [clock_net eg_clk_gated]
$gate_output connect $forward_net
[$forward_driver findITerm A] connect $forward_net
[$forward_driver findITerm X] connect $eg_pad_net
$forward_driver setLocation {*}[$forward_gate getLocation]
$forward_driver setPlacementStatus PLACED
lappend ::clock_cells $forward_driver

global_connect
detailed_placement -max_displacement {1000 1000}
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree

# Latency of each sink of a head's branch at the slow corner, less OFFSET, the time of its clock's
# edge in ns.
proc branch_latencies {head offset} {
  sta::worst_slack_cmd max
  set latencies {}
  set queue [list [[$head findITerm X] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![[$inst getMaster] isCore]} continue
      if {[regexp {^sg13g2_(buf|dlygate|inv)_} $master] || [is_leaf_gate $inst]} {
        lappend queue [[$inst getFirstOutput] getNet]
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set iterator [[lindex [$pin vertices] 0] path_iterator rise max]
      set arrivals {}
      while {[$iterator has_next]} {
        set path [$iterator next]
        lappend arrivals [expr {[$path arrival] * 1e9 - $offset}]
      }
      $iterator finish
      if {[llength $arrivals]} { lappend latencies [tcl::mathfunc::max {*}$arrivals] }
    }
  }
  return $latencies
}

proc mean {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])} }

# DELAY CHAINS
# Each test branch's head moves behind delay cells until its mean latency is within half a cell of
# the core clock's mean at the slow corner: dlygate4sd3 cells while more than 0.5 ns is missing,
# then dlygate4sd1 cells. A falling edge passes the delay cells more slowly than a rising one, so
# each cell is timed before the next.
set core_mean [mean [lmap pair [dict values [clock_sink_latencies core_clk]] { lindex $pair 0 }]]
dict for {branch entry} $test_heads {
  lassign $entry clock head offset
  set latencies [branch_latencies $head $offset]
  if {![llength $latencies]} { error "clock branch $branch: no sink has a clock arrival" }
  set before [mean $latencies]
  set latency $before
  set net [[$head findITerm A] getNet]
  set index 0
  while {$core_mean - $latency > 0.13} {
    set master [expr {$core_mean - $latency > 0.5 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${branch}_delay_[incr index]]
    $cell setLocation {*}[$head getLocation]
    $cell setPlacementStatus PLACED
    lappend ::clock_cells $cell
    [$cell findITerm A] connect $net
    set net [clock_net ${branch}_delay_net_$index]
    [$cell findITerm X] connect $net
    [$head findITerm A] connect $net
    estimate_parasitics -placement
    set latency [mean [branch_latencies $head $offset]]
  }
  puts [format "Clock branch %s: mean %.3f ns against the core's %.3f ns, %d delay cells, then %.3f ns" \
    $branch $before $core_mean $index $latency]
}
global_connect
detailed_placement -max_displacement {1000 1000}
foreach inst $::clock_cells { $inst setPlacementStatus FIRM }
estimate_parasitics -placement
dict for {branch entry} $test_heads {
  set latencies [branch_latencies [lindex $entry 1] [lindex $entry 2]]
  if {![llength $latencies]} { error "clock branch $branch: no sink has a clock arrival" }
  puts [format "Clock branch %s: mean %.3f ns, %.3f to %.3f ns over %d sinks" $branch [mean $latencies] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [llength $latencies]]
}

# SKEW
# Delay cells go ahead of the branches that come out early: of the core clock, and of the link
# clock, whose port registers must stay within 0.6 ns of each other.
foreach round {1 2} {
  estimate_parasitics -placement
  balance_clock 0.3 0.25
  balance_clock 0.3 0.25 link_clk
  global_connect
  detailed_placement -max_displacement {1000 1000}
}

# DESIGN RULES
# The copies of a leaf gate share its enable, whose net now reaches up to about sixty of them.
estimate_parasitics -placement
repair_design

# TIMING REPAIR
estimate_parasitics -placement
report_clock_tree
report_corners
write_db $build/4_cts_tree.odb

repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.04

# Repair puts some buffers at the pads, up to 400 um from the nearest row. The cells are not
# mirrored again here, since optimize_mirroring after this repair gave another database from run
# to run, on one thread too.
detailed_placement -max_displacement {1000 1000}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_tree
report_clock_latency -clocks {link_clk spi_clk tck}
report_corners
report_checks -path_delay max -format full_clock
report_checks -path_delay min -format full_clock

write_db $build/4_cts.odb
