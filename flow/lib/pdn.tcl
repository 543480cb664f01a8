source flow/lib/common.tcl
load_stage 1_floorplan

source flow/$::env(BLOCK)/pdn.tcl
pdngen
check_supplies -floorplanning

write_db $out/2_pdn.odb
