set ::three_corners 1
source flow/load.tcl
source flow/eco_round.tcl
source flow/macro_pins.tcl
source flow/io_delay.tcl
set ::clock_tree_built 1
load_stage 6_shift
routing_layers

eco_egress_out_of_repair

# PARASITICS
read_extraction 6_shift
report_corners

# MISSES
# Setup slack includes recovery, which timing repair leaves alone.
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
  # Slew, capacitance and fanout
  set ::drv_pins {}
  set pins 0
  foreach check {-max_slew -max_capacitance -max_fanout} {
    utl::teeStringBegin
    report_check_types $check -violators
    set text [utl::teeStringEnd]
    foreach line [split $text \n] {
      # The slack column stays empty where it reads -1 (fanout 9 against 8).
      if {![regexp {^(\S+)\s+(\S+)\s+\S+\s+(?:-\S+\s+)?\(VIOLATED\)} $line -> pin limit]} continue
      # The output pads' outside pins face the 5 pF board load and no repair can change them, so
      # they are left to sign-off, which holds their load to the delay tables' range.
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

# The timer counts antenna diodes as fanout and sign-off does not, so a driver misses only when its
# other loads exceed the limit.
proc fanout_without_diodes {pin} {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    incr loads
  }
  return $loads
}

# Cells changed since eco_start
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
# Each data pin that still misses shift-mode hold gets delay cells beside its one load, where the
# reroute that follows cannot move them.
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

# Shift-mode hold cells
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
  global_connect
}

# FINAL REPAIR
set spef [expr {$repaired ? "$build/6_repair" : "$build/6_shift"}]

# Driver upsizing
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

# Repair rounds
for {set round 1} {$round <= 4} {incr round} {
  remove_fillers
  eco_start
  set misses [final_misses]
  puts "Final repair, round $round: $misses misses"
  # The resizer goes before the direct database edits, which leave its parasitics stale.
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
    global_connect
    break
  }
  eco_place_route 6_repair
  final_views 6_repair
  set spef $build/6_repair
  set repaired 1
}
# Last extraction judged
set misses [final_misses]
repair_async_clears 0.0 $spef 0
if {[clear_worst_slack] < 0} { incr misses }
if {$misses} { puts "Final repair: misses remain" } else { puts "Final repair: no miss left" }

# Views without a repair
if {!$repaired} { unchanged_views 6_shift 6_repair }
