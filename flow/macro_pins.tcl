# MACRO PINS
# repair_design does not mend the SRAM pins' own limits (0.595 ns of input slew, and 64 fF on the
# data outputs at the slow corner). A data output over its limit gets a buf_2 at its pin, and an
# input a buf_4 beside it that drives it alone.
proc buffer_macro_pins {} {
  set block [ord::get_db_block]
  set um [[ord::get_db_tech] getDbUnitsPerMicron]
  # Outputs are judged against 56 fF, since rerouting moves the load by up to a tenth.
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
