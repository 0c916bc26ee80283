# CORNER SESSIONS
# OpenSTA gives the forwarded egress clock one corner's latency at both when two corners share a
# session, so every figure here comes from sessions of one corner each, as in sign-off.
set io_corners {
  slow    {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast    {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# Timing sessions by mode and corner
proc time_corners {modes query spef} {
  set database $::build/io_delay.odb
  write_db $database
  file mkdir $::build/logs
  set jobs {}
  foreach mode $modes {
    foreach corner [dict keys $::io_corners] {
      set script $::build/io_delay_${mode}_$corner.tcl
      set output [open $script w]
      puts $output [list set ::platform $::platform]
      puts $output [list set ::build $::build]
      puts $output [list source flow/io_delay.tcl]
      puts $output [list corner_session $corner $mode $database $spef $query]
      close $output
      lappend jobs [list $mode $corner $script $::build/logs/io_delay_${mode}_$corner.log]
    }
  }

  # Sessions in batches of NUM_CORES
  set results {}
  set width [expr {max(1, $::env(NUM_CORES))}]
  for {set first 0} {$first < [llength $jobs]} {incr first $width} {
    set batch [lrange $jobs $first [expr {$first + $width - 1}]]
    set command "pids=;"
    foreach job $batch {
      lassign $job mode corner script log
      append command " openroad -no_init -threads 1 -exit $script > $log 2>&1 & pids=\"\$pids \$!\";"
    }
    append command { failed=0; for pid in $pids; do wait $pid || failed=1; done; exit $failed}
    set status [catch {exec bash -c $command}]

    # Session records
    foreach job $batch {
      lassign $job mode corner script log
      set records {}
      set complete 0
      set source [open $log]
      foreach line [split [read $source] \n] {
        if {![string match "IO_DELAY *" $line]} continue
        if {[lindex $line 1] eq "end"} {
          set complete 1
        } else {
          lappend records [lrange $line 1 end]
        }
      }
      close $source
      if {$status || !$complete} { error "timing session $mode $corner failed, see $log" }
      dict set results [list $mode $corner] $records
      file delete $script
    }
  }
  file delete $database
  return $results
}

# One corner session
proc corner_session {corner mode database spef query} {
  lassign [dict get $::io_corners $corner] cells pads macros
  read_liberty $::platform/lib/$cells.lib
  read_liberty $::platform/lib/$pads.lib
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_$macros.lib
  }
  read_db $database

  # Constraints and parasitics
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  if {$mode ne "shift" && [[ord::get_db_block] findInst scan_lockup_0] ne "NULL"} { read_sdc constraints/lockup.sdc }

  source $::platform/setRC.tcl
  set ::io_spef $spef
  if {$spef eq ""} {
    estimate_parasitics -placement
  } else {
    read_spef $spef[dict get {slow _slow typical {} fast _fast} $corner].spef
  }
  {*}$query
  puts [list IO_DELAY end]
}

# DELAY CELLS
# sg13g2_dlygate4sd3_1 gives the most delay per cell and per area in the kit. The figures are its
# Liberty delay in ns at 0.1 ns input slew into a light load.
set io_delay_master sg13g2_dlygate4sd3_1
set io_delay_ns {slow 0.58 typical 0.39 fast 0.27}

# A buf_8 drives the wire over the macro column to each egress pad, since a weaker driver gives the
# pad a slow input edge that costs output setup.
set io_pad_driver sg13g2_buf_8

# Delay chain in the database
proc add_delay_cells {net loads masters prefix location} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_[expr {$index + 1}]] ne "NULL"} { incr index }
  foreach master $masters {
    incr index
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$cell findITerm X] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Nearest row point
proc row_point {pin} {
  set block [ord::get_db_block]
  set inset [expr {5 * [$block getDefUnits]}]
  set box [$pin getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set point_x [expr {min(max($x, [$row_box xMin] + $inset), [$row_box xMax] - $inset)}]
    set point_y [$row_box yMin]
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $point_x $point_y] }
  }
  return [lrange $best 1 2]
}

# LINK PORTS
proc link_ports {side} {
  set patterns [dict get {egress {eg_data[*] eg_valid eg_line[*] eg_frame} ingress {ig_data[*] ig_valid ig_frame}} $side]
  set ports [lmap port [get_ports $patterns] { get_full_name $port }]
  if {[llength $ports] != [dict get {egress 13 ingress 14} $side]} { error "[llength $ports] $side ports found" }
  return $ports
}

# Delay cells at a link pad
# An existing chain grows at its input end, so that an egress chain keeps its buf_8 at the pad.
proc delay_port {side port count} {
  set block [ord::get_db_block]
  set pad ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { set pad [$iterm getInst] }
  }
  if {$pad eq ""} { error "$port: no pad" }
  set prefix ${side}_delay_[string map {[ _ ] {}} $port]
  set masters [lrepeat $count $::io_delay_master]

  # Chain head
  set head ""
  if {$side eq "egress"} {
    set pin [$pad findITerm c2p]
    set driver [[$pin getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match ${prefix}_\[0-9\]* [[$driver getInst] getName]]} {
      set head [$driver getInst]
      set driver [[[$head findITerm A] getNet] getFirstOutput]
    }
  } else {
    set pin [$pad findITerm p2c]
    foreach iterm [[$pin getNet] getITerms] {
      if {[string match ${prefix}_\[0-9\]* [[$iterm getInst] getName]]} { set head [$iterm getInst] }
    }
  }

  # Chain input and loads
  if {$head ne ""} {
    set net [[$head findITerm A] getNet]
    set loads [list [$head findITerm A]]
  } elseif {$side eq "egress"} {
    set net [$pin getNet]
    set loads [list $pin]
    lappend masters $::io_pad_driver
  } else {
    set net [$pin getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { lappend loads $iterm }
    }
  }
  add_delay_cells $net $loads $masters $prefix [row_point $pin]
}

# Port slacks per added cell
proc port_slacks {side steps} {
  set ports [link_ports $side]
  set direction [dict get {egress -to ingress -from} $side]
  for {set step 0} {$step <= $steps} {incr step} {
    if {$step > 0} {
      foreach port $ports { delay_port $side $port 1 }
      if {$::io_spef eq ""} { estimate_parasitics -placement }
    }
    foreach port $ports {
      set slacks {}
      foreach delay {min max} {
        set paths [find_timing_paths $direction [get_ports $port] -path_delay $delay -group_path_count 1]
        if {![llength $paths]} { error "$port: no $delay path" }
        lappend slacks [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
      }
      puts [list IO_DELAY port $step $port {*}$slacks]
    }
  }
}

# Worst port of a step
proc worst_port {records step} {
  set hold Inf
  set setup Inf
  set worst ""
  foreach record $records {
    lassign $record kind record_step port port_hold port_setup
    if {$kind ne "port" || $record_step != $step} continue
    if {$port_hold < $hold} {
      set hold $port_hold
      set worst $port
    }
    set setup [expr {min($setup, $port_setup)}]
  }
  return [list $hold $setup $worst]
}

# Chain length for one side
proc delay_link_ports {side margin spef} {
  set label [string totitle $side]
  set floor 1.0
  set measured [time_corners func [list port_slacks $side 2] $spef]
  set count 0
  foreach corner [dict keys $::io_corners] {
    set records [dict get $measured [list func $corner]]
    lassign [worst_port $records 0] hold setup port
    lassign [worst_port $records 1] hold_one setup_one
    lassign [worst_port $records 2] hold_two setup_two
    set step [expr {$hold_two - $hold_one}]
    if {$hold_one <= $hold || $step <= 0.0} { error "$label delay $corner: a delay cell gained no hold slack" }
    if {$hold >= $margin} {
      set needed 0
    } elseif {$hold_one >= $margin} {
      set needed 1
    } else {
      set needed [expr {1 + int(ceil(($margin - $hold_one) / $step))}]
    }
    set count [expr {max($count, $needed)}]
    puts [format "%s delay %s: hold %.3f ns at %s, setup %.3f ns; the first cell adds %.3f ns of hold slack, each further one %.3f ns; %d cells needed" \
      $label $corner $hold $port $setup [expr {$hold_one - $hold}] $step $needed]
    if {$corner eq "slow"} { set setups [list $setup $setup_one $setup_two] }
  }
  lassign $setups setup setup_one setup_two
  set expected [expr {$count == 0 ? $setup : $setup_one - ($count - 1) * ($setup_one - $setup_two)}]
  if {$expected < $floor} {
    error [format "%s delay: %d cells would leave %.3f ns of setup at the slow corner" $label $count $expected]
  }
  set ports [link_ports $side]
  puts [format "%s delay: %d %s at each of %d ports for %.2f ns of hold margin" $label $count $::io_delay_master [llength $ports] $margin]
  if {$count == 0} { return 0 }

  # Up to two more cells
  foreach port $ports { delay_port $side $port $count }
  for {set extra 0} {1} {incr extra} {
    set timed [time_corners func [list port_slacks $side 0] $spef]
    set short 0
    foreach corner [dict keys $::io_corners] {
      lassign [worst_port [dict get $timed [list func $corner]] 0] hold setup port
      puts [format "%s delay %s with %d cells: hold %.3f ns at %s, setup %.3f ns" $label $corner $count $hold $port $setup]
      if {$hold < $margin} { set short 1 }
      if {$corner eq "slow" && $setup < $floor} { error [format "%s delay: setup %.3f ns at the slow corner" $label $setup] }
    }
    if {!$short} break
    if {$extra == 2} { error "$label delay: hold under [format %.2f $margin] ns with $count cells" }
    foreach port $ports { delay_port $side $port 1 }
    incr count
  }
  return $count
}

# EGRESS OUTPUTS
# At the fast corner the eg_clk pad's rising edge into the 5 pF board load is about 0.64 ns slower
# than a falling data bit, so a fixed chain beside each egress pad covers that at every corner.
# The chains are sized from the clock nets' parasitics, so the extraction must hold the ig_clk and
# eg_clk pad buffers.
proc delay_egress_outputs {margin {spef ""}} {
  delay_link_ports egress $margin $spef
}

# INGRESS INPUTS
# Ingress data may change at the edge that captures it (minimum input delay 0), so hold is met by a
# fixed chain after each ingress pad rather than by an early tap of the link tree.
proc delay_ingress_inputs {margin {spef ""}} {
  delay_link_ports ingress $margin $spef
}

# ASYNCHRONOUS CLEARS
proc clear_slacks {margin} {
  set pins [all_registers -async_pins]
  foreach {check delay} {removal min recovery max} {
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
    if {![llength $paths]} { error "no $check path" }
    puts [list IO_DELAY worst $check [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
    foreach path [find_timing_paths -to $pins -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      set points [lmap point [get_property $path points] { list [get_full_name [get_property $point pin]] [get_property $point arrival] }]
      puts [list IO_DELAY $check [get_full_name [get_property $path endpoint]] [get_property $path slack] $points]
    }
  }
}

# Slow stages of a path
proc slow_stages {points limit} {
  set stages {}
  set slowest {}
  for {set index 0} {$index < [llength $points] - 2} {incr index} {
    lassign [lindex $points $index] pin arrival
    lassign [lindex $points [expr {$index + 1}]] output
    lassign [lindex $points [expr {$index + 2}]] next_pin next_arrival
    if {[string first / $pin] < 0 || [string first / $output] < 0} continue
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set output_iterm [sta::sta_to_db_pin [get_pins $output]]
    if {$iterm eq "NULL" || $output_iterm eq "NULL" || [$iterm getInst] ne [$output_iterm getInst]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isCore]} continue
    if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} continue
    set stage [list [$inst getName] $output [expr {$next_arrival - $arrival}]]
    if {[lindex $stage 2] > $limit} { lappend stages $stage }
    if {$slowest eq "" || [lindex $stage 2] > [lindex $slowest 2]} { set slowest $stage }
  }
  if {![llength $stages] && $slowest ne ""} { return [list $slowest] }
  return $stages
}

# Removal and recovery are judged in every mode after the last repair, because the flow's repair
# times them only in the functional mode and no later step times the shift mode again.
set clear_stage_ns 0.35

proc repair_async_clears {margin {spef ""} {rounds 6}} {
  set block [ord::get_db_block]
  set changes 0
  for {set round 1} {1} {incr round} {
    set timed [time_corners {func bist shift} [list clear_slacks $margin] $spef]
    set worst {}
    set removal {}
    set recovery {}
    dict for {key records} $timed {
      foreach record $records {
        lassign $record check endpoint slack points
        if {$check eq "worst"} {
          dict set worst $key $endpoint $slack
          continue
        }
        if {[dict exists [set $check] $endpoint] && [lindex [dict get [set $check] $endpoint] 0] <= $slack} continue
        dict set $check $endpoint [list $slack $key $points]
      }
    }
    puts [format "Asynchronous clears, timing %d: %d removal and %d recovery endpoints under %.2f ns" \
      $round [dict size $removal] [dict size $recovery] $margin]
    if {$round > $rounds || [dict size $removal] + [dict size $recovery] == 0} break

    # REMOVAL
    # Delay cells go on a branch of the clear net that feeds only the endpoints under MARGIN, so that
    # the other endpoints keep their recovery.
    set branches {}
    set counts {}
    dict for {endpoint entry} $removal {
      lassign $entry slack key
      set count [expr {int(ceil(($margin - $slack) / [dict get $::io_delay_ns [lindex $key 1]]))}]
      puts [format "Removal %s: %.3f ns (%s)" $endpoint $slack [join $key " "]]
      set iterm [sta::sta_to_db_pin [get_pins $endpoint]]
      set net_name [[$iterm getNet] getName]
      dict lappend branches $net_name $iterm
      if {![dict exists $counts $net_name] || [dict get $counts $net_name] < $count} { dict set counts $net_name $count }
    }
    dict for {net_name iterms} $branches {
      set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
      set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
      set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      add_delay_cells [$block findNet $net_name] $iterms [lrepeat [dict get $counts $net_name] $::io_delay_master] clear_delay $location
      puts "Removal: [dict get $counts $net_name] delay cells between $net_name and [llength $iterms] of its clear pins"
      incr changes [dict get $counts $net_name]
    }

    # RECOVERY
    set done {}
    dict for {endpoint entry} $recovery {
      lassign $entry slack key points
      set stages [slow_stages $points $::clear_stage_ns]
      puts [format "Recovery %s: %.3f ns (%s), %d stages to mend" $endpoint $slack [join $key " "] [llength $stages]]
      foreach stage $stages {
        lassign $stage inst_name output delay
        if {[dict exists $done $inst_name]} continue
        dict set done $inst_name 1
        incr changes
        set inst [$block findInst $inst_name]
        set master [[$inst getMaster] getName]
        set larger [larger_master $master]
        if {$larger ne ""} {
          $inst swapMaster $larger
          puts [format "Recovery: %s (%.3f ns) from %s to %s" $inst_name $delay $master [$larger getName]]
        } else {
          # The buffer is made in the database, because insert_buffer stops on the parasitics that
          # the swaps above leave stale (EST-0104).
          set net [[sta::sta_to_db_pin [get_pins $output]] getNet]
          set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
          add_delay_cells $net $loads sg13g2_buf_4 clear_buffer [$inst getLocation]
          puts [format "Recovery: a buf_4 drives the net of %s (%.3f ns)" $inst_name $delay]
        }
      }
    }
  }

  # Worst slacks by mode and corner
  set ::clear_worst {}
  foreach mode {func bist shift} {
    foreach corner [dict keys $::io_corners] {
      set slacks [dict get $worst [list $mode $corner]]
      dict set ::clear_worst [list $mode $corner] $slacks
      puts [format "Asynchronous clears %s %s: removal %.3f ns, recovery %.3f ns" $mode $corner \
        [dict get $slacks removal] [dict get $slacks recovery]]
    }
  }
  puts "Asynchronous clears: $changes cells changed"
  return $changes
}

# Worst clear slack
proc clear_worst_slack {} {
  set slack Inf
  dict for {key slacks} $::clear_worst {
    set slack [expr {min($slack, [dict get $slacks removal], [dict get $slacks recovery])}]
  }
  return $slack
}

# Next drive size
proc larger_master {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> family drive] || [string match *dlygate* $family]} { return "" }
  set larger ""
  foreach library [[ord::get_db] getLibs] {
    foreach cell [$library getMasters] {
      if {[regexp "^${family}_(\\d+)\$" [$cell getName] -> size] && $size > $drive
          && !($family eq "sg13g2_buf" && $size < 4 && $drive < 4)
          && ($larger eq "" || $size < [lindex $larger 0])} {
        set larger [list $size $cell]
      }
    }
  }
  return [lindex $larger 1]
}
