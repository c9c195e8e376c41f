# Power grid
source flow/load.tcl
load_database $build/2_floorplan.odb

source flow/pdn/$design.tcl
pdngen

check_stage
write_db $build/3_pdn.odb
