# Tile abstract: LEF, and the timing view of one corner (CORNER)
source flow/load.tcl
read_db $build/5_place.odb
design_settings
read_sdc constraints/$design/abstract.sdc

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
