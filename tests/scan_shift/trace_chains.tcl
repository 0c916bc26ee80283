set cells $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $cells/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $cells/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $cells/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $env(NETLIST)

# Bond pads, corners and pad fillers have no Liberty view and link as empty boxes.
suppress_msg 198
link_design $env(TOP)

# Follows a net through buffers, inverters and pads to the next element of a chain: a scan flop's
# SCD, a latch's D, or the scan_out port. Returns the pins found, each with its inversion.
proc next_elements {net inversion scan_out} {
  set found {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_full_name $port] eq $scan_out} { lappend found [list $port $inversion] }
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match sg13g2_*sdf* $cell] && $name eq "SCD"} {
      lappend found [list $pin $inversion]
    } elseif {[string match sg13g2_dl?* $cell] && ![string match sg13g2_dlygate* $cell] && $name eq "D"} {
      lappend found [list $pin $inversion]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell] || ($cell eq "sg13g2_IOPadOut16mA" && $name eq "c2p")} {
      set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      lappend found {*}[next_elements [get_nets -of_objects $output] $inversion $scan_out]
    } elseif {[regexp {^sg13g2_inv} $cell]} {
      set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      lappend found {*}[next_elements [get_nets -of_objects $output] [expr {!$inversion}] $scan_out]
    } elseif {$cell eq "sg13g2_IOPadIn" && $name eq "pad"} {
      set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == p2c"]
      lappend found {*}[next_elements [get_nets -of_objects $output] $inversion $scan_out]
    }
  }
  return $found
}

# Follows a flop's clock back through buffers, inverters, clock gates and the pad to its port.
# Returns 1 where the flop captures on the port's rising edge and 0 on its falling edge.
proc clock_edge {pin} {
  set inversions 0
  while {1} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]]} { return [expr {$inversions % 2 == 0}] }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { error "no driver for clock net [get_full_name $net]" }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[regexp {^sg13g2_(inv|clkinv)} $ref]} {
      incr inversions
      set pin [get_pins [get_full_name $cell]/A]
    } elseif {[regexp {^sg13g2_(buf|clkbuf|dlygate)} $ref]} {
      set pin [get_pins [get_full_name $cell]/A]
    } elseif {[string match sg13g2_*lgcp* $ref]} {
      set pin [get_pins [get_full_name $cell]/CLK]
    } elseif {$ref eq "sg13g2_IOPadIn"} {
      set pin [get_pins [get_full_name $cell]/pad]
    } else {
      error "clock of [get_full_name $pin] passes $ref"
    }
  }
}

# Shift cycles from scan_in to scan_out for flops that capture on EDGES in chain order. scan_in
# changes 10 ns after the shift clock rises and scan_out is sampled 5 ns before it rises again.
# A bit takes the first capture edge of the next flop after its own, so it passes from a
# falling-edge flop to a rising-edge one, or back, in half a shift cycle.
proc shift_cycles {edges} {
  set time 10
  foreach edge $edges {
    set phase [expr {$edge ? 50 : 25}]
    set time [expr {(($time - $phase) / 50 + 1) * 50 + $phase}]
  }
  return [expr {($time - 45) / 50 + 1}]
}

# CHAINS
set plusargs {}
set failed 0
foreach index {0 1} {
  set scan_out "scan_out\[$index\]"
  set net [get_nets "scan_in\[$index\]"]
  set inversion 0
  set flops 0
  set latches 0
  set visited {}
  set edges {}
  set broken 0
  while {1} {
    set found [next_elements $net $inversion $scan_out]
    if {[llength $found] != 1} {
      puts "Chain $index: [llength $found] continuations after $flops flops, at net [get_full_name $net]"
      set broken 1
      break
    }
    lassign [lindex $found 0] object inversion
    if {[get_full_name $object] eq $scan_out} break
    set cell [get_cells -of_objects $object]
    if {[dict exists $visited [get_full_name $cell]]} {
      puts "Chain $index: loops back to [get_full_name $cell]"
      set broken 1
      break
    }
    dict set visited [get_full_name $cell] 1
    if {[string match sg13g2_*sdf* [get_property $cell ref_name]]} {
      incr flops
      if {[catch {lappend edges [clock_edge [get_pins [get_full_name $cell]/CLK]]} message]} {
        puts "Chain $index: $message"
        set broken 1
        break
      }
    } else {
      incr latches
    }
    set output [get_pins -of_objects $cell -filter "lib_pin_name == Q"]
    set net [get_nets -of_objects $output]
  }
  if {$broken} {
    set failed 1
    continue
  }
  set cycles [shift_cycles $edges]
  puts "Chain $index: $flops flops, $latches lockup latches, $cycles shift cycles, [expr {$inversion ? "inverting" : "not inverting"}]"
  lappend plusargs +length$index=$cycles +invert$index=$inversion
}

if {$failed} {
  puts "SCAN SHIFT FAIL: chains do not trace from scan_in to scan_out"
  exit 1
}
set file [open $env(CHAINS) w]
puts $file [join $plusargs " "]
close $file
