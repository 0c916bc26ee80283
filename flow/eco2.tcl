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
# The router rips up and reroutes neighbours of a round's new cells, the clock trunk included, and
# in this round it twice left a trunk net in pieces and stopped with DRT-0206: clock_trunk_1_net
# with and without the trunk's double-width rule (commit d1b8f58), and clock_trunk_0_net and
# clock_trunk_2_net under a triple-width rule on commit 11d6c5e. A debug session of this round
# found no cell on those nets moved or resized, so the router itself broke them. So every net
# under the trunk rule (the trunk, and the pad nets of the link, SPI and TCK clocks) loses the
# rule and its wires at the start of each routing round here, and is routed whole again at the
# default width. The final extraction and `make clock-tree` measure the result.
set ::trunk_rule_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    $net setNonDefaultRule NULL
    lappend ::trunk_rule_nets [$net getName]
  }
}
puts "Trunk rule taken off [llength $::trunk_rule_nets] nets: $::trunk_rule_nets"
rename eco_start eco_start_cells
proc eco_start {} {
  eco_start_cells
  foreach name $::trunk_rule_nets {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# PARASITICS
# The first ECO repaired on the wires from before it rerouted 1,363 nets. Its own extraction read
# -1.0 ns of setup and 0.97 ns of skew, so a second round repairs on that extraction. The cells
# that the shift stage added have no parasitics yet.
read_extraction 5_extract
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

# Incremental global routing knows only the nets made after it opens, in its own session, and routes
# none of the shift stage's new nets: 237 of them were left without wires in the final database
# of commit 958b65b, and connecting their pins again did not help. So each net with pins but no
# wires is made anew here, with its name, type and pins. On the shift stage's database of that
# commit, all 932 such nets then got routing guides.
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
# The whole sign-off of commit 958b65b found the trellis root gate's enable 0.34 ns late, through
# three gates of drive 1 or 2 that each drove over 110 fF of wire (1.4 to 2.0 ns a stage).
# repair_timing left it at -0.15 ns: those gates have no stronger size, and it buffered none of them. On the worst path to each gate's enable with less than
# MARGIN of setup slack at the slow corner, every stage longer than STAGE ns gets a buf_4 beside its
# driver to drive the wire. The gain shows only once the nets are routed again.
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
        # Beside the driver, inside the core for a pad.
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
# The SRAM pins' own limits, mended by flow/macro_pins.tcl.
buffer_macro_pins

# MARGINS
# Rerouting after the first round moved slew, capacitance and setup by up to 0.7 ns past what its
# repair had left, and hold by up to 0.2 ns. This round repairs with margins, ahead of the round's
# own balance and repair.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 0.1

eco_repair 6_clear
final_views 6_clear

# ASYNCHRONOUS CLEARS
# Removal and recovery are timed in every mode and corner on the final extraction and mended by
# their own step (flow/io_delay.tcl), since timing repair leaves both alone.
#
# The session holds the final extraction of all three corners here, so the design rules and hold
# are repaired on it before the same reroute, which saves one reroute and extraction (about half an
# hour) ahead of the final stage's repair (flow/final.tcl). The resizer goes first: the clear step
# edits the database directly, and a resizer command after such edits stopped on its stale
# parasitics (EST-0104) in a trial on the clock tree stage's database. The final stage times the
# clears again after its own reroute.
remove_fillers
eco_start
repair_design -slew_margin 10 -cap_margin 10
# Design-rule repair is blind to timing: on this extraction it gave long nets strings of buf_1
# fanout buffers of up to 1.4 ns a stage, and the reroute of a build of commit 0dfdbb7 then read setup
# -1.205 ns at the slow corner (u_tb.output_index[4] to u_tb.walk_state[3] through six of them,
# fanout15534 among them). So setup is repaired after it, before hold.
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
repair_async_clears 0.1 $build/6_clear
eco_place_route 6_clear
final_views 6_clear
