# Detailed route, then fill
source flow/load.tcl
load_database $build/7_grt.odb 1

set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock $::env(CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
read_guides $build/7_grt.guide

set reports $build/reports
detailed_route -output_drc $reports/route_drc.rpt -or_seed 1 -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)

# The routed database is kept before fill, so that a fault after the
# router (an hour at 8 threads) costs no second route.
write_db $build/8_route_nofill.odb

# Fill cells carry no metal above M1 rails, so they go in after routing.
set fillers {}
foreach vt $::env(VT_ORDER) {
  set tag [string map {SLVT SL LVT L RVT R} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_antennas -report_file $reports/route_antenna.rpt

write_db $build/8_route.odb
