# CLOCK POWER REVIEW CASES ON A ROUTED STAGE
# Figures for the clock power review's cases (doc/design_review.rst) on a routed stage and its
# extraction, at one corner (CORNER: slow, typ or fast), in functional mode with the constraints as
# written (ingress hold included): clock-pin slew by the part of the tree that drives the net, the
# SRAM clock pins' slew, setup from the SRAM clock pins, ingress setup and hold, and the delay cells
# of each tree. CASES_STAGE names the stage (6_final unless set). It measures and judges nothing.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set stage [expr {[info exists ::env(CASES_STAGE)] ? $::env(CASES_STAGE) : "6_final"}]
source tests/clock_tree/flow_procs.tcl

# One corner per session, since with several corners loaded a pin's slew is the worst of them.
set suffixes {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C _slow}
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C {}}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C _fast}
}
lassign [dict get $suffixes $corner] cells pads macros suffix
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_$macros.lib
}
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[[ord::get_db_block] findInst scan_lockup_0] ne "NULL"} { read_sdc constraints/lockup.sdc }
source $platform/setRC.tcl
set spef $build/$stage$suffix.spef
if {![file exists $spef]} { error "CASES FAIL: no extraction at $spef" }
read_spef $spef
sta::worst_slack_cmd max
set block [ord::get_db_block]

# The part of the tree that drives a clock net, from its driver's name.
set groups {
  "pad net"           {^u_pad_}
  "trunk"             {^clock_(trunk_|pad_buffer)}
  "ungated dist"      {^clock_ungated}
  "repeaters"         {^clock_repeater_}
  "link tree"         {^link_clk_}
  "spi tree"          {^spi_clk_}
  "tck tree"          {^tck_}
  "delay cells"       {^clock_delay_}
  "root gates, heads" {u_gate_[a-z]+\.|u_clock_gate\.}
  "leaf gates, trees" {^leaf_clock_gate_}
}
proc driver_group {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set name [$inst getName]
      foreach {label pattern} $::groups { if {[regexp $pattern $name]} { return $label } }
      return [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "inverters" : "other"}]
    }
  }
  return "no driver"
}

# SLEW AT CLOCK PINS
set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set group [driver_group $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || !([$master isCore] || [$master isBlock])} continue
    if {[string match sg13g2_antenna* [$master getName]]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set kind [expr {[$master isBlock] ? "macro" : [regexp {^sg13g2_(buf|dlygate|inv)} [$master getName]] ? "tree" : "sink"}]
    lappend pins [list $group $kind $pin]
  }
}
set worst {}
set worst_pin {}
set over {}
foreach entry $pins {
  lassign $entry group kind pin
  set key "$group|$kind"
  set slew [get_property $pin slew_max]
  if {![dict exists $worst $key] || $slew > [dict get $worst $key]} {
    dict set worst $key $slew
    dict set worst_pin $key [get_full_name $pin]
  }
  dict incr over $key [expr {$slew > 0.150}]
}
foreach key [lsort [dict keys $worst]] {
  lassign [split $key |] group kind
  puts [format "CASES slew %s %-18s %-5s worst %6.1f ps at %s, %d pins over 150 ps" $corner $group $kind \
    [expr {[dict get $worst $key] * 1e3}] [dict get $worst_pin $key] [dict get $over $key]]
}

# SRAM READ PATHS AND INGRESS PORTS
set macros [get_cells -quiet *u_macro]
set ingress [get_ports {ig_data[*] ig_valid ig_frame}]
foreach {label from delay} [list "SRAM clock pins" $macros max "ingress inputs" $ingress max "ingress inputs" $ingress min] {
  set paths [find_timing_paths -from $from -path_delay $delay -group_path_count 1]
  if {![llength $paths]} { error "CASES FAIL: no $delay path from the $label at $corner" }
  set path [lindex $paths 0]
  puts [format "CASES %s %s %s: worst slack %s ns at %s" $label [dict get {max setup min hold} $delay] $corner \
    [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

# DELAY CELLS BY TREE
set trees {}
foreach inst [$block getInsts] {
  if {![string match clock_delay_* [$inst getName]]} continue
  set root [lindex [clock_root [clock_input $inst]] 0]
  dict incr trees "$root [[$inst getMaster] getName]"
}
foreach key [lsort [dict keys $trees]] {
  puts [format "CASES delay cells behind %s: %d" $key [dict get $trees $key]]
}
