set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(BUILD_DIR)
set corner $::env(CORNER)

# LIBRARIES
# One corner per session, since with several corners loaded the forwarded clock's latency mixes them.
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
read_sdc constraints/func.sdc
read_sdc constraints/lockup.sdc
read_spef $build/$spef

# The figures describe the pins themselves, so on-chip variation is left out.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# EGRESS DATA AGAINST EG_CLK
# Each output changes between its earliest and its latest arrival after the eg_clk edge of its
# launch: rising_byte, eg_valid, eg_line and eg_frame on the rising edge, falling_byte on the falling.
# The hold check of a path is against that same edge, so its clock latency gives eg_clk at the pin.
set ports [lmap port [get_ports {eg_data[*] eg_valid eg_line[*] eg_frame}] { get_full_name $port }]
foreach edge {rise fall} {
  set earliest {}
  set latest {}
  set clock_pin {}
  foreach port $ports {
    # A search frees the path ends of the one before, so each is read at once.
    set ends [find_timing_paths -${edge}_from [get_clocks link_clk] -to [get_ports $port] -path_delay min]
    if {![llength $ends]} continue
    set hold [lindex $ends 0]
    set clock [expr {($edge eq "fall" ? 10.0 : 0.0) + [$hold target_clk_delay] * 1e9}]
    if {abs([$hold data_required_time] * 1e9 - $clock - 0.05) > 0.05} {
      error "the hold check of $port is not against the $edge edge of eg_clk that launched it"
    }
    set early [expr {[$hold data_arrival_time] * 1e9 - $clock}]
    set ends [find_timing_paths -${edge}_from [get_clocks link_clk] -to [get_ports $port] -path_delay max]
    if {![llength $ends]} { error "$port has a min path from the $edge edge of link_clk and no max path" }
    lappend clock_pin $clock
    lappend earliest [list $early $port]
    lappend latest [list [expr {[[lindex $ends 0] data_arrival_time] * 1e9 - $clock}] $port]
  }
  if {![llength $earliest]} { error "no egress output is launched on the $edge edge of link_clk" }
  lassign [lindex [lsort -real -index 0 $earliest] 0] early early_port
  lassign [lindex [lsort -real -index 0 -decreasing $latest] 0] late late_port
  set clock [tcl::mathfunc::max {*}$clock_pin]
  if {$clock - [tcl::mathfunc::min {*}$clock_pin] > 0.001} { error "eg_clk arrivals differ between the outputs: $clock_pin" }
  puts [format "EGRESS %s %s: eg_clk at its pin %.3f ns after the ig_clk edge, data %.3f ns (%s) to %.3f ns (%s) after eg_clk, %d outputs" \
    $corner $edge [expr {$clock - ($edge eq "fall" ? 10.0 : 0.0)}] $early $early_port $late $late_port [llength $earliest]]
}
