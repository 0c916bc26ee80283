set ::three_corners 1
source flow/load.tcl
source flow/eco_round.tcl
source flow/macro_pins.tcl
set ::clock_tree_built 1
load_stage 6_repair
routing_layers
eco_egress_out_of_repair
read_extraction 6_repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STRICT CHECK
# The strict check counts a diode only where it joins at the layer judged, while check_antennas
# and sign-off count a net protected once a driver or diode joins it at any layer.
set folder $build/antenna
set status [catch {exec python3 tests/antenna/strict.py $build/6_repair.gds indri_feq $folder \
                     --threads $::env(NUM_CORES) 2>@1} output]
puts $output
set gates {}
foreach line [split $output \n] {
  if {[regexp {^gate at \(([-0-9.e+]+),([-0-9.e+]+)\) um: cumulative ratio ([0-9.]+)} $line -> x y ratio]} {
    lappend gates [list $x $y $ratio]
  }
}
if {[regexp -line {^ANTENNA STRICT PASS} $output]} {
  if {$status || [llength $gates]} { error "Antenna stage: the strict check passed with [llength $gates] gates listed" }
} elseif {[regexp -line {^ANTENNA STRICT FAIL: (\d+) gate polygons? over their limit} $output -> count]} {
  if {$count != [llength $gates]} { error "Antenna stage: the strict check counts $count gates and lists [llength $gates]" }
} else {
  error "Antenna stage: the strict check gave no verdict"
}
puts "Antenna stage: [llength $gates] gate polygons over the limit"

# CELLS
# The check names a gate polygon, so the cell whose outline holds it gives the inputs, and
# OpenROAD's ratio at each input picks the pin that charges the gate.
set fillers [filler_masters]
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} continue
  set box [$inst getBBox]
  lappend outlines [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc cell_at {x y} {
  set px [expr {round($x * $::dbu)}]
  set py [expr {round($y * $::dbu)}]
  foreach outline $::outlines {
    lassign $outline inst xl yl xh yh
    if {$px >= $xl && $px <= $xh && $py >= $yl && $py <= $yh} { return $inst }
  }
  return NULL
}

# OpenROAD ratio at a pin
proc pin_ratio {iterm} {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  utl::redirectStringBegin
  check_antennas -net [[$iterm getNet] getName] -verbose
  set lines [split [utl::redirectStringEnd] \n]
  set ratio 0.0
  set here 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} { set here [expr {$name eq $pin}] }
    if {$here && [regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]
        && [string match "*(Cumulative area)*" [lindex $lines [expr {$index + 1}]]]} {
      set ratio [expr {max($ratio, $value)}]
    }
  }
  return $ratio
}

# Inputs that take a diode
proc diode_pins {inst x y} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "CLK" || [$net getSigType] eq "CLOCK"} continue
    lappend inputs $iterm
  }
  if {![llength $inputs]} { return {} }
  # SRAM pin by connectivity
  # The pin nearest the gate need not be its net, so the gate is traced to its pin in the macro's
  # own layout.
  if {[[$inst getMaster] isBlock]} {
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] left bottom
    set status [catch {exec python3 tests/antenna/sram_pin.py \
                         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$master.gds $master $x $y \
                         --place [expr {double($left) / $::dbu}] [expr {double($bottom) / $::dbu}] [$inst getOrient] 2>@1} output]
    if {$status || ![regexp -line {^gate at \S+ um: pin (\S+)$} $output -> pin]} {
      puts "Antenna stage: no SRAM pin found for the gate at ($x,$y) um in [$inst getName]\n$output"
      return {}
    }
    foreach iterm $inputs {
      if {[[$iterm getMTerm] getName] eq $pin} { return [list $iterm] }
    }
    puts "Antenna stage: pin $pin of [$inst getName] charges the gate at ($x,$y) um and is no signal input but the clock"
    return {}
  }
  # Standard-cell pins near the limit
  set ratios [lmap iterm $inputs { list $iterm [pin_ratio $iterm] }]
  set high [lmap entry $ratios { if {[lindex $entry 1] < 180.0} continue; lindex $entry 0 }]
  if {[llength $high]} { return $high }
  return [list [lindex [lsort -real -decreasing -index 1 $ratios] 0 0]]
}

# Diode places
set places {}
set left 0
foreach gate $gates {
  lassign $gate x y ratio
  set inst [cell_at $x $y]
  if {$inst eq "NULL"} {
    puts "Antenna stage: gate at ($x,$y) um, ratio $ratio, lies in no cell and is left"
    incr left
    continue
  }
  set master [$inst getMaster]
  # Gates in pads are left
  if {[$master isPad] || [string match PAD* [$master getType]]} {
    puts "Antenna stage: gate at ($x,$y) um, ratio $ratio, lies in pad [$inst getName] and is left"
    incr left
    continue
  }
  set pins [diode_pins $inst $x $y]
  if {![llength $pins]} {
    puts "Antenna stage: gate at ($x,$y) um, ratio $ratio, in [$inst getName] ([$master getName]) has no pin to take a diode and is left"
    incr left
    continue
  }
  foreach iterm $pins {
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $places $key]} { dict set places $key [list $inst $iterm $ratio [pin_ratio $iterm]] }
  }
}

# MACRO PINS
# The repair stage's last route can leave an SRAM data output over its limit on that stage's own
# extraction, after its last round. Such a pin gets its buffer here, in the same route as the diodes.
remove_fillers
eco_start
set buffered [buffer_macro_pins]
puts "Antenna stage: $buffered macro pins buffered"

# DIODES
if {[dict size $places]} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  dict for {key place} $places {
    lassign $place inst iterm ratio pin_ratio
    incr count
    set cell [odb::dbInst_create $block $diode antenna_strict_$count]
    set box [$iterm getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect [$iterm getNet]
    puts [format "Antenna stage: antenna_strict_%d on %s at %s (ratio %s, %.1f at the pin)" $count \
      [[$iterm getNet] getName] $key $ratio $pin_ratio]
  }
  puts "Antenna stage: $count diodes, $left gates left"
} else {
  puts "Antenna stage: no diode, $left gates left"
}
if {[dict size $places] || $buffered} {
  eco_place_route 6_final
  final_views 6_final
} else {
  # Repair stage views reused. The fillers placed again take their supply pins from
  # global_connect, as in final_views.
  global_route -end_incremental
  filler_placement [filler_masters]
  global_connect
  unchanged_views 6_repair 6_final
}
