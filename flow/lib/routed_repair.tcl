# third round of repairs on the routed top, which adds, removes and moves
# cells after the last route: on the second round's database (8_eco) and
# its extracted wires, the hook's edits are legalized, only the nets that
# they change lose their wires and are routed again, one search-and-repair
# iteration at a time, the wires are extracted, and a last session swaps
# threshold flavours on them. The result is stage 9_eco, with its netlist,
# GDS and extracted wires.
#
# The sessions, each on the files that the one before wrote, in this order
# (ECO3_PHASE, from the Makefile):
#   survey  in each mode and corner (ECO3_MODE, CORNER), one session each,
#           the figures that the edit session decides by: hold and setup
#           slack at the endpoints behind each hold buffer and at every
#           register, clock arrival at each register, into
#           9_eco_survey_MODE_CORNER.txt
#   clock   the hook's changes to the clock tree in functional mode, into
#           9_eco_clock.odb
#   test    the hook's hold repairs, one mode and one corner a session
#           (ECO3_MODE, CORNER): functional at FF, shift and capture at SS
#           and FF, into 9_eco_test_MODE_CORNER.odb
#   edit    (at SS alone)
#           the hook's edits in functional mode, legalization of new and
#           changed cells only, and the wires of the nets that changed
#           taken out, into 9_eco_edited.odb
#   route   the nets without wires routed, then repair steps in the tiles
#           of the markers only, into 9_eco_routed.odb
#   extract the wires of 9_eco_routed, into 9_eco.spef
#   swap    the flavour swaps and the outputs of the stage
source flow/lib/final_views.tcl
source flow/lib/gate_views.tcl
read_liberty_gate_views build/$::env(BLOCK)/lib
source flow/lib/common.tcl
source flow/lib/macro_gds.tcl
source flow/lib/via_fix.tcl
source flow/lib/flavour_swaps.tcl
source flow/lib/delay_cells.tcl
source flow/lib/routed_procs.tcl
set phase $::env(ECO3_PHASE)
set block_hook flow/$::env(BLOCK)/eco3.tcl

if {$phase eq "survey"} {
    set mode $::env(ECO3_MODE)
    load_stage 8_eco
    read_timing constraints/$::env(BLOCK)_$mode.sdc $out/8_eco.spef
    source $block_hook
    exit
}

if {$phase eq "extract"} {
    load_stage 9_eco_routed
    source $platform/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out/9_eco.spef
    exit
}

if {$phase eq "clock"} {
    load_stage 8_eco
    setup_repair
    read_timing constraints/$::env(BLOCK)_$main_mode.sdc $out/8_eco.spef
    report_figures eco3_start
    # the pins of every net and the place of every cell before the round
    write_snapshot $out/9_eco_before.txt
    source $block_hook
    write_db $out/9_eco_clock.odb
    exit
}

# Hold repairs one mode and one corner a session, as sign-off times them:
# with both corners loaded, shift mode's generated clocks took latencies
# that mixed the corners, and the session saw hold misses of up to 161 ps
# at SS where one corner alone, as sign-off, saw 15.1 ps. Each step works
# on the database of the one before it.
set test_steps {{func FF} {shift SS} {shift FF} {capture SS} {capture FF}}
proc test_stage {index} {
    if {$index < 0} {
        return 9_eco_clock
    }
    return 9_eco_test_[join [lindex $::test_steps $index] _]
}

if {$phase eq "test"} {
    set mode $::env(ECO3_MODE)
    set step [lsearch -exact $test_steps [list $mode [lindex $corners 0]]]
    if {[llength $corners] != 1 || $step < 0} {
        utl::error FLW 339 "eco3: a test session takes one of the steps $test_steps (ECO3_MODE, CORNER)"
    }
    load_stage [test_stage [expr {$step - 1}]]
    setup_repair
    read_timing constraints/$::env(BLOCK)_$mode.sdc $out/8_eco.spef
    report_figures eco3_test_${mode}_start
    source $block_hook
    report_figures eco3_test_$mode
    write_db $out/[test_stage $step].odb
    exit
}

if {$phase eq "edit"} {
    file delete $out/9_eco_edited.odb
    load_stage [test_stage [expr {[llength $test_steps] - 1}]]
    setup_repair
    read_timing constraints/$::env(BLOCK)_$main_mode.sdc $out/8_eco.spef
    report_figures eco3_edit_start
    set block [ord::get_db_block]
    lassign [read_snapshot $out/9_eco_before.txt] before locations

    remove_fillers
    source $block_hook

    # Only new and resized cells move in legalization; a cell that only
    # changed flavour keeps its place and its wires.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $locations $name] && [dict get $locations $name] eq [cell_place $inst]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    set fill_masters {}
    foreach vt $vt_order {
        lappend fill_masters {*}[lmap cell $fill_cells {string cat $cell _ASAP7_75t_ [vt_tag $vt]}]
    }
    filler_placement $fill_masters
    global_connect
    check_placement -verbose

    # the wires of every net whose pins changed or whose cells moved or
    # changed
    set rerouted [remove_changed_wires $before $locations]
    utl::info FLW 341 "eco3: $rerouted nets to route again, [placed_cells] placed cells without fill, decaps, taps and macros"
    write_db $out/9_eco_edited.odb
    exit
}

if {$phase eq "route"} {
    file delete $out/9_eco_routed.odb
    load_stage 9_eco_edited
    setup_repair
    set_global_routing_layer_adjustment $routing_layers $layer_adjustment
    global_route -congestion_report_file $reports/congestion_eco3.rpt -allow_congestion
    # The nets without wires first (rip-up mode 3, on the guides), then
    # repair steps in the tiles of the markers only (mode 0) with a rising
    # cost of markers, as in the second round's markers session.
    set markers [stepped_route $reports/eco3_drc.rpt {
        {7 0 3 8 0 8 0.95 3 1}
        {7 -2 8 8 32 8 0.95 0 0}
        {7 -5 8 8 32 8 0.95 0 0}
        {7 -1 8 8 32 8 0.95 0 0}
        {7 -3 8 8 64 8 0.95 0 0}
        {7 -4 8 8 64 8 0.95 0 0}
        {7 -6 8 8 128 8 0.95 0 0}
    }]
    utl::info FLW 342 "eco3: detailed route of the changed nets left $markers markers"
    if {$markers} {
        utl::error FLW 343 "eco3: the detailed route left $markers markers"
    }
    finish_route eco3 9_eco_routed
    exit
}

# swap: flavours on the extracted wires, setup first, then slew, then hold
if {![file exists $out/9_eco.spef]} {
    utl::error FLW 344 "eco3: no $out/9_eco.spef from the extraction of 9_eco_routed"
}
load_stage 9_eco_routed
read_timing constraints/$::env(BLOCK)_$main_mode.sdc $out/9_eco.spef
report_figures eco3_routed
set slow_corner [lindex $corners 0]
set fast_corner [lindex $corners end]
set setup_swaps [setup_swap_rounds eco3 $slow_corner 8]
utl::info FLW 345 "eco3: [llength $setup_swaps] setup swaps"
set slew_swaps [slew_swap_rounds eco3 3]
utl::info FLW 346 "eco3: [llength $slew_swaps] slew swaps, [llength [slew_violators]] pins over their limit after them"
set hold_swaps [hold_swap_rounds eco3 $fast_corner 6]
utl::info FLW 347 "eco3: [llength $hold_swaps] hold swaps"
report_figures eco3
report_paths eco3
utl::info FLW 340 "eco3: [placed_cells] placed cells without fill, decaps, taps and macros"

write_db $out/9_eco.odb
write_def $out/9_eco.def
write_verilog -remove_cells [get_lib_cells [lmap cell $fill_cells {string cat $cell _ASAP7_75t_*}]] $out/9_eco.v
set lefs [concat [list $tech_lef] [cell_lefs $vt_order] [lmap macro $macros {macro_lef $macro}]]
exec klayout -zz -r flow/lib/stream.py -rd tech=$klayout_tech -rd def_file=$out/9_eco.def -rd design=$design \
    -rd lefs=[join [lmap file $lefs {file normalize $file}]] -rd gds=[join [cell_gds $vt_order]] \
    -rd empty=[join [gds_black_boxes]] -rd macro_gds=[join [macro_gds_files]] -rd out=$out/9_eco.gds >@ stdout 2>@ stderr
