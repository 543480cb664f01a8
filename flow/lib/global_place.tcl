source flow/lib/common.tcl
load_stage 2_pdn

# timing
read_constraints constraints/$::env(BLOCK)_$main_mode.sdc
# The scan enable is left free while the flow repairs, so that its net gets a
# buffer tree and the shift paths get hold repair; a constant is skipped by both.
free_scan_enable
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
set_dont_use $dont_use

# what the placement needs before it starts
check_macros
global_connect
check_supplies -floorplanning

# regions that the block's floorplan gives its logic, for global placement only
source flow/lib/regions.tcl
set region_script flow/$::env(BLOCK)/regions.tcl
if {[file exists $region_script]} {
    source $region_script
}

# global placement, then the scan chains by location
# The top places without timing: its virtual repair loses the scan enable's
# input delay, and every path there starts and ends at a register anyway.
set timing_options {}
if {![info exists global_timing_driven] || $global_timing_driven} {
    set timing_options -timing_driven
}
global_placement {*}$timing_options -density $place_density -pad_left 1 -pad_right 1
if {[file exists $region_script]} {
    remove_placement_regions
}
source flow/lib/scan_stitch.tcl
check_constraints

estimate_parasitics -placement
report_figures global
write_db $out/3_1_global.odb
