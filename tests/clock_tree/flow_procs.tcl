# FLOW CLOCK PROCS
# The flow's own clock_input and clock_root, taken from flow/load.tcl for scripts that load one corner
# and so cannot source it whole.
if {[info procs clock_root] eq ""} {
  set file [open flow/load.tcl]
  set text [read $file]
  close $file
  foreach name {clock_input clock_root} {
    if {![regexp "\nproc $name \\{.*?\n\\}\n" $text body]} { error "FAIL: no proc $name in flow/load.tcl" }
    eval $body
  }
}

# STAGE WITH ITS PARASITICS
# For scripts that source flow/load.tcl: the clock tree stage estimated from placement with the clock
# wires as the stage estimates them, a routed stage read with its extraction.
proc load_stage_parasitics {stage} {
  load_stage $stage
  if {$stage eq "4_cts"} {
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
  } else {
    read_extraction $stage
  }
}
