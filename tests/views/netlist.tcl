set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $::env(VIEWS_DIR)

proc fail {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

# Runs a command and fails on an error or on any warning that it prints.
proc quietly {what command} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $command } message]
  set messages [sta::redirect_string_end]
  if {$failed} { fail "$what: $message" }
  if {[regexp -line {^Warning.*$} $messages warning]} { fail "$what: $warning" }
}

# LIBRARIES
define_corners slow typ fast
foreach {corner cells pads macros} {
  slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $platform/lib/$pads.lib
  foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty -corner $corner $sram/lib/${macro}_$macros.lib
  }
}

# NETLIST
# Bond pads, corners and pad fillers have no Liberty view and link as empty boxes.
read_verilog $views/indri_feq.v
suppress_msg 198
if {[catch { link_design indri_feq } message]} { fail "indri_feq.v does not link: $message" }
puts "Netlist $views/indri_feq.v: [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# PARASITICS
# Every driven net must take its parasitics from each corner's SPEF. The nets between a port, its
# pad cell and its bond pad have no wire, and the clock tree's dummy loads drive no net, so neither
# is extracted.
foreach corner {slow typ fast} {
  quietly "indri_feq_$corner.spef" [list read_spef -name $corner -corner $corner $views/indri_feq_$corner.spef]
  sta::with_output_to_variable annotation [list report_parasitic_annotation -name $corner -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
      count drivers partial]} {
    fail "no annotation counts for indri_feq_$corner.spef"
  }
  if {$partial > 0} { fail "$partial drivers have part of their parasitics in indri_feq_$corner.spef" }
  set pads 0
  set dangling 0
  foreach driver $drivers {
    # A port's net carries the port's name in a written netlist.
    if {[llength [get_ports -quiet $driver]]} {
      set net [get_nets -quiet $driver]
    } else {
      set net [[get_pins $driver] net]
    }
    if {![llength $net] || $net eq "NULL"} {
      incr dangling
      continue
    }
    set pad_pins [lmap pin [get_pins -quiet -of_objects $net] { expr {[get_property $pin lib_pin_name] eq "pad"} }]
    if {[llength [get_ports -quiet -of_objects $net]] == 1 && [lsearch $pad_pins 0] < 0} {
      incr pads
      continue
    }
    fail "the driver $driver has no parasitics in indri_feq_$corner.spef"
  }
  if {$pads + $dangling != $count} { fail "$count unannotated drivers in indri_feq_$corner.spef, [expr {$pads + $dangling}] of them known" }
  puts "Parasitics $corner: every driven net annotated, except $pads pad nets and $dangling dummy loads without wire"
}

# CONSTRAINTS
# The functional SDC goes into the default mode, which the first set_mode drops.
set ::clock_tree_built 1
foreach {mode clocks} {
  func {core_clk egress_clk link_clk spi_clk tck}
  shift {scan_clk}
  bist {core_clk egress_clk link_clk spi_clk tck}
} {
  if {$mode ne "func"} { set_mode $mode }
  quietly "indri_feq_$mode.sdc" [list read_sdc $views/indri_feq_$mode.sdc]
  set defined [lsort [lmap clock [all_clocks] { get_name $clock }]]
  if {$defined ne $clocks} { fail "indri_feq_$mode.sdc defines the clocks {$defined}, not {$clocks}" }
  puts "SDC $mode: [llength $defined] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
}

puts "VIEWS PASS: netlist, three SPEF files and three SDC files"
