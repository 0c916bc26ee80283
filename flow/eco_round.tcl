# FILL CELLS

# Plain filler cells only, since IHP's decap cells break rule M1.b.
proc filler_masters {} {
  set fillers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match sg13g2_fill_* [$master getName]]} { lappend fillers [$master getName] }
    }
  }
  return $fillers
}

# Egress ports stay out of an ECO round's repair, which would otherwise speed up the egress delay
# chains and undo their hold. With both corners in one session the forwarded egress clock takes one
# corner's latency at both, so the chains are sized one corner at a time (flow/io_delay.tcl).
proc eco_egress_out_of_repair {} {
  set_false_path -to [get_ports {eg_data[*] eg_valid eg_line[*] eg_frame}]
}

# Cell snapshot and incremental route
proc eco_start {} {
  set ::eco_before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
}

# Balance, repair and reroute
proc eco_repair {name} {
  set start [clock seconds]

  # SKEW
  foreach round {1 2} {
    balance_clock 0.3 0.25
    balance_clock 0.3 0.25 link_clk
  }
  report_clock_tree

  # REPAIR
  # Setup repair keeps every buffer, so that no net loses a driver unseen.
  repair_design
  repair_timing -setup -skip_last_gasp -skip_buffer_removal
  repair_timing -hold -hold_margin 0.03
  eco_place_route $name $start
}

# Legalize and reroute the changes
proc eco_place_route {name {start ""}} {
  set block [ord::get_db_block]
  if {$start eq ""} { set start [clock seconds] }
  set before $::eco_before
  set changed {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $before $inst_name] || [lindex [dict get $before $inst_name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $inst_name $inst
    }
  }
  puts "$name: [dict size $changed] cells added or resized"

  # PLACEMENT
  if {[dict size $changed]} {
    foreach inst [$block getInsts] {
      if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement -max_displacement {1000 1000}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    global_connect
    check_placement -verbose
  }

  # ROUTE
  set touched {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $changed $inst_name] || [lindex [dict get $before $inst_name] 1] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $::build/logs/${name}_congestion.rpt
  if {[dict size $touched]} {
    set violations [route_details $name]
    puts "$name route: [dict size $touched] nets, $violations violations"
  }

  # UNROUTED NETS
  # A net with pins but no wire stops the round. Incremental routing routes only the nets that
  # changed in its own session, and the router counts no violation on a net it never saw.
  set unrouted [lmap net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    $net getName
  }]
  if {[llength $unrouted]} { error "$name: [llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]" }
  puts "$name: [expr {[clock seconds] - $start}] s"
}

# Fill, views, extraction and reports
proc final_views {name} {
  set fillers [filler_masters]
  filler_placement $fillers
  check_placement
  global_connect
  # The views are written before extraction, which drops the router's patches.
  write_db $::build/$name.odb
  write_def $::build/$name.def
  write_verilog -remove_cells $fillers $::build/$name.v

  extract_corners $name
  report_clock_tree
  report_clock_latency -clocks {link_clk spi_clk tck}
  report_corners
  report_checks -path_delay max -format full_clock
  report_checks -path_delay min -format full_clock
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Views of an unchanged stage
proc unchanged_views {from name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  write_verilog -remove_cells [filler_masters] $::build/$name.v
  foreach suffix {"" _slow _fast} {
    file copy -force $::build/$from$suffix.spef $::build/$name$suffix.spef
  }
}
