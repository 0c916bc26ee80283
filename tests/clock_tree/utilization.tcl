# Judges the placed database DB against the specification's utilization, the floorplan's figure:
# cells, diodes, taps and macros over the core. A routed database given as ROUTED_DB is only
# printed beside it, for information: the clock tree, repair, hold and shift-mode cells come later.
set database $::env(DB)
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)

read_db $database
set block [ord::get_db_block]
if {[info exists ::env(UTILIZATION_CASE)] && $::env(UTILIZATION_CASE) ne ""} {
  puts "Utilization case: $::env(UTILIZATION_CASE)"
  source $::env(UTILIZATION_CASE)
}
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }

# AREAS
# Fillers and decaps only fill gaps, so they stay out. Antenna diodes and taps count as cells.
proc areas_of {block} {
  set core [$block getCoreArea]
  set areas [dict create cells 0.0 diodes 0.0 taps 0.0 macros 0.0]
  set counts [dict create cells 0 diodes 0 taps 0 macros 0 fillers 0 outside 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macros
    } elseif {![$master isCore]} {
      continue
    } elseif {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
      dict incr counts fillers
      continue
    } elseif {[string match sg13g2_antenna* $name]} {
      set kind diodes
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } else {
      set kind cells
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      dict incr counts outside
    }
  }
  if {[dict get $counts cells] == 0 || [dict get $counts macros] == 0} { error "[$block getName] holds no standard cells or no macros" }
  list $areas $counts
}
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [areas_of $block] areas counts

set used 0.0
dict for {kind area} $areas { set used [expr {$used + $area}] }
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * $used / $core_area}]

# OUTLINE AT THE TARGET
# The core keeps its aspect ratio and the ring around it keeps its width on every side.
set scale [expr {sqrt($utilization / $target)}]
set west [um [expr {[$core xMin] - [$die xMin]}]]
set east [um [expr {[$die xMax] - [$core xMax]}]]
set south [um [expr {[$core yMin] - [$die yMin]}]]
set north [um [expr {[$die yMax] - [$core yMax]}]]
set target_width [expr {$core_width * $scale}]
set target_height [expr {$core_height * $scale}]

puts [format "Utilization of %s: %.2f%% (target %s%%, tolerance %s points)" [file tail $database] $utilization $target $tolerance]
foreach kind {cells diodes taps macros} {
  puts [format "  %-8s %8d %12.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "  %-8s %8s %12.0f um2, %.2f x %.2f um" core "" $core_area $core_width $core_height]
puts [format "  %d fillers and decaps left out, %d counted cells not inside the core" [dict get $counts fillers] [dict get $counts outside]]
puts [format "Die %.2f x %.2f um, ring %.2f um west, %.2f east, %.2f south, %.2f north" \
  [um [$die dx]] [um [$die dy]] $west $east $south $north]
puts [format "At exactly %s%%: core %.2f x %.2f um (width %+.2f um, height %+.2f um), die %.2f x %.2f um" \
  $target $target_width $target_height [expr {$target_width - $core_width}] [expr {$target_height - $core_height}] \
  [expr {$target_width + $west + $east}] [expr {$target_height + $south + $north}]]

# ROUTED, FOR INFORMATION
if {[info exists ::env(ROUTED_DB)] && $::env(ROUTED_DB) ne ""} {
  if {![file exists $::env(ROUTED_DB)]} { error "$::env(ROUTED_DB) does not exist" }
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $::env(ROUTED_DB)
  set routed_block [[$routed_db getChip] getBlock]
  lassign [areas_of $routed_block] routed_areas routed_counts
  set routed_used [tcl::mathop::+ {*}[dict values $routed_areas]]
  set routed_core [$routed_block getCoreArea]
  puts [format "Routed, for information: %s %.2f%% of a %.2f x %.2f um core" [file tail $::env(ROUTED_DB)] \
    [expr {100.0 * $routed_used / ([um [$routed_core dx]] * [um [$routed_core dy]])}] [um [$routed_core dx]] [um [$routed_core dy]]]
}

if {abs($utilization - $target) <= $tolerance} {
  puts [format "UTILIZATION PASS: %.2f%% is within %s points of %s%%" $utilization $tolerance $target]
  exit 0
}
puts [format "UTILIZATION FAIL: %.2f%% is more than %s points %s %s%%" $utilization $tolerance \
  [expr {$utilization < $target ? "below" : "above"}] $target]
exit 1
