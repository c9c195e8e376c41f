# A level with blocks: the trunk measured again on a first global route.
# The edits are written out and global routing starts afresh from them in
# flow/grt.tcl: in the same session, repair_design refused the parasitics
# after these edits (EST-0104), even after a second full global route.
source flow/load.tcl
load_database $build/6_cts.odb 1

# Clock wires are estimated on M5 before global routing (flow/load.tcl). A
# level can hold its clock nets to the layers near it (CLOCK_BOTTOM_LAYER).
set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock $::env(CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(ROUTE_TOP_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

source flow/trunk.tcl
rebalance_block_trunk -global_routing
detailed_placement
check_placement -verbose
global_connect
write_db $build/6_4_trunk.odb
