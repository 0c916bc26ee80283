# MACRO PINS
# The SRAM pins' own limits (0.595 ns of input slew and 64 fF on the data outputs at the slow
# corner) were broken at three inputs and about ten data outputs in the whole sign-off of commit
# 958b65b (A_MEN 0.70 ns, A_DOUT[47] 84.5 fF). repair_design mends neither. Each such output gets
# a buf_2 at its pin, and each such input a buf_4 beside it that drives it alone. The outputs are
# judged against 56 fF here, since rerouting moves the load by up to a tenth.
proc buffer_macro_pins {} {
  set block [ord::get_db_block]
  set um [[ord::get_db_tech] getDbUnitsPerMicron]
  set_max_capacitance 0.056 [get_pins */A_DOUT*]
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  set count 0
  set done {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || [dict exists $done $inst_name/$pin_name]} continue
    dict set done $inst_name/$pin_name 1
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]]
    set pin [get_pins $inst_name/$pin_name]
    incr count
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_2] 0] -net [get_nets -of_objects $pin] -location $location \
        -buffer_name macro_pin_buffer_ -net_name macro_pin_net_
    } else {
      insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] -load_pins $pin -location $location \
        -buffer_name macro_pin_buffer_ -net_name macro_pin_net_
    }
    puts "Macro pin $inst_name/$pin_name: buffered"
  }
  return $count
}
