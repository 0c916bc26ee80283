# The antenna stage: the strict antenna check (tests/antenna/strict.py) on the repair stage's GDS,
# a diode beside each cell that holds a gate over the ratio of 200, and the final database.
# Sign-off's antenna check and OpenROAD's check_antennas pass such gates, since each of their nets
# reaches a diode or a driver only through a higher metal; the strict check counts a diode only
# where it is joined at the layer judged. On the GDS of commit 3d63a15 it found seven polygons at
# three cells (runs/signoff-seventh.rst), and a trial of this edit on that final database cleared
# them all (runs/antenna-trial.rst).
#
# A standard cell gets one sg13g2_antennanp on each signal input but the clock, since the check
# names a gate polygon and not the pin that reaches it. A gate inside an SRAM gets one on the
# memory's signal input nearest to it. A gate in a pad cell is reported and left: the pads' own
# inputs face the board. The stage judges the strict check once; the final checks run it again on
# the final GDS.
set ::three_corners 1
source flow/load.tcl
source flow/eco_round.tcl
set ::clock_tree_built 1
load_stage 6_repair
routing_layers
eco_egress_out_of_repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STRICT CHECK
# Its verdict line must agree with the gates that it lists, or the stage stops.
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
# The cell whose outline holds the polygon's first corner; fill cells hold no gate.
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

# The signal input ITerms that take a diode for a gate at (X, Y) um in INST.
proc diode_pins {inst x y} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "CLK" || [$net getSigType] eq "CLOCK"} continue
    lappend inputs $iterm
  }
  if {![[$inst getMaster] isBlock]} { return $inputs }
  set nearest {}
  set best inf
  foreach iterm $inputs {
    set box [$iterm getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x * $::dbu,
                              ([$box yMin] + [$box yMax]) / 2.0 - $y * $::dbu)}]
    if {$distance < $best} {
      set best $distance
      set nearest [list $iterm]
    }
  }
  return $nearest
}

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
  if {[$master isPad] || [string match PAD* [$master getType]]} {
    puts "Antenna stage: gate at ($x,$y) um, ratio $ratio, lies in pad [$inst getName] and is left"
    incr left
    continue
  }
  set pins [diode_pins $inst $x $y]
  if {![llength $pins]} {
    puts "Antenna stage: gate at ($x,$y) um, ratio $ratio, in [$inst getName] ([$master getName]) has no signal input but the clock and is left"
    incr left
    continue
  }
  foreach iterm $pins {
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $places $key]} { dict set places $key [list $inst $iterm $ratio] }
  }
}

# DIODES
# Each diode starts on its cell's origin, or on its memory pin, and the round legalizes it.
if {[dict size $places]} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  remove_fillers
  eco_start
  set count 0
  dict for {key place} $places {
    lassign $place inst iterm ratio
    incr count
    set cell [odb::dbInst_create $block $diode antenna_strict_$count]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      $cell setLocation [$box xMin] [$box yMin]
    } else {
      $cell setLocation {*}[$inst getLocation]
    }
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect [$iterm getNet]
    puts "Antenna stage: antenna_strict_$count on [[$iterm getNet] getName] at $key (ratio $ratio)"
  }
  puts "Antenna stage: $count diodes, $left gates left"
  eco_place_route 6_final
  final_views 6_final
} else {
  # No gate over the limit: the repair stage's views, under this stage's name.
  puts "Antenna stage: no diode, $left gates left"
  write_db $build/6_final.odb
  write_def $build/6_final.def
  write_verilog -remove_cells [filler_masters] $build/6_final.v
  foreach suffix {"" _slow _fast} {
    file copy -force $build/6_repair$suffix.spef $build/6_final$suffix.spef
  }
}
