# views of the block for the level above, one corner a session (CORNER), so that
# each Liberty view keeps its own corner's delays; the LEF comes with the first
source flow/lib/common.tcl
if {[info exists ::env(ABSTRACT_STAGE)]} {
    set abstract_stage $::env(ABSTRACT_STAGE)
}
load_stage $abstract_stage
# ABSTRACT_DIR writes the views into a folder of their own
set views $out
if {[info exists ::env(ABSTRACT_DIR)]} {
    set views $::env(ABSTRACT_DIR)
    file mkdir $views
}
set stage_number [string index $abstract_stage 0]

# wires, extracted once the block is routed
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
set corner [lindex $corners 0]
set spef $views/abstract_$corner.spef
if {$stage_number >= 5} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# timing without port drivers, which the model would fold into every arc, and
# with the tree's own insertion once it is built
set ::block_views 1
if {$stage_number >= 4} {
    set ::clock_tree_built 1
}
read_constraints constraints/$::env(BLOCK)_$main_mode.sdc
if {$stage_number >= 5} {
    read_spef $spef
}

# mean insertion at the registers, which the level above balances against
set stream [open $views/${design}_$corner.insertion w]
if {$stage_number >= 4} {
    puts $stream [format %.1f [mean_clock_arrival [get_name [lindex [all_clocks] 0]] $corner]]
} else {
    puts $stream 0.0
}
close $stream

write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq [lindex $all_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
