source flow/load.tcl
source flow/eco_round.tcl
set ::clock_tree_built 1
load_stage 5_route
routing_layers

# PARASITICS
# The routed database's own extraction, written by the route stage.
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route_$corner.spef
}
report_corners

eco_start
eco_repair 5_eco
write_db $build/5_eco.odb
