set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(VIEWS_DIR)
set lef $views/indri_feq.lef
if {[info exists ::env(VIEWS_LEF)]} { set lef $::env(VIEWS_LEF) }
set corners {slow typ fast}

proc fail {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

# ABSTRACT AND TIMING MODELS
read_lef $platform/lef/sg13g2_tech.lef
if {[catch { read_lef $lef } message]} { fail "$lef does not load: $message" }
define_corners {*}$corners
foreach corner $corners {
  if {[catch { read_liberty -corner $corner $views/indri_feq_$corner.lib } message]} {
    fail "indri_feq_$corner.lib does not load: $message"
  }
}

# TEST TOP
read_verilog tests/views/views_top.v
if {[catch { link_design views_top } message]} { fail "views_top does not link: $message" }
set master [[[ord::get_db_block] findInst u_chip] getMaster]
if {[$master getName] ne "indri_feq" || ![$master isBlock]} {
  fail "u_chip is a [$master getName] of type [$master getType], not the indri_feq block of the abstract"
}
puts [format "Abstract %s: %.2f x %.2f um, %d pins" $lef [expr {[$master getWidth] / 1000.0}] \
  [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]]]

# PINS
# Every port of the test top is a pin of the abstract with a shape, and a pin of each timing model,
# in the same direction.
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} { fail "abstract lacks the pin $name" }
  if {[llength [$mterm getMPins]] == 0} { fail "abstract pin $name has no shape" }
  set lef_direction [string tolower [$mterm getIoType]]
  if {$lef_direction ne $direction} { fail "abstract pin $name is $lef_direction, the port $direction" }
  foreach corner $corners {
    set pin [get_lib_pins -quiet indri_feq_$corner/indri_feq/$name]
    if {[llength $pin] != 1} { fail "indri_feq_$corner.lib lacks the pin $name" }
    if {[get_property $pin direction] ne $direction} { fail "indri_feq_$corner.lib gives $name another direction" }
  }
  incr ports
}
if {$ports != 46} { fail "the test top has $ports ports, not 46" }

# TIMING
# Each corner's model must time the path from the link clock to eg_valid, slowest at the slow corner.
create_clock -name core_clk -period 9.708 [get_ports clk]
create_clock -name link_clk -period 20.0 [get_ports ig_clk]
set_output_delay 0.0 -clock link_clk [get_ports eg_valid]
set arrivals {}
foreach corner $corners {
  set path_ends [find_timing_paths -corner $corner -path_delay max -to [get_ports eg_valid]]
  if {[llength $path_ends] != 1} { fail "indri_feq_$corner.lib times no path to eg_valid" }
  lappend arrivals [expr {[[lindex $path_ends 0] data_arrival_time] * 1e9}]
}
lassign $arrivals slow typ fast
if {!($slow > $typ && $typ > $fast)} { fail "arrivals at eg_valid of $arrivals ns are not ordered slow, typical, fast" }
puts [format "VIEWS PASS: abstract and timing models, %d pins each; eg_valid at %.3f, %.3f and %.3f ns" $ports $slow $typ $fast]
