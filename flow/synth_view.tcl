# Tile timing view for the top's synthesis, written from the placed tile
# (typical corner, placement parasitics). Synthesis reads the tile only as a
# black box with pins, so the top need not wait for the routed tile.
source flow/load.tcl
read_db $build/5_place.odb
design_settings
read_sdc constraints/$design/abstract.sdc
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

write_timing_model -library_name ${design}_synth $build/${design}_synth.lib
