source flow/lib/common.tcl
load_stage 1_floorplan

source flow/$::env(BLOCK)/pdn.tcl
pdngen

# pins and feed points that lie on the straps just drawn
if {[info procs finish_grid] ne ""} {
    finish_grid
}

check_supplies -floorplanning

write_db $out/2_pdn.odb
