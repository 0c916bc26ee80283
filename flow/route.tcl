source flow/load.tcl
set ::clock_tree_built 1
load_stage 4_cts
set block [ord::get_db_block]
set start [clock seconds]

routing_layers

# GLOBAL ROUTE
# A run that leaves overflow stops here, with its congestion report, before any detailed routing.
pin_access
if {[catch {global_route -congestion_report_file $build/logs/5_1_congestion.rpt -verbose} message]} {
  write_db $build/5_1_grt-failed.odb
  error "global route left overflow, see $build/logs/5_1_congestion.rpt: $message"
}
estimate_parasitics -global_routing
report_corners

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.04

# Some buffers that repair puts at the pads lie up to 400 um from a row.
detailed_placement -max_displacement {1000 1000}
global_route -end_incremental -congestion_report_file $build/logs/5_1_congestion_repair.rpt

# ANTENNAS
# The kit's SRAM abstracts carry antenna areas for every pin, so the checker judges the nets that
# cross a macro's edge, and diodes go only where it finds a fault. They come after the repair:
# ahead of it, the incremental repair stopped on parasitics that the antenna repair had left
# stale (EST-0104), even when estimated again.
add_diodes 5 1
check_placement -verbose

estimate_parasitics -global_routing
report_clock_tree
report_corners
puts "Global route: [expr {[clock seconds] - $start}] s"
write_guides $build/5_1_grt.guide
write_db $build/5_1_grt.odb

# DETAILED ROUTE
set start [clock seconds]
set violations [route_details 5_route]
puts "Detailed route: $violations violations, [expr {[clock seconds] - $start}] s"
write_db $build/5_route.odb

# EXTRACTED TIMING
extract_corners 5_route
report_clock_tree
report_corners
