set cells $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set netlist $env(NETLIST)
set spef $env(SPEF)
set saif $env(SAIF)
set events $env(EVENTS)

# TYPICAL CORNER
# The cells' Liberty is the platform's copy, which the flow and sign-off read.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $cells/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $cells/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# NETLIST
read_verilog $netlist
# Bond pads, corners and pad fillers have no Liberty view and link as empty boxes.
suppress_msg 198
link_design indri_feq
puts "Netlist: $netlist"

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
  puts "Parasitics: $spef"
} else {
  puts "Parasitics: none, so net loads are pin capacitance only and every figure is an estimate"
}

# CONSTRAINTS
# A netlist with parasitics is routed, so its clock tree is built and the clocks are propagated.
set ::clock_tree_built [expr {$spef ne ""}]
read_sdc constraints/func.sdc
if {[llength [get_cells -quiet scan_lockup_*]]} { read_sdc constraints/lockup.sdc }

# CORE CLOCK
# The clock pins take their activity from the SDC and the rest of the chip from the simulation, so
# both must run core_clk at one period.
set most_registers 0
foreach clock [all_clocks] {
  set registers [llength [all_registers -clock $clock]]
  if {$registers > $most_registers} {
    set most_registers $registers
    set busiest [get_name $clock]
  }
}
if {$busiest ne "core_clk"} {
  puts "POWER FAIL: $busiest, not core_clk, clocks the most registers"
  exit 1
}

# OTHER CLOCKS
# The SPI and JTAG clocks run only within frames and scans, so every clock but core_clk is removed
# and its pins take the simulated activity, as data nets do.
delete_generated_clock [get_clocks egress_clk]
delete_clock [get_clocks {link_clk spi_clk tck}]

# ACTIVITY
read_saif -scope power_window/power_window/bench/dut $saif
sta::with_output_to_variable annotation { report_activity_annotation }
puts $annotation
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  puts "POWER FAIL: no annotation counts from $saif"
  exit 1
}
# Only tie cells and pins on constant nets are expected without activity.
if {$unannotated > 0.01 * ($annotated + $unannotated)} {
  puts "POWER FAIL: $unannotated pins have no activity from $saif"
  exit 1
}

# The clock network takes its activity from the SDC, so the simulated clk port is read back from
# the SAIF itself.
set source [open $saif]
while {[gets $source line] >= 0} {
  regexp {^\(TIMESCALE 1([pn]s)\)} $line -> unit
  regexp {^\(DURATION (\d+)\)} $line -> duration
  if {[regexp {^\s*\(INSTANCE dut$} $line]} { set in_chip 1 }
  if {[info exists in_chip] && [regexp {^\s*\(clk \(T0 .*\(TC (\d+)\)\)$} $line -> toggles]} break
}
close $source
if {![info exists toggles] || ![info exists duration] || ![info exists unit] || $toggles == 0} {
  puts "POWER FAIL: no clk toggles in $saif"
  exit 1
}
set sdc_period [get_property [get_clocks core_clk] period]
set simulated_ns [expr {2.0 * $duration * ($unit eq "ps" ? 1e-3 : 1.0) / $toggles}]
puts [format "Core clock: %.3f ns in the SDC and %.3f ns in the simulation over %.1f us, %d registers" \
  $sdc_period $simulated_ns [expr {$duration * ($unit eq "ps" ? 1e-6 : 1e-3)}] $most_registers]
if {abs($simulated_ns - $sdc_period) > 0.001 * $sdc_period} {
  puts "POWER FAIL: the simulated core clock does not run at the SDC period"
  exit 1
}

# SRAM CLOCK PINS
# A macro's clock pin draws 26 to 118 pJ on a rise that reads or writes and at most 2.1 pJ otherwise.
# OpenSTA weighs these states by the duty of each enable over the whole window, as if they were
# independent, and so misses that the gated macro clock only rises with A_MEN high. The simulation
# counts the edges at both clock pins by state instead, and OpenSTA leaves the two pins out.
set window_s [expr {$duration * ($unit eq "ps" ? 1e-12 : 1e-9)}]

# Energy in pJ of a rise and of a fall at a clock pin, for each state {MEN WEN REN} of its port.
proc clock_pin_energies {library pin prefix} {
  set source [open $library]
  set text [read $source]
  close $source
  if {![regexp {capacitive_load_unit\s*\(1,pf\)} $text] || ![regexp {voltage_unit\s*:\s*"1V"} $text]} {
    error "$library does not give its energies in pJ"
  }
  set start [string first "pin($pin)" $text]
  if {$start < 0} { error "$library has no pin $pin" }
  set block [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
  set groups [regexp -all -inline \
    {when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([-\d.]+)\);\s*\}\s*fall_power\("scalar"\)\{\s*values \(([-\d.]+)\);} \
    $block]
  set energies {}
  for {set state 0} {$state < 8} {incr state} {
    set levels [list ${prefix}MEN [expr {$state >> 2 & 1}] ${prefix}WEN [expr {$state >> 1 & 1}] ${prefix}REN [expr {$state & 1}]]
    set found {}
    foreach {match when rise fall} $groups {
      if {[expr [string map $levels $when]]} { lappend found [list $rise $fall] }
    }
    if {[llength $found] != 1} { error "$library: $pin has [llength $found] power groups for state $state" }
    lappend energies {*}[lindex $found 0]
  }
  return $energies
}

set counts {}
set source [open $events]
while {[gets $source line] >= 0} {
  if {[regexp {^SRAM EVENTS power_window\.power_window\.bench\.dut\.(\S+)\.events (\S+) (rise|fall) ((?:\d+ ){7}\d+)$} \
      $line -> name pin edge values]} {
    dict set counts $name $pin $edge $values
  }
}
close $source

set clock_pins_w 0.0
set macros 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $macro]
  set library $cells/sg13g2_sram/lib/[get_property $macro ref_name]_typ_1p20V_25C.lib
  foreach {pin prefix} {A_CLK A_ A_BIST_CLK A_BIST_} {
    if {![dict exists $counts $name $pin rise] || ![dict exists $counts $name $pin fall]} {
      puts "POWER FAIL: no clock edges of $name/$pin in $events"
      exit 1
    }
    set rises [dict get $counts $name $pin rise]
    set falls [dict get $counts $name $pin fall]

    # The counts must agree with the SAIF, apart from an edge at either end of the window.
    lassign [get_property [get_pins $name/$pin] activity] density
    set edges [expr {[tcl::mathop::+ {*}$rises] + [tcl::mathop::+ {*}$falls]}]
    if {abs($edges - $density * $window_s) > 2.5} {
      puts "POWER FAIL: $name/$pin has $edges counted edges and [format %.0f [expr {$density * $window_s}]] in $saif"
      exit 1
    }

    set energy_pj 0.0
    foreach {rise fall} [clock_pin_energies $library $pin $prefix] rise_count $rises fall_count $falls {
      set energy_pj [expr {$energy_pj + $rise * $rise_count + $fall * $fall_count}]
    }
    set clock_pins_w [expr {$clock_pins_w + $energy_pj * 1e-12 / $window_s}]
    set_power_activity -pins [get_pins $name/$pin] -density 0 -duty 0
    if {[lindex [get_property [get_pins $name/$pin] activity] 0] != 0} {
      puts "POWER FAIL: OpenSTA still gives $name/$pin an activity"
      exit 1
    }
  }
  incr macros
}
if {$macros == 0} {
  puts "POWER FAIL: no SRAM macro in $netlist"
  exit 1
}
puts [format "SRAM clock pins: %.5e W from the edges counted at %d macros" $clock_pins_w $macros]

# POWER
# The report's Sequential, Combinational and Clock groups are the standard cells. Its Macro group
# leaves out the macro clock pins, which the line above gives.
report_power -digits 5
