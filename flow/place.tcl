# Electrical repair, detailed placement and the placement reports
source flow/load.tcl
load_database $build/4_gpl.odb

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

repair_design
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHI*/H] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELO*/L] 0]

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
check_stage

# reports
set reports $build/reports
report_design_area
sta::redirect_file_begin $reports/place_setup.rpt
report_tns
report_wns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
sta::redirect_file_end

sta::redirect_file_begin $reports/place_design.rpt
report_design_area
report_cell_usage -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_tns
report_wns

write_db $build/5_place.odb
write_verilog $build/5_place.v
