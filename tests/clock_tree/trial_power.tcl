# TYPICAL CORNER
# Clock power and slew of a trial at the clock tree stage. Every clock runs at its SDC rate, so the
# figures rank trials and are not the idle run's.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}
source tests/clock_tree/flow_procs.tcl

set ::clock_tree_built 1
read_db $::env(BUILD_DIR)/4_cts.odb
read_sdc constraints/func.sdc
if {[[ord::get_db_block] findInst scan_lockup_0] ne "NULL"} { read_sdc constraints/lockup.sdc }
source $platform/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement
sta::worst_slack_cmd max
# UNGATED CLOCK CELLS
set groups {
  "trunk"        {^clock_(trunk_|pad_buffer)}
  "ungated dist" {^clock_ungated}
  "repeaters"    {^clock_repeater_}
  "link tree"    {^link_clk_}
  "spi tree"     {^spi_clk_}
  "tck tree"     {^tck_}
  "delay cells"  {^clock_delay_}
  "root gates"   {u_gate_[a-z]+\.u_cell|u_clock_gate\.u_cell}
  "leaf gates"   {^leaf_clock_gate_}
}
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set sums {}
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|dlygate|inv|slgcp|lgcp)} $master]} continue
  set input [clock_input $inst]
  if {$input eq "" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
  if {[lindex [clock_root $input] 2] > 0} continue
  set name [$inst getName]
  set group other
  foreach {label pattern} $groups { if {[regexp $pattern $name]} { set group $label; break } }
  set power [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
  dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $power}]
  dict incr counts $group
}
set worst {sink 0.0 tree 0.0}
set worst_pin {sink "" tree ""}
set over {sink 0 tree 0}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || !([$master isCore] || [$master isBlock])} continue
    set kind [expr {[regexp {^sg13g2_(buf|dlygate|inv|antenna)} [$master getName]] ? "tree" : "sink"}]
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > [dict get $worst $kind]} { dict set worst $kind $slew; dict set worst_pin $kind [get_full_name $pin] }
    if {$slew > 0.150} { dict incr over $kind }
  }
}
set total 0.0
set idle 0.0
foreach {group power} [lsort -stride 2 -index 1 -real -decreasing $sums] {
  puts [format "TRIAL group %-13s %5d cells %7.3f mW" $group [dict get $counts $group] [expr {$power * 1e3}]]
  set total [expr {$total + $power}]
  if {$group ni {"spi tree" "tck tree"}} { set idle [expr {$idle + $power}] }
}
puts [format "TRIAL running while idle (all but the SPI and TCK trees) %.3f mW" [expr {$idle * 1e3}]]
puts [format "TRIAL ungated clock cells %.3f mW" [expr {$total * 1e3}]]
foreach kind {sink tree} {
  puts [format "TRIAL %s clock pin slew typical: worst %.1f ps at %s, %d pins over 150 ps" $kind \
    [expr {[dict get $worst $kind] * 1e3}] [dict get $worst_pin $kind] [dict get $over $kind]]
}
