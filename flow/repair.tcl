# The repair stage: the second ECO round's database with the shift-mode hold cells (6_shift), with
# the leaf clock gates' test enable moved to scan enable, timed again on its own extraction at all
# three corners in the functional mode, with the asynchronous clears timed in every mode and corner,
# and with clears, design rules, setup where it misses and hold repaired and their cells routed
# until nothing is left, for at most four rounds. The antenna stage (flow/antenna.tcl) takes its
# database on to the final one. Its messages keep the words "Final misses" and "Final repair", which
# the records of earlier runs quote.
set ::three_corners 1
source flow/load.tcl
source flow/eco_round.tcl
source flow/macro_pins.tcl
source flow/io_delay.tcl
set ::clock_tree_built 1
load_stage 6_shift
routing_layers

eco_egress_out_of_repair

read_extraction 6_shift
report_corners

# MISSES
# Corners whose setup or hold slack is below zero (setup includes recovery; the final stage of the
# rebuild of commit b4cac3c read a core-clock setup miss of -1.280 ns from its first timing on and
# left it alone), and pins over their slew, capacitance or fanout limit. The
# output pads' own pad pins face the board (5 pF, beyond the pad's Liberty limits of 2.1 pF and
# 1.2 ns) and no repair can change them; sign-off holds their load to the delay tables' range and
# does not judge their slew, so they are left out here. On the second ECO round's database of
# commit 16fcad9 they were 36 of the 37 pins that the count of every pin found, and the repair loop
# then ran on them without a change. Driver pins over their slew or capacitance limit are kept in
# ::drv_pins for upsize_drivers.
proc final_misses {} {
  set misses 0
  set ::setup_miss 0
  foreach corner $::flow_corners {
    foreach {check delay} {setup max hold min} {
      set slack [sta::worst_slack_scene [sta::find_scene $corner] $delay]
      if {$slack < 0} {
        puts [format "Final misses: %s %s ns at the %s corner" $check [sta::format_time $slack 3] $corner]
        incr misses
        if {$check eq "setup"} { set ::setup_miss 1 }
      }
    }
  }
  set ::drv_pins {}
  set pins 0
  foreach check {-max_slew -max_capacitance -max_fanout} {
    utl::teeStringBegin
    report_check_types $check -violators
    set text [utl::teeStringEnd]
    foreach line [split $text \n] {
      # The slack column stays empty where it reads -1 (fanout 9 against 8).
      if {![regexp {^(\S+)\s+(\S+)\s+\S+\s+(?:-\S+\s+)?\(VIOLATED\)} $line -> pin limit]} continue
      if {[regexp {^u_pad_[^/]+/pad$} $pin]} continue
      if {$check eq "-max_fanout" && [fanout_without_diodes $pin] <= $limit} continue
      puts "Final misses: $pin ([string range $check 5 end])"
      if {$check ne "-max_fanout"} { lappend ::drv_pins $pin }
      incr pins
    }
  }
  if {$pins} { puts "Final misses: $pins slew, capacitance or fanout violations" }
  return [expr {$misses + $pins}]
}

# The timer counts antenna diodes as fanout, and sign-off leaves them aside (IHP's limit of 8), so
# a driver is a miss only if its other loads are over the limit: link_clk_rise_head/X read 12 here
# with 4 diodes on its net in the final database of commit 08c8b0b, and the loop ran its rounds on it.
proc fanout_without_diodes {pin} {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    incr loads
  }
  return $loads
}

# Cells added or resized since eco_start.
proc changed_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_before $name] || [lindex [dict get $::eco_before $name] 0] ne [[$inst getMaster] getName]} {
      incr count
    }
  }
  return $count
}

# SHIFT-MODE HOLD
# The shift-mode hold stage repairs on its input's extraction while its new cells are unrouted, and
# its own reroute then left scan_in[1] into the scan data pin of u_pack.pending[12] at -0.054 and
# -0.161 ns at the typical and fast corners (commit 37b5c48). Here the shift mode is timed on that
# stage's extraction, one corner per session as sign-off does, and each data pin that misses hold
# gets delay cells of its own beside it, as many as its worst corner needs for MARGIN: a delay
# beside its one load is not moved by a reroute. Pins with positive slack are left alone, since
# some of them are functional data pins.
# The query runs in each timing session, which sources only flow/io_delay.tcl, so it travels as a
# script of its own.
set ::shift_hold_query [list apply {{} {
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {[string first / $name] < 0 || [regexp {/(RESET_B|SET_B)$} $name]} continue
    puts [list IO_DELAY hold $name [get_property $path slack]]
  }
}}]

proc repair_shift_hold {margin} {
  set block [ord::get_db_block]
  set counts {}
  dict for {key records} [time_corners {shift} $::shift_hold_query $::build/6_shift] {
    set corner [lindex $key 1]
    foreach record $records {
      lassign $record kind endpoint slack
      set count [expr {int(ceil(($margin - $slack) / [dict get $::io_delay_ns $corner]))}]
      puts [format "Shift hold %s: %.3f ns (%s), %d delay cells" $endpoint $slack $corner $count]
      if {![dict exists $counts $endpoint] || [dict get $counts $endpoint] < $count} { dict set counts $endpoint $count }
    }
  }
  dict for {endpoint count} $counts {
    set iterm [sta::sta_to_db_pin [get_pins $endpoint]]
    add_delay_cells [$iterm getNet] [list $iterm] [lrepeat $count $::io_delay_master] shift_hold_delay \
      [[$iterm getInst] getLocation]
    puts "Shift hold: $count delay cells ahead of $endpoint"
  }
  return [dict size $counts]
}

set repaired 0
remove_fillers
eco_start
if {[repair_shift_hold 0.1]} {
  eco_place_route 6_repair
  final_views 6_repair
  set repaired 1
} else {
  global_route -end_incremental
  filler_placement [filler_masters]
}

# FINAL REPAIR
# The reroute of the second round moves hold, slew and load past what the repair before it left:
# hold -0.073 ns at the fast corner and slews of 2.521 ns in the whole sign-off of commit 6bd11e3,
# and loads of 0.31 and 0.30 pF against 0.30 pF at two buf_1 outputs after the last of three rounds
# in the rebuild of commit b4cac3c. Each round therefore times the asynchronous clears in every mode
# and corner on the last extraction (flow/io_delay.tcl) and mends what is under 0.05 ns, repairs
# design rules with a margin that grows by 10% a round, repairs setup where a corner misses it,
# repairs hold, and gives every driver that repair left over its slew or load limit the next size;
# then it reroutes and extracts again. A round that changes nothing ends the loop, since a further one would
# find the same. The last extraction is judged once more at the end.
set spef [expr {$repaired ? "$build/6_repair" : "$build/6_shift"}]

# Gives the driver of each pin in ::drv_pins the next size of its family. Returns the count.
proc upsize_drivers {} {
  set block [ord::get_db_block]
  set done {}
  foreach pin $::drv_pins {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![[$inst getMaster] isCore] || [dict exists $done [$inst getName]]} continue
    dict set done [$inst getName] 1
    set master [[$inst getMaster] getName]
    set larger [larger_master $master]
    if {$larger eq ""} {
      puts "Final repair: $pin, driver [$inst getName] ($master) has no larger size"
      continue
    }
    $inst swapMaster $larger
    puts "Final repair: $pin, driver [$inst getName] from $master to [$larger getName]"
  }
  return [dict size $done]
}

for {set round 1} {$round <= 4} {incr round} {
  remove_fillers
  eco_start
  set misses [final_misses]
  puts "Final repair, round $round: $misses misses"
  # The resizer first, then the direct edits of the database (see flow/eco2.tcl).
  if {$misses} {
    set margin [expr {10 * $round}]
    buffer_macro_pins
    repair_design -slew_margin $margin -cap_margin $margin
    final_misses
    if {$::setup_miss} { repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_buffer_removal }
    repair_timing -hold -hold_margin 0.05
    upsize_drivers
  }
  set clears [repair_async_clears 0.05 $spef]
  set changed [changed_cells]
  puts "Final repair, round $round: $changed cells added or resized"
  if {!$changed} {
    global_route -end_incremental
    filler_placement [filler_masters]
    break
  }
  eco_place_route 6_repair
  final_views 6_repair
  set spef $build/6_repair
  set repaired 1
}
# The last extraction, judged without a change: in-session misses, then the asynchronous clears in
# every mode and corner.
set misses [final_misses]
repair_async_clears 0.0 $spef 0
if {[clear_worst_slack] < 0} { incr misses }
if {$misses} { puts "Final repair: misses remain" } else { puts "Final repair: no miss left" }

# Without a repair, the views are those of the shift-mode hold stage, written under this stage's
# name.
if {!$repaired} { unchanged_views 6_shift 6_repair }
