# Detailed route, then fill
source flow/load.tcl
load_database $build/7_grt.odb 1

set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock M2-$::env(ROUTE_TOP_LAYER)
read_guides $build/7_grt.guide

set reports $build/reports
detailed_route -output_drc $reports/route_drc.rpt -or_seed 1 -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)

# Fill cells carry no metal above M1 rails, so they go in after routing.
filler_placement [lmap vt $::env(VT_ORDER) { format "FILLER_ASAP7_75t_%s FILLERxp5_ASAP7_75t_%s" \
  [string map {LVT L RVT R SLVT SL} $vt] [string map {LVT L RVT R SLVT SL} $vt] }]
global_connect
check_placement -verbose
check_antennas -report_file $reports/route_antenna.rpt

write_db $build/8_route.odb
