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

# rebalance_block_trunk estimates again after each round of edits, and with
# global-route parasitics the nets that the edits made had no route: the
# estimate crashed (signal 11 in layerRC) in the fourth full pass. Here each
# such estimate first ends an incremental route that the round's edits join.
rename estimate_parasitics estimate_parasitics_unrouted
proc estimate_parasitics {args} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics_unrouted {*}$args
  global_route -start_incremental
}
global_route -start_incremental
rebalance_block_trunk -global_routing
global_route -end_incremental -allow_congestion
rename estimate_parasitics ""
rename estimate_parasitics_unrouted estimate_parasitics
detailed_placement
check_placement -verbose
global_connect
write_db $build/6_4_trunk.odb
