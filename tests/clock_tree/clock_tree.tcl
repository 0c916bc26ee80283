set database $::env(DB)
set corner $::env(CORNER)
set check_corner $::env(CLOCK_CHECK_CORNER)
set insertion_max $::env(CLOCK_INSERTION_MAX)
set skew_max $::env(CLOCK_SKEW_MAX)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES
# The cells' Liberty is the platform's copy, which the flow and sign-off read too; the kit's
# later revision gives about 50 ps more insertion. The kit's fast SRAM view is characterised at
# -55 C, the nearest to the cells' -40 C.
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells pads macros
read_liberty $platform/lib/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macros.lib
}

# DATABASE
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  puts "Clock case: $::env(CLOCK_CASE)"
  source $::env(CLOCK_CASE)
}

# CONSTRAINTS
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/func.sdc
if {[$block findInst scan_lockup_0] ne "NULL"} { read_sdc constraints/lockup.sdc }
set messages [utl::teeStringEnd]
if {[regexp {STA-\d+\] .* not found} $messages]} { error "the constraints name an object that does not exist" }
set clock [sta::find_clock core_clk]
if {$clock eq "NULL" || ![$clock is_propagated]} { error "core_clk is missing or not propagated" }
set rise_time [lindex [$clock waveform] 0]

# PARASITICS
# A routed database is judged only on its extracted SPEF, never on an estimate of its wires.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file rootname $database]_$corner.spef
if {[info exists ::env(SPEF_BASE)] && $::env(SPEF_BASE) ne ""} { set spef $::env(SPEF_BASE)_$corner.spef }
if {[file exists $spef]} {
  if {[file mtime $spef] < [file mtime $database]} { error "$spef is older than $database" }
  read_spef $spef
  set parasitics [file tail $spef]
} elseif {$routed} {
  error "$database is routed but $spef does not exist"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# SINKS
# Register clock pins as timing finds them, latches included, and both clock pins of every macro.
set sinks [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] { dict set sinks $pin register }
set latches [llength [all_registers -clock core_clk -level_sensitive -cells]]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK A_BIST_CLK} {
    set pin [get_pins -quiet [$inst getName]/$name]
    if {$pin eq ""} { error "macro [$inst getName] has no pin $name" }
    dict set sinks $pin macro
    lappend macro_pins $pin
  }
}
if {[dict size $sinks] == 0} { error "no sink of core_clk found" }

# Every load of the clock network from the clk port through pads, buffers, inverters, delay cells
# and clock gates must be a sink, so that a load that timing does not count as a register is seen.
set sink_iterms [dict create]
foreach pin [dict keys $sinks] { dict set sink_iterms [sta::sta_to_db_pin $pin] 1 }
set queue [list [[$block findBTerm clk] getNet]]
set visited [dict create]
set missed {}
set walked 0
set drivers {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isPad] || [regexp {^sg13g2_(buf|clkbuf|dlygate|inv|clkinv)} $name] ||
        ([regexp {^sg13g2_\w*lgcp} $name] && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && ![$output isInputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
          lappend drivers $output
        }
      }
    } elseif {$name eq "sg13g2_antennanp"} {
      # An antenna diode on a clock net loads it but is not clocked.
      continue
    } elseif {[$master isCore] || [$master isBlock]} {
      incr walked
      if {![dict exists $sink_iterms $iterm]} { lappend missed "[$inst getName]/$pin ($name)" }
    }
  }
}

# Every net of the clock network must be in the SPEF, so that a stale or partial one is seen.
set bare_nets {}
foreach driver [expr {$parasitics eq "placement estimate" ? {} : $drivers}] {
  set name [string map {\\ ""} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL} || ![sta::parasitics_annotated $pin [sta::cmd_scene]]} { lappend bare_nets $name }
}

# ARRIVALS
# Rise edge of core_clk at the port clk, at each sink, over every tag that timing keeps there.
# Returns pin, latest and earliest arrival in ns.
proc rise_arrivals {pins} {
  sta::find_requireds
  set arrivals {}
  foreach pin $pins {
    set late {}
    set early {}
    foreach min_max {max min} {
      foreach transition {rise fall} {
        set iterator [[lindex [$pin vertices] 0] path_iterator $transition $min_max]
        while {[$iterator has_next]} {
          set path [$iterator next]
          set tag [$path tag]
          if {![regexp {^\d+ \S+ [\^v](max|min) (\S+) ([\^v]) \(clock (\w+)\) clk_src (\S+)} $tag -> - clock edge kind source]} {
            error "unparsed tag at [get_full_name $pin]: $tag"
          }
          if {$clock ne "core_clk" || $edge ne "^"} continue
          if {$kind ne "prop" || $source ne "clk"} { error "core_clk at [get_full_name $pin] is $kind from $source" }
          set arrival [expr {([$path arrival] - $::rise_time) * 1e9}]
          if {$min_max eq "max"} { lappend late $arrival } else { lappend early $arrival }
        }
        $iterator finish
      }
    }
    if {[llength $late] && [llength $early]} {
      lappend arrivals [list $pin [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
    } else {
      lappend arrivals [list $pin {} {}]
    }
  }
  return $arrivals
}

# Latest arrival, earliest arrival and their sink names.
proc extremes {arrivals} {
  set timed [lsearch -all -inline -not -index 1 $arrivals {}]
  set latest [lindex [lsort -real -decreasing -index 1 $timed] 0]
  set earliest [lindex [lsort -real -increasing -index 2 $timed] 0]
  return [list [lindex $latest 1] [get_full_name [lindex $latest 0]] [lindex $earliest 2] [get_full_name [lindex $earliest 0]]]
}

# The SDC's derates first, as read, then the tree alone.
set derated [rise_arrivals [dict keys $sinks]]
unset_timing_derate
set bare [rise_arrivals [dict keys $sinks]]

# CHECKS
set failures 0
proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] clock $::corner: $text"
  if {!$ok} { incr ::failures }
}

set untimed [lmap entry [concat $bare $derated] { expr {[lindex $entry 1] eq "" ? [get_full_name [lindex $entry 0]] : [continue]} }]
set untimed [lsort -unique $untimed]
set untimed_macro_pins [lmap pin $macro_pins { expr {[get_full_name $pin] in $untimed ? [get_full_name $pin] : [continue]} }]
verdict [expr {[llength $untimed_macro_pins] == 0}] \
  "[expr {[llength $macro_pins] - [llength $untimed_macro_pins]}] of [llength $macro_pins] macro clock pins timed [lrange $untimed_macro_pins 0 3]"
verdict [expr {[llength $untimed] == 0}] \
  "[expr {[dict size $sinks] - [llength $untimed]}] of [dict size $sinks] sinks timed [lrange $untimed 0 3]"
if {$parasitics ne "placement estimate"} {
  verdict [expr {[llength $bare_nets] == 0}] \
    "[expr {[llength $drivers] - [llength $bare_nets]}] of [llength $drivers] clock nets in $parasitics [lrange $bare_nets 0 3]"
}
verdict [expr {[llength $missed] == 0}] \
  "[expr {$walked - [llength $missed]}] of $walked loads on the clock network are sinks [lrange $missed 0 3]"

if {[llength $untimed] == [dict size $sinks]} {
  puts "Clock check $corner: FAIL"
  exit 1
}

lassign [extremes $bare] latest latest_sink earliest earliest_sink
lassign [extremes $derated] derated_latest derated_latest_sink derated_earliest derated_earliest_sink
set skew [expr {$latest - $earliest}]
set registers [llength [lsearch -all [dict values $sinks] register]]
puts [format "Clock core_clk %s: %d sinks (%d register clock pins, %d of them latches, and %d macro clock pins), %s, %s" \
  $corner [dict size $sinks] $registers $latches [llength $macro_pins] [file tail $database] $parasitics]
puts [format "Clock core_clk %s without derate: insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
  $corner $latest $latest_sink $earliest $earliest_sink $skew]
puts [format "Clock core_clk %s with the early derate on the earliest sink: earliest %.3f ns at %s, skew %.3f ns" \
  $corner $derated_earliest $derated_earliest_sink [expr {$latest - $derated_earliest}]]
puts [format "Clock core_clk %s with both SDC derates: insertion %.3f ns at %s, skew %.3f ns" \
  $corner $derated_latest $derated_latest_sink [expr {$derated_latest - $derated_earliest}]]

# Both clock pins of a macro should see one clock, since BIST reads are timed on A_CLK alone.
set pair_gap 0.0
set pair_macro ""
set late_by_pin [dict create {*}[concat {*}[lmap entry $bare { list [lindex $entry 0] [lindex $entry 1] }]]]
foreach {clock_pin bist_pin} $macro_pins {
  if {[dict get $late_by_pin $clock_pin] eq "" || [dict get $late_by_pin $bist_pin] eq ""} continue
  set gap [expr {abs([dict get $late_by_pin $clock_pin] - [dict get $late_by_pin $bist_pin])}]
  if {$gap >= $pair_gap} {
    set pair_gap $gap
    set pair_macro [get_full_name [get_cells -of_objects $clock_pin]]
  }
}
puts [format "Clock core_clk %s macro pins: A_CLK and A_BIST_CLK differ by up to %.3f ns, at %s" $corner $pair_gap $pair_macro]

if {$corner eq $check_corner} {
  verdict [expr {$latest <= $insertion_max}] [format "insertion %.3f ns at %s, at most %s ns" $latest $latest_sink $insertion_max]
  verdict [expr {$skew <= $skew_max}] [format "skew %.3f ns, at most %s ns" $skew $skew_max]
}
puts "Clock check $corner: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
