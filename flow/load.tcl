set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

# CORNERS
# The kit's fast SRAM view is characterised at -55 C, the nearest to the cells' -40 C. A stage that
# sets ::three_corners before it sources this file times the typical corner too.
set ::flow_corners [expr {[info exists ::three_corners] && $::three_corners ? {slow typ fast} : {slow fast}}]
define_corners {*}$::flow_corners
foreach {corner cells pads macros} {
  slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  if {$corner ni $::flow_corners} continue
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $platform/lib/$pads.lib
  foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty -corner $corner $sram/lib/${macro}_$macros.lib
  }
}

# Reads a stage's database with the functional constraints.
proc load_stage {stage} {
  read_db $::build/$stage.odb
  read_constraints
  source $::platform/setRC.tcl
}

# Scan enable and test mode are left free, so that repair also sees the shift paths and the reset
# bypass. Both pins are static on the tester, and only need to settle within a shift cycle.
# A constraint that matches nothing stops the flow. Read again once the clock tree is built.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc constraints/func.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {STA-\d+\] .* not found} $messages]} { error "constraints/func.sdc names an object that does not exist" }
  unset_case_analysis [get_ports {test_mode scan_en}]
  set_input_delay -clock core_clk 0.0 [get_ports {test_mode scan_en}]
  set_max_delay 20.0 -from [get_ports {test_mode scan_en}]
  # test_mode also selects the TDO launch, a path that no tester cycle times.
  set_false_path -from [get_ports test_mode] -to [get_ports jtag_tdo]
  if {[[ord::get_db_block] findInst scan_lockup_0] ne "NULL"} { read_sdc constraints/lockup.sdc }

  # With both corners in one session, the forwarded egress clock's latency mixes them, so hold at
  # the egress ports is left out of repair here: fixed delays cover it, sized one corner at a time
  # (flow/io_delay.tcl). Setup repair still sees those ports and buffers the long wires to their pads.
  set_false_path -hold -to [get_ports {eg_data[*] eg_valid eg_line[*] eg_frame}]
  # Ingress hold is met by fixed delays after the pads, not by repair cells on the inputs.
  set_false_path -hold -from [get_ports {ig_data[*] ig_valid ig_frame}]
}

# Setup and hold at each corner, after a stage.
proc report_corners {} {
  foreach corner $::flow_corners {
    set scene [sta::find_scene $corner]
    puts [format "Timing %s: setup WNS %s TNS %s, hold WNS %s TNS %s" $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 3] [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 2] \
      [sta::format_time [sta::worst_slack_scene $scene min] 3] [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 2]]
  }
}

# Signals route on Metal2 to Metal5, since Metal1 carries the cell pins and rails. Clock nets above
# the leaf level, the trunk among them, keep to Metal4 and Metal5. Reserved capacity thins Metal2,
# which the cell pins crowd, and Metal3, so that the detailed router converges in about half the time.
proc routing_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# Extracts the routed database into NAME.spef and reads it for both corners, with capacitance
# 12% up at the slow corner and 12% down at the fast one. Extraction drops the router's patches, so
# the database is written before.
proc extract_corners {name} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $::build/$name.spef
  set source [open $::build/$name.spef]
  set text [read $source]
  close $source
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $::build/${name}_$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $spef
    read_spef -corner $corner $::build/${name}_$corner.spef
  }
  if {"typ" in $::flow_corners} { read_spef -corner typ $::build/$name.spef }
}

# Reads the extraction NAME.spef (NAME_slow.spef and NAME_fast.spef at those corners) for every flow
# corner. Repair then estimates the nets that it makes or changes from their placement rather than
# from wire load models (EST-0027). Global routes cannot serve: in a routed database's session
# repair_design stops on nets whose saved guides reach only some of their pins (RSZ-0074).
proc read_extraction {name} {
  foreach corner $::flow_corners {
    read_spef -corner $corner $::build/$name[dict get {slow _slow typ {} fast _fast} $corner].spef
  }
  est::set_parasitics_src placement
}

# Diodes where antenna ratios break the rule with 30% to spare. A diode that repair_antennas cannot
# legalize (DPL-0036) stops the repair half done, and the global routes then no longer match the
# placement (EST-0104). The diodes are legalized again with a longer reach and, before detailed
# routing, the design is routed globally afresh.
proc add_diodes {iterations reroute} {
  if {[catch {repair_antennas sg13g2_antennanp -iterations $iterations -ratio_margin 30} message]} {
    puts "Antenna repair: $message"
    detailed_placement -max_displacement {1000 1000}
    if {$reroute} {
      global_route -congestion_report_file $::build/logs/5_1_congestion_diodes.rpt
      estimate_parasitics -global_routing
    }
  }
}

# Detailed route, then diodes and another route while antenna faults remain. Each round of diodes
# reruns the router's first passes. The first route is kept as NAME.odb at once, since it takes
# most of an hour. Returns the number of violations the router left.
proc route_details {name} {
  set arguments [list -output_drc $::build/logs/${name}_drc.rpt -output_maze $::build/logs/${name}_maze.log -verbose 1]
  detailed_route {*}$arguments
  write_db $::build/$name.odb
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 3} {
    add_diodes 1 0
    detailed_route {*}$arguments
    incr rounds
  }
  check_antennas -report_file $::build/logs/${name}_antennas.rpt
  set report [open $::build/logs/${name}_drc.rpt]
  set violations [regexp -all {violation type:} [read $report]]
  close $report
  return $violations
}

# Latest and earliest arrival of a clock at each register and macro clock pin, the slow corner's
# and the fast one's, in ns from the edge that the pin takes. Both macro clock pins count, though
# only one has timing checks. A pin behind an odd number of inverters takes the falling edge, half
# a period after the rising one.
proc clock_sink_latencies {clock} {
  sta::worst_slack_cmd max
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set latencies {}
  set bist_pins [expr {$clock eq "core_clk" ? [get_pins -quiet */A_BIST_CLK] : {}}]
  foreach pin [concat [all_registers -clock $clock -clock_pins] $bist_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    set offset [expr {[lindex [clock_root $db_pin] 1] % 2 ? $half : 0.0}]
    set iterator [[lindex [$pin vertices] 0] path_iterator rise max]
    set arrivals {}
    while {[$iterator has_next]} { lappend arrivals [expr {[[$iterator next] arrival] * 1e9 - $offset}] }
    $iterator finish
    if {[llength $arrivals]} {
      dict set latencies $db_pin [list [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals]]
    }
  }
  return $latencies
}

# Insertion delay from the pad and skew of the core clock at each corner.
proc report_clock_tree {} {
  set latencies [dict values [clock_sink_latencies core_clk]]
  foreach corner {slow fast} index {0 1} {
    set values [lmap pair $latencies { lindex $pair $index }]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    puts [format "Clock core_clk %s: insertion %.3f ns, earliest %.3f ns, skew %.3f ns over %d sinks" \
      $corner $latest $earliest [expr {$latest - $earliest}] [llength $values]]
  }
}

# The clock pin of a clock gate, or the input of a buffer or inverter.
proc clock_input {inst} {
  set input [$inst findITerm CLK]
  if {$input ne "NULL"} { return $input }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

# Delay cells go in front of the highest node of a clock's tree whose whole branch is early,
# until every sink at the slow corner is within WINDOW ns of the latest, as the parasitics already
# loaded give them. STEP is a delay cell's expected delay. The walk up from each sink ends at the
# pad, where nothing is added.
proc balance_clock {window step {clock core_clk}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  if {![info exists ::clock_delays]} {
    set ::clock_delays 0
    foreach inst [$block getInsts] {
      if {[regexp {^clock_delay_(\d+)$} [$inst getName] -> index]} { set ::clock_delays [expr {max($::clock_delays, $index)}] }
    }
  }
  set latencies [clock_sink_latencies $clock]
  set latest [tcl::mathfunc::max {*}[lmap pair [dict values $latencies] { lindex $pair 0 }]]
  set need {}
  set parent {}
  set depth {}
  set added {}
  dict for {sink pair} $latencies {
    set wanted [expr {$latest - $window - [lindex $pair 0]}]
    set path [list $sink]
    dict set need $sink $wanted
    set inst [[[$sink getNet] getFirstOutput] getInst]
    dict set parent $sink $inst
    while {[[$inst getMaster] isCore]} {
      lappend path $inst
      if {![dict exists $need $inst] || $wanted < [dict get $need $inst]} { dict set need $inst $wanted }
      set next [[[[clock_input $inst] getNet] getFirstOutput] getInst]
      dict set parent $inst $next
      set inst $next
    }
    dict set added $inst 0.0
    set level [llength $path]
    foreach inst $path { dict set depth $inst [incr level -1] }
  }

  set cells 0
  foreach entry [lsort -integer -index 0 [lmap inst [dict keys $need] { list [dict get $depth $inst] $inst }]] {
    set inst [lindex $entry 1]
    set base [dict get $added [dict get $parent $inst]]
    set count [expr {int(([dict get $need $inst] - $base) / $step)}]
    dict set added $inst [expr {$base + max($count, 0) * $step}]
    if {$count < 1} continue
    # A node is a tree cell, or a sink pin at the bottom.
    if {[string match *dbITerm $inst]} {
      set input $inst
      set location [[$inst getInst] getLocation]
    } else {
      set input [clock_input $inst]
      set location [$inst getLocation]
    }
    set net [$input getNet]
    for {set index 0} {$index < $count} {incr index} {
      set cell [odb::dbInst_create $block $master clock_delay_[incr ::clock_delays]]
      $cell setLocation {*}$location
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block clock_delay_net_$::clock_delays]
      $net setSigType CLOCK
      [$cell findITerm X] connect $net
    }
    $input connect $net
    incr cells $count
  }
  puts [format "Clock balance %s: latest %.3f ns, %d delay cells" $clock $latest $cells]
}

# Unconstrained endpoints or unclocked registers stop the flow.
proc stop_on_check_setup {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  if {[regexp -line {^Warning: .*} $messages found]} { error "check_setup: $found" }
}

# Follows a clock pin back through buffers, inverters and clock gates to the pad or cell that
# starts its clock. Returns that instance, the number of inversions and the number of gates passed.
proc clock_root {iterm} {
  set inversions 0
  set gates 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list "" $inversions $gates] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return [list [$net getName] $inversions $gates] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} { return [list [$inst getName] $inversions $gates] }
    if {[string match sg13g2_*lgcp* $master]} {
      incr gates
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|clkbuf|dlygate)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^sg13g2_(inv|clkinv)} $master]} {
      incr inversions
      set iterm [$inst findITerm A]
    } else {
      return [list [$inst getName] $inversions $gates]
    }
  }
}
