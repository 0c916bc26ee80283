source flow/load.tcl
load_stage 1_synth
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# NETLIST
# ABC's buffers go. Repair after placement puts back those that timing needs.
remove_buffers

# LEAF CLOCK GATE TEST ENABLE
# Synthesis tied the test enable of its inferred gates low. They take scan enable from its pad, so
# that they open in scan shift only: on the wrappers' net, scan_en | test_mode, they stood open in
# test mode with scan enable low, and the registers behind them lost their enables. The clock gate
# wrappers keep scan_en | test_mode, as in the RTL.
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set tie_nets {}
set leaf_gates 0
foreach inst [$block getInsts] {
  if {![string match leaf_clock_gate_* [$inst getName]]} continue
  set iterm [$inst findITerm SCE]
  lappend tie_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $scan_enable
  incr leaf_gates
}
# By name, not as objects, whose order follows their addresses from run to run.
set tie_names [lsort -unique [lmap net $tie_nets { $net getName }]]
foreach net [lmap name $tie_names { $block findNet $name }] {
  if {[llength [$net getITerms]] == 1} {
    set tie [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "Leaf clock gates joined to [$scan_enable getName]: $leaf_gates"

# GATED FLOPS
set flops 0
set gated 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  incr flops
  if {[lindex [clock_root $clock] 2] > 0} { incr gated }
}
puts [format "Flops behind clock gates: %d of %d (%.1f%%)" $gated $flops [expr {100.0 * $gated / $flops}]]

# SCAN FLOPS
# Swapped before the power grid exists, since scan_replace crashes on IHP once the grid is built.
scan_replace
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} { $iterm connect $scan_enable }
}

# CORE SIZE
# The core holds cells and macros at 53% utilization once placed, but never less than the macro
# ring needs. Placement's repair adds buffers and resizes cells, which takes the cell area 13.7%
# above synthesis, and the core is sized for that.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.53
set placement_growth 1.137
set ring_side [expr {2 * 336.46 + 2 * 100.0 + 2 * 784.48 + 60.0 + 2 * 10.0}]
set core_side [expr {max(sqrt(($cell_area * $placement_growth + $macro_area) / $utilization), $ring_side)}]

# The core side is a whole number of sites (0.48 um) and rows (3.78 um), so the nearest multiple of
# 30.24 um, which keeps the placed figure within a point of 53%.
set core_side [expr {max(round($core_side / 30.24), ceil($ring_side / 30.24)) * 30.24}]

# The seal ring (70 um), bond pads (70 um) and I/O cells (180 um) take 320 um, and about 30 um more
# hold the core ring. The core's corner lies on the site and row grid, 1.14 um off centre in x.
set core_x 350.40
set core_y 351.54
set die_side [expr {$core_side + 2 * $core_y}]
puts [format "Cell area %.0f um2 (%.0f um2 expected after placement), macro area %.0f um2, core %.2f um, die %.2f um" \
  $cell_area [expr {$cell_area * $placement_growth}] $macro_area $core_side $die_side]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]

# TRACKS
# Metal1 to Metal5 follow the cell grid (0.48 um sites, 3.78 um rows).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PAD RING
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# South and north run west to east, west and east run south to north.
set south {u_pad_clk u_pad_rst_n u_pad_vdd_south0 u_pad_vss_south0 u_pad_vdd_south1 u_pad_vss_south1
  u_pad_iovdd_south u_pad_iovss_south}
set west {u_pad_ig_clk}
for {set bit 0} {$bit < 12} {incr bit} { lappend west u_pad_ig_data_$bit }
lappend west u_pad_ig_valid u_pad_ig_frame u_pad_vdd_west0 u_pad_vss_west0 u_pad_iovdd_west u_pad_iovss_west
set east {u_pad_eg_clk}
for {set bit 0} {$bit < 8} {incr bit} { lappend east u_pad_eg_data_$bit }
lappend east u_pad_eg_valid u_pad_eg_line_0 u_pad_eg_line_1 u_pad_eg_line_2 u_pad_eg_frame \
  u_pad_vdd_east0 u_pad_vss_east0 u_pad_iovdd_east u_pad_iovss_east
set north {u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso u_pad_jtag_tck u_pad_jtag_tms
  u_pad_jtag_tdi u_pad_jtag_tdo u_pad_jtag_trst_n u_pad_test_mode u_pad_scan_en u_pad_scan_in_0
  u_pad_scan_in_1 u_pad_scan_out_0 u_pad_scan_out_1 u_pad_vdd_north0 u_pad_vss_north0
  u_pad_iovdd_north u_pad_iovss_north}
place_pads -row IO_SOUTH $south
place_pads -row IO_WEST $west
place_pads -row IO_EAST $east
place_pads -row IO_NORTH $north

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows

# MACRO RING
# Each macro is found by its wrapper's instance name. Row macros face their pin edge to the centre
# (R0 north, MX south); column macros are turned so that the pin edge faces it (R90 west, R270 east).
proc macro_of {wrapper} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${wrapper}\[./\]*u_macro" [$inst getName]]} { return $inst }
  }
  error "no macro found behind $wrapper"
}
set core [$block getCoreArea]
set width 784.48
set height 336.46
set row_gap 60.0
set row_x [expr {$core_x + ($core_side - 3 * $width - 2 * $row_gap) / 2}]
set column_gap 60.0
set column_y [expr {$core_y + ($core_side - 2 * $width - $column_gap) / 2}]

foreach {wrapper slot} {u_tab_a0 0 u_coef0 1 u_coef1 2} {
  place_macro -macro_name [[macro_of $wrapper] getName] -orientation R0 \
    -location [list [expr {$row_x + $slot * ($width + $row_gap)}] [expr {$core_y + $core_side - $height}]]
}
foreach {wrapper slot} {u_tab_b0 0 u_coef2 1 u_coef3 2} {
  place_macro -macro_name [[macro_of $wrapper] getName] -orientation MX \
    -location [list [expr {$row_x + $slot * ($width + $row_gap)}] $core_y]
}
# place_macro checks the core bound with the unturned size, so the columns are placed through odb.
foreach {wrapper slot orientation x} [list u_tab_b1 0 R90 $core_x u_tab_a1 1 R90 $core_x \
    u_snr1 0 R270 [expr {$core_x + $core_side - $height}] u_snr0 1 R270 [expr {$core_x + $core_side - $height}]] {
  set inst [macro_of $wrapper]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round(($column_y + $slot * ($width + $column_gap)) * $dbu)}]
}

# The trellis macros stand east of the centre, 150 um short of the SNR column's pin edge, with their
# pin edges facing each other across the decoder.
set trellis_x [expr {$core_x + $core_side - $height - 150}]
set middle_y [expr {$core_y + $core_side / 2}]
place_macro -macro_name [[macro_of u_delay] getName] -orientation R0 \
  -location [list [expr {$trellis_x - 596.48}] [expr {$middle_y + 50}]]
place_macro -macro_name [[macro_of u_surv] getName] -orientation MX \
  -location [list [expr {$trellis_x - 416.64}] [expr {$middle_y - 50 - 118.78}]]

# Every macro must lie inside the core and overlap no other.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Cells go only in the centre, between the macros' pin edges. Blocked are the slots between
# macros, the corner channels and the strips at the core edge, all of which carry routing only.
proc block_area {x1 y1 x2 y2 {soft 0}} {
  set blockage [odb::dbBlockage_create $::block [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]]
  if {$soft} { $blockage setSoft }
}
set inner_x1 [expr {$core_x + $height}]
set inner_x2 [expr {$core_x + $core_side - $height}]
set inner_y1 [expr {$core_y + $height}]
set inner_y2 [expr {$core_y + $core_side - $height}]
set core_x2 [expr {$core_x + $core_side}]
set core_y2 [expr {$core_y + $core_side}]
block_area $core_x $inner_y2 $core_x2 $core_y2
block_area $core_x $core_y $core_x2 $inner_y1

# The pin edges of the corner row macros run on past the centre into the side bands, where the
# antenna repair found no site for a diode 330 um away. A strip of rows stays open there, 5 um
# from the pin edge, under a soft blockage: the placer keeps out, and diodes can be legalized.
set strip 20.0
foreach {x1 x2} [list $core_x $inner_x1 $inner_x2 $core_x2] {
  block_area $x1 $inner_y1 $x2 [expr {$inner_y1 + 5}]
  block_area $x1 [expr {$inner_y1 + 5}] $x2 [expr {$inner_y1 + 5 + $strip}] 1
  block_area $x1 [expr {$inner_y1 + 5 + $strip}] $x2 [expr {$inner_y2 - 5 - $strip}]
  block_area $x1 [expr {$inner_y2 - 5 - $strip}] $x2 [expr {$inner_y2 - 5}] 1
  block_area $x1 [expr {$inner_y2 - 5}] $x2 $inner_y2
}

# A halo of 5 um at the centre's edge keeps pin access free; the capture flops sit just inside it.
set halo 5.0
block_area $inner_x1 $inner_y1 [expr {$inner_x1 + $halo}] $inner_y2
block_area [expr {$inner_x2 - $halo}] $inner_y1 $inner_x2 $inner_y2
block_area $inner_x1 $inner_y1 $inner_x2 [expr {$inner_y1 + $halo}]
block_area $inner_x1 [expr {$inner_y2 - $halo}] $inner_x2 $inner_y2

# The corner channels open into the centre at its four corners. Soft blockages there keep the
# placer's cells out of the way of the buses that turn in.
set mouth 60.0
foreach {x y} [list $inner_x1 $inner_y1 [expr {$inner_x2 - $mouth}] $inner_y1 \
                   $inner_x1 [expr {$inner_y2 - $mouth}] [expr {$inner_x2 - $mouth}] [expr {$inner_y2 - $mouth}]] {
  block_area $x $y [expr {$x + $mouth}] [expr {$y + $mouth}] 1
}

# Halos of 10 um around the two trellis macros, 5 um at their pin edges.
foreach {wrapper pin_side} {u_delay bottom u_surv top} {
  set box [[macro_of $wrapper] getBBox]
  set x1 [expr {double([$box xMin]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  set below [expr {$pin_side eq "bottom" ? 5.0 : 10.0}]
  set above [expr {$pin_side eq "top" ? 5.0 : 10.0}]
  block_area [expr {$x1 - 10}] [expr {$y1 - $below}] [expr {$x2 + 10}] [expr {$y2 + $above}]
}

cut_rows -halo_width_x 2 -halo_width_y 2

# Rows wholly under a hard blockage would only carry rails that no stripe reaches, so they go.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] >= [$keep xMin] && [$box xMax] <= [$keep xMax] &&
        [$box yMin] >= [$keep yMin] && [$box yMax] <= [$keep yMax]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

write_db $build/2_floorplan.odb
