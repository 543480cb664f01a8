# views of the block for the level above, one corner a session (CORNER), so that
# each Liberty view keeps its own corner's delays; the LEF comes with the first
source flow/lib/common.tcl
load_stage $abstract_stage

# timing without port drivers, which the model would fold into every arc
set ::block_views 1
read_constraints constraints/$::env(BLOCK)_$main_mode.sdc
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
estimate_parasitics -placement

set corner [lindex $corners 0]
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq [lindex $all_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
