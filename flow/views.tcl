set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set views $build/views
file mkdir $views

# LIBRARIES
# One corner per session, since a timing model written with several corners loaded mixes their
# delays.
set suffixes {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C 6_final_slow.spef}
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C 6_final.spef}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C 6_final_fast.spef}
}
lassign [dict get $suffixes $corner] cells pads macros spef
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_$macros.lib
}

read_db $build/6_final.odb
set ::clock_tree_built 1

# DRIVING CELLS
# The constraints' set_driving_cell calls are held back while the timing model is written and applied
# after it, because write_timing_model counts the board's driver into every arc.
set ::driving_cells {}
rename ::sta::set_driving_cell ::sta::set_driving_cell_of_kit
proc ::sta::set_driving_cell {args} { lappend ::driving_cells $args }
rename ::set_driving_cell {}
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
read_sdc constraints/func.sdc
read_sdc constraints/lockup.sdc
rename ::set_driving_cell {}
rename ::sta::set_driving_cell {}
rename ::sta::set_driving_cell_of_kit ::sta::set_driving_cell
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
if {![llength $::driving_cells]} { error "Views: the constraints set no driving cell" }
puts "Views: [llength $::driving_cells] set_driving_cell calls held back from the timing model"
read_spef $build/$spef

# TIMING MODEL
write_timing_model -library_name indri_feq_$corner -cell_name indri_feq $views/indri_feq_$corner.lib
foreach call $::driving_cells { set_driving_cell {*}$call }

# ABSTRACT, NETLIST, LAYOUT AND PARASITICS
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/indri_feq.lef
  write_verilog $views/indri_feq.v
  file copy -force $build/6_final.gds $views/indri_feq.gds
  file copy -force $build/6_final.spef $views/indri_feq_typ.spef
  file copy -force $build/6_final_slow.spef $views/indri_feq_slow.spef
  file copy -force $build/6_final_fast.spef $views/indri_feq_fast.spef

  # CONSTRAINTS BY MODE
  # Every set_mode starts a mode with no constraints, and the first one also drops the default
  # mode that holds the functional constraints, so those are written before it.
  write_sdc -no_timestamp $views/indri_feq_func.sdc
  set_mode shift
  read_sdc constraints/shift.sdc
  write_sdc -no_timestamp $views/indri_feq_shift.sdc
  set_mode bist
  read_sdc constraints/bist.sdc
  read_sdc constraints/lockup.sdc
  write_sdc -no_timestamp $views/indri_feq_bist.sdc
}
