# second round of repairs on a routed level that takes new cells: on the
# first round's database (7_eco) and its extracted wires, the hook adds and
# removes cells, the changed nets are routed again, the wires are extracted
# in a session of their own, and a last session swaps threshold flavours on
# them for setup, slew and hold. The result is stage 8_eco, with its netlist,
# GDS and extracted wires.
#
# The sessions, each on the files that the one before wrote, in this order
# (ECO2_PHASE, from the Makefile):
#   clock   the hook's changes to the clock tree in functional mode, into
#           8_eco_clock.odb
#   test    the hook's repairs in test mode, into 8_eco_test.odb
#   edit    the hook's repairs in functional mode and legalization, with
#           the wires of the nets to route again taken out, into
#           8_eco_edited.odb
#   route   the global and detailed route of every signal net but the
#           clocks, into 8_eco_routed.odb, or into 8_eco_unfinished.odb
#           where the route leaves markers
#   markers the nets of those markers routed again, one iteration at a
#           time, into 8_eco_routed.odb
#   extract the wires of 8_eco_routed, into 8_eco.spef
#   swap    the flavour swaps and the outputs of the stage
# Each runs in a process of its own, one after the other: a session that
# started the next and waited for it held 3.5 GB while the detailed route
# took 41.5 GB, beside another such session. The route has a session of its
# own without timing: with the edit session's timing and wires loaded, the
# detailed route on the top took 38 GB at ten threads and was killed at
# 49 GB in its fourth iteration.
source flow/lib/final_views.tcl
# the clock-gate views as sign-off reads them, so that the test session sees
# the registers behind the FIFO gates in shift mode
source flow/lib/gate_views.tcl
read_liberty_gate_views build/$::env(BLOCK)/lib
source flow/lib/common.tcl
source flow/lib/macro_gds.tcl
source flow/lib/via_fix.tcl
source flow/lib/flavour_swaps.tcl
source flow/lib/delay_cells.tcl
source flow/lib/signal_wires.tcl
set phase $::env(ECO2_PHASE)
set block_hook flow/$::env(BLOCK)/eco2.tcl

proc read_wires {spef} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# The SDC is read between two reads of the wires: a load set before the
# wires are read is timed wrongly until they are read again.
proc read_timing {sdc spef} {
    set ::clock_tree_built 1
    read_wires $spef
    read_constraints $sdc
    read_wires $spef
}

# antennas, the grid's V1 cuts that come too close to a cell's or the
# router's (as in the slice's rounds), and the routed database
proc finish_route {} {
    global out reports vt_order
    tee -variable antennas {check_antennas -report_file $reports/eco2_antenna.txt}
    utl::info FLW 318 "eco2: [lindex [regexp -inline -line {.*net violations.*} $antennas] 0]"
    exec klayout -zz -r flow/lib/cell_cuts.py -rd gds=[join [cell_gds $vt_order]] -rd layer=21/0 \
        -rd out=$out/cell_cuts_V1.txt >@ stdout 2>@ stderr
    fix_grid_cuts $out/cell_cuts_V1.txt V1 30
    # Extraction rewrites the stored wires of every net and drops the
    # router's patches, so it runs in a session of its own on the written
    # database (runs/slice_eco3.rst), and the swaps in another.
    write_db $out/8_eco_routed.odb
    file delete $out/8_eco.spef
}

proc count_markers {report} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    return [llength [regexp -all -inline -line {^violation type} $text]]
}

# The router's own run of iterations turns, once no more than 100 markers
# are left, to passes in tiles drawn from the guides or around stubborn
# markers, for every iteration whose rip-up mode is neither 1 nor 3 (read
# from the router's code: FlexDR::searchRepair); on the rebuilt top the
# guides pass stopped with a length error (vector<bool>::_M_fill_insert)
# in four runs (runs/top_eco2_rebuilt.rst). stepped_route runs the router
# one search-and-repair iteration at a time (detailed_route
# -single_step_dr), each with the settings of its step (size, offset, maze
# iterations, costs of route shapes, markers and fixed shapes, decay,
# rip-up mode and whether it follows the guides), until no marker is left
# or the steps run out. Returns the markers left.
proc stepped_route {report steps} {
    detailed_route -single_step_dr -output_drc $report -verbose 1
    set count 0
    set markers -1
    foreach step $steps {
        set start [clock seconds]
        drt::detailed_route_step_drt {*}$step
        set markers [drt::detailed_route_num_drvs]
        incr count
        utl::info FLW 322 "eco2: route step $count ($step), $markers markers, [expr {[clock seconds] - $start}] s"
        if {!$markers} {
            break
        }
    }
    drt::step_end
    return $markers
}

proc setup_repair {} {
    global platform routing_layers dont_use
    source $platform/setRC.tcl
    set_routing_layers -signal $routing_layers -clock $routing_layers
    source flow/$::env(BLOCK)/clock.tcl
    set_dont_use $dont_use
}

if {$phase eq "extract"} {
    load_stage 8_eco_routed
    source $platform/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out/8_eco.spef
    exit
}

if {$phase eq "clock"} {
    load_stage 7_eco
    setup_repair
    read_timing constraints/$::env(BLOCK)_$main_mode.sdc $out/7_eco.spef
    report_figures eco2_clock_start

    # pins of every net and places of every cell of the routed database, to
    # find what the round changes
    set block [ord::get_db_block]
    set stream [open $out/8_eco_before.txt w]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            set pins {}
            foreach iterm [$net getITerms] {
                lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
            foreach bterm [$net getBTerms] {
                lappend pins [$bterm getName]
            }
            puts $stream [list net [$net getName] {*}[lsort $pins]]
        }
    }
    foreach inst [$block getInsts] {
        puts $stream [list inst [$inst getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    close $stream

    source $block_hook
    write_db $out/8_eco_clock.odb
    exit
}

if {$phase eq "test"} {
    load_stage 8_eco_clock
    setup_repair
    read_timing constraints/$::env(BLOCK)_shift.sdc $out/7_eco.spef
    report_figures eco2_test_start
    source $block_hook
    write_db $out/8_eco_test.odb
    exit
}

if {$phase eq "edit"} {
    file delete $out/8_eco_edited.odb
    load_stage 8_eco_test
    setup_repair
    read_timing constraints/$::env(BLOCK)_$main_mode.sdc $out/7_eco.spef
    report_figures eco2_start
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    proc net_pins {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        return [lsort $pins]
    }
    set stream [open $out/8_eco_before.txt]
    set before [dict create]
    set locations [dict create]
    while {[gets $stream line] >= 0} {
        set rest [lassign $line kind name]
        if {$kind eq "net"} {
            dict set before $name $rest
        } else {
            dict set locations $name $rest
        }
    }
    close $stream

    remove_fillers
    set neighbour_reach 2.0
    source $block_hook

    # Only new and resized cells move in legalization.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $locations $name] && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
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

    # wires of every net whose pins changed or whose cells moved or changed,
    # and of every cell within neighbour_reach um of such a cell but its
    # clock, whose pin access the router may lose beside the new cells
    # (DRT-1231); the hook may set the reach
    set rerouted 0
    set changed_boxes {}
    set reach [expr {round($neighbour_reach * $dbu)}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match FILLER* $name] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {![dict exists $locations $name] || [dict get $locations $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend changed_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                set inst_name [[$iterm getInst] getName]
                set inst [$iterm getInst]
                if {![dict exists $locations $inst_name]
                        || [dict get $locations $inst_name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    set neighbours 0
    foreach inst [expr {$reach ? [$block getInsts] : {}}] {
        if {[[$inst getMaster] isBlock] || [string match FILLER* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set near 0
        foreach area $changed_boxes {
            lassign $area x1 y1 x2 y2
            if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
                continue
            }
            odb::dbWire_destroy [$net getWire]
            incr rerouted
            incr neighbours
        }
    }
    utl::info FLW 311 "eco2: [llength $changed_boxes] new or changed cells, $rerouted nets to route again, $neighbours of them beside such a cell"
    write_db $out/8_eco_edited.odb
    exit
}

if {$phase eq "route"} {
    file delete $out/8_eco_unfinished.odb $out/8_eco_routed.odb
    load_stage 8_eco_edited
    setup_repair
    # Every signal net but the clocks loses its wires and is routed anew
    # on a whole global route, as in the slice's rounds: with the wires of
    # untouched nets kept, the router's guides pass stopped on the rebuilt
    # top with a length error after three iterations (6,708, 171 and 81
    # markers) in four runs, whatever the cap (runs/top_eco2_rebuilt.rst),
    # where the top's own route from empty nets had gone through that pass.
    # The incremental global route takes up only nets that it routed
    # before, and left split nets without guides on the slice
    # (runs/slice_eco3.rst). The cap is that of the route stage; the
    # markers of every iteration are written (eco2_drc.rpt-N.rpt).
    set eco2_route_iterations 5
    remove_signal_wires
    set_global_routing_layer_adjustment $routing_layers $layer_adjustment
    global_route -congestion_report_file $reports/congestion_eco2.rpt -allow_congestion
    detailed_route -output_drc $reports/eco2_drc.rpt -verbose 1 -droute_end_iter $eco2_route_iterations \
        -drc_report_iter_step 1
    set markers [count_markers $reports/eco2_drc.rpt]
    utl::info FLW 312 "eco2: detailed route left $markers markers"
    if {$markers} {
        write_db $out/8_eco_unfinished.odb
        exit
    }
    finish_route
    exit
}

# The nets of the markers that the route left lose their wires and are
# routed again. On tree 10 five iterations left one M2 spacing marker
# between a net and a slice's edge.
if {$phase eq "markers"} {
    if {![file exists $out/8_eco_unfinished.odb]} {
        utl::info FLW 319 "eco2: the route left no markers"
        exit
    }
    load_stage 8_eco_unfinished
    setup_repair
    # ECO2_MARKERS_KEEP=1 finishes the route as it stands, its markers left
    # for sign-off's routing and drc groups to judge
    if {[info exists ::env(ECO2_MARKERS_KEEP)] && $::env(ECO2_MARKERS_KEEP)} {
        utl::warn FLW 323 "eco2: ECO2_MARKERS_KEEP=1, the route's [count_markers $reports/eco2_drc.rpt] markers are kept"
        finish_route
        exit
    }
    # The signal nets of the markers lose their wires; clock and supply
    # nets keep theirs, and the repair steps may move a clock net's wire
    # where it meets a marker.
    set stream [open $reports/eco2_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
    close $stream
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        lappend nets [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 320 "eco2: [llength $nets] signal nets of the markers to route again ([join $nets {, }])"
    set_global_routing_layer_adjustment $routing_layers $layer_adjustment
    global_route -congestion_report_file $reports/congestion_eco2_markers.rpt -allow_congestion
    # The nets without wires first (rip-up mode 3, on the guides), then
    # repair steps in the tiles of the markers only (mode 0) with a rising
    # cost of markers. On the third rebuild's top these took the route
    # session's 4 markers to 16, 2, 2 and 0 (29 minutes at eight threads,
    # 22 of them in the first step); steps that rip up every net of each
    # tile (mode 1) over the whole top had taken 40 markers to 595, 111 and
    # 139 (runs/rebuild_3.rst).
    set markers [stepped_route $reports/eco2_markers_drc.rpt {
        {7 0 3 8 0 8 0.95 3 1}
        {7 -2 8 8 32 8 0.95 0 0}
        {7 -5 8 8 32 8 0.95 0 0}
        {7 -1 8 8 32 8 0.95 0 0}
        {7 -3 8 8 64 8 0.95 0 0}
        {7 -4 8 8 64 8 0.95 0 0}
        {7 -6 8 8 128 8 0.95 0 0}
    }]
    utl::info FLW 312 "eco2: detailed route of the markers' nets left $markers markers"
    if {$markers} {
        utl::error FLW 313 "eco2: the detailed route left $markers markers"
    }
    finish_route
    exit
}

# swap: flavours on the extracted wires, setup first, then slew, then hold
if {![file exists $out/8_eco.spef]} {
    utl::error FLW 314 "eco2: no $out/8_eco.spef from the extraction of 8_eco_routed"
}
load_stage 8_eco_routed
read_timing constraints/$::env(BLOCK)_$main_mode.sdc $out/8_eco.spef
report_figures eco2_routed
set slow_corner [lindex $corners 0]
set fast_corner [lindex $corners end]
set setup_swaps [setup_swap_rounds eco2 $slow_corner 8]
utl::info FLW 315 "eco2: [llength $setup_swaps] setup swaps"
set slew_swaps [slew_swap_rounds eco2 3]
utl::info FLW 316 "eco2: [llength $slew_swaps] slew swaps, [llength [slew_violators]] pins over their limit after them"
set hold_swaps [hold_swap_rounds eco2 $fast_corner 6]
utl::info FLW 317 "eco2: [llength $hold_swaps] hold swaps"
report_figures eco2
report_paths eco2

write_db $out/8_eco.odb
write_def $out/8_eco.def
write_verilog -remove_cells [get_lib_cells [lmap cell $fill_cells {string cat $cell _ASAP7_75t_*}]] $out/8_eco.v
set lefs [concat [list $tech_lef] [cell_lefs $vt_order] [lmap macro $macros {macro_lef $macro}]]
exec klayout -zz -r flow/lib/stream.py -rd tech=$klayout_tech -rd def_file=$out/8_eco.def -rd design=$design \
    -rd lefs=[join [lmap file $lefs {file normalize $file}]] -rd gds=[join [cell_gds $vt_order]] \
    -rd empty=[join [gds_black_boxes]] -rd macro_gds=[join [macro_gds_files]] -rd out=$out/8_eco.gds >@ stdout 2>@ stderr
