# Timing repair against the built tree, once the scan chains follow it
source flow/load.tcl
load_database $build/6_2_scan.odb 1

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# scan input and output buffers that the stitch placed
detailed_placement
estimate_parasitics -placement
report_clock_skew

# The stitch follows the clock leaves, so a chain's link to the next leaf, to
# its scan output or to a block's scan input can span much of the level: at
# the top, unbuffered links of several hundred um broke the slew limit and
# missed setup by up to 1.5 ns at the flow's 1.25 ns. They are buffered here.
repair_design
detailed_placement
estimate_parasitics -placement

# Buffer removal would take out the bank channel buffers that placement added.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
check_stage

set reports $build/reports
sta::redirect_file_begin $reports/cts_timing.rpt
report_clock_skew
report_clock_latency
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
sta::redirect_file_end
report_tns
report_wns
report_worst_slack -min
report_design_area

write_db $build/6_cts.odb
