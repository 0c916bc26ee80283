# Routed wires of every signal and clock net lie on Metal1 to Metal5. The pads' and bond pads' own
# pins on TopMetal2 are part of the cells, not routing, and are not looked at.
read_db $::env(DB)
set block [ord::get_db_block]
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
if {[info exists ::env(ROUTING_CASE)] && $::env(ROUTING_CASE) ne ""} {
  puts "Routing case: $::env(ROUTING_CASE)"
  source $::env(ROUTING_CASE)
}

set nets 0
set shapes 0
set above {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    incr shapes
    if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
      lappend above [$net getName]
      break
    }
  }
}

if {$nets == 0} {
  puts "ROUTING LAYERS FAIL: no routed net in $::env(DB)"
  exit 1
}
if {[llength $above]} {
  puts "ROUTING LAYERS FAIL: [llength $above] of $nets routed nets above Metal5: [lrange $above 0 4]"
  exit 1
}
puts "ROUTING LAYERS PASS: $shapes shapes of $nets routed nets on Metal5 and below"
