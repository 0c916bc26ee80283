# CLOCK LEVELS AT THE LATEST SINK
# The core clock's path from the clk pad to its latest sink at the slow corner, cell by cell: the
# arrival at each cell's output, the delay since the cell before, the slew at that output and its
# fanout. LEVELS_STAGE names the stage (4_cts unless set); the clock tree stage is estimated from
# placement as the stage estimates it, a routed stage read with its extraction. It judges nothing.
source flow/load.tcl
source tests/clock_tree/flow_procs.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(LEVELS_STAGE)] ? $::env(LEVELS_STAGE) : "4_cts"}]
load_stage_parasitics $stage
set latencies [clock_sink_latencies core_clk]
set latest ""
set value -1.0
dict for {pin pair} $latencies {
  if {[lindex $pair 0] > $value} { set value [lindex $pair 0]; set latest $pin }
}
if {$latest eq ""} { error "LEVELS FAIL: no core_clk sink" }

proc latest_arrival {pin} {
  set iterator [[lindex [$pin vertices] 0] path_iterator rise max]
  set arrivals {}
  while {[$iterator has_next]} { lappend arrivals [expr {[[$iterator next] arrival] * 1e9}] }
  $iterator finish
  if {![llength $arrivals]} { return 0.0 }
  return [tcl::mathfunc::max {*}$arrivals]
}

# Walk up from the sink through the drivers of its clock nets.
set nodes {}
set iterm $latest
while {1} {
  set net [$iterm getNet]
  set driver ""
  foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
  if {$driver eq ""} break
  set inst [$driver getInst]
  set pin [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
  set fanout [expr {[llength [$net getITerms]] - 1}]
  set nodes [linsert $nodes 0 [list [$inst getName] [[$inst getMaster] getName] [latest_arrival $pin] \
    [expr {[get_property $pin slew_max] * 1e3}] $fanout]]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master]} break
  set iterm [clock_input $inst]
}
set before 0.0
foreach node $nodes {
  lassign $node name master arrival slew fanout
  puts [format "LEVELS %-48s %-22s arrival %6.3f ns, +%5.3f ns, slew %5.1f ps, fanout %d" $name $master $arrival \
    [expr {$arrival - $before}] $slew $fanout]
  set before $arrival
}
puts [format "LEVELS latest sink %s at %.3f ns (%s)" [[$latest getInst] getName]/[[$latest getMTerm] getName] $value $stage]
