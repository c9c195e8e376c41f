# Global route, and repair with wire parasitics from the routes
source flow/load.tcl
# A level with blocks starts from its rebalanced trunk (flow/grt_trunk.tcl).
load_database $build/$::env(GRT_INPUT).odb 1

# Clock wires are estimated on M5 before global routing (flow/load.tcl). A
# level can hold its clock nets to the layers near it (CLOCK_BOTTOM_LAYER).
set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock $::env(CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(ROUTE_TOP_LAYER) $::env(ROUTING_ADJUSTMENT)

set reports $build/reports
# A level whose global route still overflows goes on to detailed routing
# only where its configuration says so, so that the whole flow can be run
# and the remaining faults counted.
set congestion_args {}
if {$::env(ALLOW_CONGESTION)} {
  set congestion_args -allow_congestion
}
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 30 -verbose {*}$congestion_args

estimate_parasitics -global_routing
# Extraction after detailed routing read slews up to 48 ps over the 320 ps
# limit where global-route estimates had met it, so repair keeps a margin.
repair_design -slew_margin 20 -cap_margin 20
# Buffer removal would take out the bank channel buffers that placement added.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
# Hold repair here reroutes each changed net globally, buffer by buffer: at
# the top (3,042 endpoints) it had not ended after 36 minutes outside an
# incremental route, nor after 12 inside one. A level can leave hold to the clock-tree
# stage's margin and the ECO stage (GRT_HOLD_REPAIR = 0).
# A level can instead repair in batches (GRT_HOLD_REPAIR = batch): delay
# buffers for every failing endpoint at once, then one incremental global
# route a round (flow/grt_hold.tcl).
if {$::env(GRT_HOLD_REPAIR) eq "batch"} {
  source flow/grt_hold.tcl
} elseif {$::env(GRT_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}

# Repair moved and added cells, so they are legalized and their routes redone.
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt {*}$congestion_args

estimate_parasitics -global_routing
check_antennas -report_file $reports/grt_antenna.rpt
check_stage

sta::redirect_file_begin $reports/grt_timing.rpt
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_tns
report_wns
report_worst_slack -min
report_design_area

write_guides $build/7_grt.guide
write_db $build/7_grt.odb
