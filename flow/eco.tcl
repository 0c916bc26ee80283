source flow/load.tcl
source flow/eco_round.tcl
source flow/io_delay.tcl
set ::clock_tree_built 1
load_stage 5_route
routing_layers

eco_egress_out_of_repair

# PARASITICS
read_extraction 5_route
report_corners

eco_start

# LINK PORTS
# A chain that cannot meet hold and keep setup is left out, and sign-off reports the miss.
if {[catch {delay_ingress_inputs 0.2 $build/5_route} message]} { puts "Ingress delay left out: $message" }
if {[catch {delay_egress_outputs 0.15 $build/5_route} message]} { puts "Egress delay left out: $message" }

# REPAIR AND REROUTE
eco_repair 5_eco
write_db $build/5_eco.odb
