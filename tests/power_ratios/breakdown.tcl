# Standard-cell power of one run by part of the clock network and, for the rest, by unit. The
# groups follow the instance names that the clock scripts give their cells.
source tests/power_ratios/power.tcl

set groups {
  "clock trunk"         {^clock_trunk_}
  "ungated distribution" {^clock_ungated_}
  "clock repeaters"     {^clock_repeater_}
  "link clock tree"     {^link_clk_}
  "SPI clock tree"      {^spi_clk_}
  "TCK tree"            {^tck_}
  "clock delay cells"   {^clock_delay_}
  "root and macro gates" {u_gate_[a-z]+\.u_cell|u_clock_gate\.u_cell}
  "leaf gates and trees" {^leaf_clock_gate_}
}

# SUMS
set scene [sta::cmd_scene]
set sums {}
set counts {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[regexp {^u_pad_|\.u_macro$} $name]} continue
  set group ""
  foreach {label pattern} $groups {
    if {[regexp $pattern $name]} {
      set group $label
      break
    }
  }
  if {$group eq ""} {
    set group [expr {[regexp {^u_core\.(u_[a-z0-9_]+)} $name -> unit] ? "logic $unit" : "logic, repair and other cells"}]
  }
  if {![dict exists $sums $group]} { dict set sums $group 0.0 }
  dict set sums $group [expr {[dict get $sums $group] + [lindex [sta::instance_power $inst $scene] 3]}]
  dict incr counts $group
}

# REPORT
set cells [tcl::mathop::+ {*}[dict values $sums]]
puts [format "BREAKDOWN standard cells %.3f mW" [expr {$cells * 1e3}]]
foreach {group power} [lsort -stride 2 -index 1 -real -decreasing $sums] {
  puts [format "BREAKDOWN %-30s %6d cells %7.3f mW %5.1f%%" $group [dict get $counts $group] [expr {$power * 1e3}] \
    [expr {100.0 * $power / $cells}]]
}
