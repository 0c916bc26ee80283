# A wire on TopMetal1 added to the first routed signal net.
set tech [ord::get_db_tech]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer TopMetal1] ROUTED
  $encoder addPoint 1000000 1000000
  $encoder addPoint 1010000 1000000
  $encoder end
  puts "added a TopMetal1 wire to [$net getName]"
  break
}
