# Tile abstract: LEF, and the timing view of one corner (CORNER) from the
# routed tile with its extracted parasitics
source flow/load.tcl
read_db $build/9_final.odb
design_settings
read_sdc constraints/$design/abstract.sdc
read_spef $build/9_final.spef

write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
