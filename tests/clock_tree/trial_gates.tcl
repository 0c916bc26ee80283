# CLOCK GATE ENABLES
# Setup at every clock gate's enable pin at the slow corner. GATES_STAGE names a routed stage, read
# with its extraction; the clock tree stage is estimated from placement, with the clock wires as
# the tree stage estimates them.
source flow/load.tcl
source tests/clock_tree/flow_procs.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(GATES_STAGE)] ? $::env(GATES_STAGE) : "4_cts"}]
load_stage_parasitics $stage
report_clock_tree
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  lappend pins [sta::find_pin "[$inst getName]/GATE"]
}
set leaf {}
set root {}
foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 10000 -endpoint_path_count 1 -scenes slow] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[string match leaf_clock_gate_* $name]} { lappend leaf [list $slack $name] } else { lappend root [list $slack $name] }
}
foreach {label list} [list leaf $leaf root $root] {
  set sorted [lsort -real -index 0 $list]
  puts [format "TRIAL %s gate enables: %d, worst %s" $label [llength $sorted] [lrange $sorted 0 2]]
  puts [format "TRIAL %s gate enables under 0.2 ns: %d" $label [llength [lmap e $sorted { if {[lindex $e 0] < 0.2} { set e } else continue }]]]
}
report_worst_slack -max
report_worst_slack -min
