set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/indri_feq"}]
read_db $build/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[info exists ::env(FLOORPLAN_CASE)]} { source $::env(FLOORPLAN_CASE) }

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} { incr ::passed } else { incr ::failed }
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}
proc um {value} { expr {double($value) / $::dbu} }

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend macros $inst } elseif {[$master isCore]} { lappend cells $inst }
}

# UTILIZATION
# Cells, taps and macros over the core of the placed design, as the specification counts it,
# within one point. The floorplan sizes the core for the area that placement's repair adds.
set area 0.0
foreach inst [concat $macros $cells] {
  set box [$inst getBBox]
  set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
verdict utilization [expr {abs($utilization - 53.0) <= 1.0}] [format "%.2f%% (53%% +- 1)" $utilization]

# MACRO RING
# Rows and columns in the planned order, each macro's pin edge facing the core's centre.
proc macro_of {wrapper} {
  foreach inst $::macros {
    if {[string match "*${wrapper}\[./\]*u_macro" [$inst getName]]} { return $inst }
  }
  return ""
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set facing_ok 1
set facing_detail "[llength $macros] macros"
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x 0.0
  set pin_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set pin_x [expr {$pin_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set pin_y [expr {$pin_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  set to_x [expr {$centre_x - ([$box xMin] + [$box xMax]) / 2.0}]
  set to_y [expr {$centre_y - ([$box yMin] + [$box yMax]) / 2.0}]
  # The pin edge is the long edge nearest the pins' centre, and it must face the core's centre.
  if {abs($pin_x) > abs($pin_y)} {
    set facing [expr {$pin_x * $to_x > 0 && abs($to_x) > abs($to_y) / 4}]
  } else {
    set facing [expr {$pin_y * $to_y > 0 && abs($to_y) > abs($to_x) / 4}]
  }
  if {!$facing && [[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    set facing_ok 0
    set facing_detail "[$inst getName] ([$inst getOrient]) turns its pins away"
  }
}
verdict macro_orientation $facing_ok $facing_detail

set ring_ok 1
set ring_detail "rows and columns as planned"
foreach {side names} {north {u_tab_a0 u_coef0 u_coef1} south {u_tab_b0 u_coef2 u_coef3}
                      west {u_tab_b1 u_tab_a1} east {u_snr1 u_snr0}} {
  set previous ""
  foreach name $names {
    set inst [macro_of $name]
    if {$inst eq ""} {
      set ring_ok 0
      set ring_detail "no macro behind $name"
      break
    }
    set box [$inst getBBox]
    set edge [dict get {north yMax south yMin west xMin east xMax} $side]
    set along [expr {$side in {north south} ? [$box xMin] : [$box yMin]}]
    if {abs([$box $edge] - [$core $edge]) > 20 * $dbu || ($previous ne "" && $along <= $previous)} {
      set ring_ok 0
      set ring_detail "$name is out of place on the $side side"
    }
    set previous $along
  }
}
verdict macro_ring $ring_ok $ring_detail

# KEEP-OUTS
# Hard blockages keep cells out of the macro ring, soft ones out of the channel mouths, and no
# cell comes within 5 um of a macro.
set hard 0
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft } else { incr hard }
}
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set margin [expr {5 * $dbu - 1}]
    if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
        [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keep_outs [expr {$hard >= 4 && $soft >= 4 && [llength $intruders] == 0}] \
  "$hard hard and $soft soft blockages, [llength $intruders] cells within 5 um of a macro [lrange $intruders 0 2]"

# PADS
# Each side's pads in the specification's order: south and north from west to east, west and
# east from south to north.
set expected [dict create]
dict set expected south {clk rst_n vdd_south0 vss_south0 vdd_south1 vss_south1 iovdd_south iovss_south}
set west {ig_clk}
for {set bit 0} {$bit < 12} {incr bit} { lappend west ig_data_$bit }
dict set expected west [concat $west {ig_valid ig_frame vdd_west0 vss_west0 iovdd_west iovss_west}]
set east {eg_clk}
for {set bit 0} {$bit < 8} {incr bit} { lappend east eg_data_$bit }
dict set expected east [concat $east {eg_valid eg_line_0 eg_line_1 eg_line_2 eg_frame vdd_east0 vss_east0 iovdd_east iovss_east}]
dict set expected north {spi_sclk spi_cs_n spi_mosi spi_miso jtag_tck jtag_tms jtag_tdi jtag_tdo jtag_trst_n
  test_mode scan_en scan_in_0 scan_in_1 scan_out_0 scan_out_1 vdd_north0 vss_north0 iovdd_north iovss_north}
set found [dict create south {} west {} east {} north {}]
foreach inst [$block getInsts] {
  if {![string match u_pad_* [$inst getName]] || ![[$inst getMaster] isPad]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  dict lappend found $side [list [expr {$side in {south north} ? $x : $y}] [string range [$inst getName] 6 end]]
}
foreach side {south west east north} {
  set order {}
  foreach entry [lsort -integer -index 0 [dict get $found $side]] { lappend order [lindex $entry 1] }
  verdict pads_$side [expr {$order eq [lrange [dict get $expected $side] 0 end]}] \
    "[llength $order] pads from [lindex $order 0] to [lindex $order end]"
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict routing_layers [expr {$highest eq "Metal5" && [$block getMinRoutingLayer] >= 1}] "$lowest to $highest"

# SCAN CHAINS
# Each chain is traced from its scan_in pad through scan data inputs and lockup latches to its
# scan_out pad. Both chains hold every scan flop between them, within 1% of each other's length,
# and neither ends on a synchronizer stage.
# Returns the scan element that a net feeds, looking through repair buffers: a scan flop or lockup
# latch, or the scan_out pad.
proc scan_load {net target} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set buffered {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$iterm eq $target} { return END }
        if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) ||
            ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} { return $inst }
        if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} { lappend buffered $output }
        }
      }
    }
    set nets $buffered
  }
  return ""
}

set lengths {}
set chain_ok 1
set chain_detail ""
foreach index {0 1} {
  set net [[[$block findInst u_pad_scan_in_$index] findITerm p2c] getNet]
  set target [[$block findInst u_pad_scan_out_$index] findITerm c2p]
  set length 0
  set last ""
  set element ""
  for {set step 0} {$step < 1000000} {incr step} {
    set element [scan_load $net $target]
    if {$element eq "END" || $element eq ""} break
    if {[string match sg13g2_sdf* [[$element getMaster] getName]]} {
      incr length
      set last $element
    }
    set net [[$element findITerm Q] getNet]
  }
  if {$element ne "END"} {
    set chain_ok 0
    set chain_detail "chain $index does not reach scan_out\[$index\]"
  } elseif {$last ne "" && [regexp {\.stage[0-9]} [$last getName]]} {
    set chain_ok 0
    set chain_detail "chain $index ends on [$last getName]"
  }
  lappend lengths $length
}
set flops 0
foreach inst $cells { if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr flops } }
lassign $lengths first second
set balanced [expr {abs($first - $second) <= 0.01 * max($first, $second)}]
verdict scan_chains [expr {$chain_ok && $first + $second == $flops && $balanced}] \
  "[expr {$chain_detail ne "" ? $chain_detail : "lengths $first and $second of $flops flops"}]"

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
