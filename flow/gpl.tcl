# Timing-driven global placement
source flow/load.tcl
load_database $build/3_pdn.odb

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# buffers from timing-driven placement
global_connect

# Cells are not on their rails until legalized, so the grid itself is checked
# at the power grid and placement stages.
check_stage 0
write_db $build/4_gpl.odb
