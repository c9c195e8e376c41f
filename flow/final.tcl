# Final database, netlist, DEF, parasitics and timing report
source flow/load.tcl
# FINAL_INPUT: 8_eco (threshold swaps), or 8_fix where the level runs the cell ECO
# The SDC is read after the parasitics (below): its port budgets count
# from the register nearest the mean clock arrival, and chosen without
# parasitics that register's routed arrival was 8.6 ps after sign-off's
# choice, so one scan output read +8.5 ps here and -0.1 ps in sign-off.
read_db $build/$::env(FINAL_INPUT).odb
design_settings
set ::clock_tree_built 1
set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock M2-$::env(ROUTE_TOP_LAYER)

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog $build/9_final.v
write_verilog -include_pwr_gnd $build/9_final_pg.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef
# The report reads the written SPEF, as sign-off does: with the extractor's
# own annotation, hold on the tile's scan inputs read 106 ps worse.
read_spef $build/9_final.spef
read_flow_sdc

check_stage

set reports $build/reports
sta::redirect_file_begin $reports/final_timing.rpt
report_clock_skew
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
