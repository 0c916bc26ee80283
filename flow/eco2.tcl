set ::three_corners 1
source flow/load.tcl
source flow/eco_round.tcl
source flow/io_delay.tcl
source flow/macro_pins.tcl
set ::clock_tree_built 1
load_stage 5_shift
set block [ord::get_db_block]
routing_layers

eco_egress_out_of_repair

# TRUNK RULE
# Every net under the trunk rule loses the rule and its wires at the start of each routing round
# and is routed whole at the default width. The router reroutes the neighbours of new cells, the
# trunk included, and can leave a trunk net in pieces (DRT-0206).
set ::trunk_rule_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    $net setNonDefaultRule NULL
    lappend ::trunk_rule_nets [$net getName]
  }
}
puts "Trunk rule taken off [llength $::trunk_rule_nets] nets: $::trunk_rule_nets"
# Trunk wires cleared in each round
rename eco_start eco_start_cells
proc eco_start {} {
  eco_start_cells
  foreach name $::trunk_rule_nets {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# PARASITICS
read_extraction 5_extract
report_corners
remove_fillers

eco_start

# SHIFT-MODE CELLS
set changes [open $build/5_shift.changes]
foreach name [split [string trim [read $changes]] \n] {
  dict unset ::eco_before $name
}
close $changes

# SHIFT-STAGE NETS
# Nets with pins but no wires are made anew, because incremental global routing routes only the
# nets made in its own session and so misses the shift stage's new nets.
set renewed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  if {[llength $iterms] + [llength $bterms] < 2} continue
  set name [$net getName]
  set type [$net getSigType]
  foreach iterm $iterms { $iterm disconnect }
  foreach bterm $bterms { $bterm disconnect }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach iterm $iterms { $iterm connect $net }
  foreach bterm $bterms { $bterm connect $net }
  incr renewed
}
puts "Shift-stage nets made anew for routing: $renewed"

# CLOCK-GATE ENABLES
# A slow stage on the worst path to a clock gate's enable gets a buf_4 beside its driver, since
# repair_timing buffers none of these stages and their gates have no stronger size.
proc buffer_gate_enables {margin stage} {
  set block [ord::get_db_block]
  set buffer [lindex [get_lib_cells */sg13g2_buf_4] 0]
  set count 0
  set done {}
  set um [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/GATE]
    set path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
    if {$path eq "" || [get_property $path slack] >= $margin} continue
    set previous ""
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $point_pin direction] eq "output" && ![dict exists $done [get_full_name $point_pin]]
          && [get_full_name [get_cells -of_objects $point_pin]] eq [get_full_name [get_cells -of_objects [lindex $previous 0]]]
          && $arrival - [lindex $previous 1] > $stage} {
        dict set done [get_full_name $point_pin] 1
        set driver [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $point_pin]]]
        set net [get_nets -of_objects $point_pin]
        # Beside the driver, inside the core
        set core [$block getCoreArea]
        set x [expr {min(max([lindex [$driver getLocation] 0], [$core xMin]), [$core xMax] - 10000) / $um}]
        set y [expr {min(max([lindex [$driver getLocation] 1], [$core yMin]), [$core yMax] - 10000) / $um}]
        incr count
        insert_buffer -buffer_cell $buffer -net $net -location [list $x $y] \
          -buffer_name gate_enable_buffer_ -net_name gate_enable_net_
        puts "Gate enable [$inst getName]: [get_full_name $point_pin] took [format %.2f [expr {$arrival - [lindex $previous 1]}]] ns, buffered"
      }
      set previous [list $point_pin $arrival]
    }
  }
  return $count
}
buffer_gate_enables 0.2 0.8

# MACRO PINS
buffer_macro_pins

# MARGINS
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 0.1

# Round and views
eco_repair 6_clear
final_views 6_clear

# ASYNCHRONOUS CLEARS
# Design rules, setup, hold and the clears are repaired on the final extraction in this session,
# before the same reroute, which saves one reroute and extraction ahead of the repair stage.
# The resizer goes first, because the clear step edits the database directly and a resizer command
# after such edits stops on stale parasitics (EST-0104).
remove_fillers
eco_start
repair_design -slew_margin 10 -cap_margin 10
# Setup is repaired after the design rules, because design-rule repair is blind to timing and gives
# long nets strings of slow buf_1 fanout buffers.
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
repair_async_clears 0.1 $build/6_clear
# Reroute and views
eco_place_route 6_clear
final_views 6_clear
