source flow/lib/common.tcl
load_stage 4_cts

source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
source flow/$::env(BLOCK)/clock.tcl
set_dont_use $dont_use

# Each input port that drives a macro pin straight gets a buffer beside its
# pin, and the electrical repair then buffers the wire. After the tree, the
# scan inputs of the eastern slices at the top crossed the die from their
# ports on the west edge unbuffered (1,480 ps of slew at the slice pins).
proc buffer_input_ports {cell} {
    set block [ord::get_db_block]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        set macro_loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
            set iterm
        }]
        if {![llength $macro_loads]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] input_buffer_$added]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        set load_net [odb::dbNet_create $block input_buffer_net_$added]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $load_net
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $load_net
        incr added
    }
    utl::info FLW 133 "$added input ports that drive a macro pin buffered"
    return $added
}
set ::clock_tree_built 1
read_constraints constraints/$::env(BLOCK)_$main_mode.sdc
# A repair buffer over a slice can lie beyond legalization's default reach.
set legal_reach {2000 800}
if {[buffer_input_ports BUFx4_ASAP7_75t_R]} {
    global_connect
    detailed_placement -max_displacement $legal_reach
    estimate_parasitics -placement
    repair_design
    detailed_placement -max_displacement $legal_reach
    check_placement -verbose
}

# A pin placed at the die's edge by its centre stands half outside the die,
# and the detailed router found no path to the top's clock pins there
# (DRT-0255). Such pins are moved inside the edge.
set die [[ord::get_db_block] getDieArea]
set moved_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set dx [expr {max(0, [$die xMin] - [$box xMin]) - max(0, [$box xMax] - [$die xMax])}]
            set dy [expr {max(0, [$die yMin] - [$box yMin]) - max(0, [$box yMax] - [$die yMax])}]
            if {$dx == 0 && $dy == 0} continue
            set layer [$box getTechLayer]
            set x1 [expr {[$box xMin] + $dx}]
            set y1 [expr {[$box yMin] + $dy}]
            set x2 [expr {[$box xMax] + $dx}]
            set y2 [expr {[$box yMax] + $dy}]
            set status [$bpin getPlacementStatus]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
            $bpin setPlacementStatus $status
            incr moved_pins
        }
    }
}
utl::info FLW 137 "$moved_pins pin shapes moved inside the die"
if {[file exists flow/$::env(BLOCK)/route.tcl]} {
    source flow/$::env(BLOCK)/route.tcl
    if {[llength [info procs move_clock_pins]]} {
        move_clock_pins
    }
}

# global route, which stops on any overflow once the congestion map is drawn
source flow/lib/congestion_map.tcl
# ROUTE_TRIAL=1 carries a congested block on to a dirty layout, for a first
# pass that measures the rest: global route gives up after two rounds
# against overflow (detailed_route.tcl then stops after its first iteration).
set trial [expr {[info exists ::env(ROUTE_TRIAL)] && $::env(ROUTE_TRIAL)}]
set congestion_options {}
if {$trial} {
    set congestion_options {-congestion_iterations 2}
    utl::warn FLW 134 "trial route: overflow and routing markers do not stop the run"
    # Against overflow the global router takes the tree's double-spacing
    # rules off a few clock nets a round and starts again; with 168 such nets
    # at the top that took three minutes a round. The trial takes them all
    # off first.
    set ndr_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr ndr_nets
        }
    }
    utl::warn FLW 136 "trial route: non-default rules taken off $ndr_nets clock nets"
}
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
file delete $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose {*}$congestion_options
report_wire_length -global_route -summary
regexp {M(\d+)-M(\d+)} $routing_layers -> lowest highest
set map_layers {}
for {set layer $lowest} {$layer <= $highest} {incr layer} {
    lappend map_layers M$layer
}
write_congestion_map $out/congestion.png $reports/congestion_map.txt $map_layers $layer_adjustment
set overflow 0
if {[file exists $reports/congestion.rpt]} {
    set overflow [llength [regexp -all -inline -line {^violation type} [read [open $reports/congestion.rpt]]]]
}
if {$overflow && $trial} {
    utl::warn FLW 135 "global route: $overflow congested gcells, see $reports/congestion.rpt and $out/congestion.png"
} elseif {$overflow} {
    utl::error FLW 132 "global route: $overflow congested gcells, see $reports/congestion.rpt and $out/congestion.png"
}

# timing on the global routes, and setup repair in functional mode
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_constraints constraints/$::env(BLOCK)_$main_mode.sdc
report_figures global_route
# The trial leaves out setup repair on the global routes, whose incremental
# route would fight the same overflow again. ROUTE_GLOBAL_REPAIR=0 leaves it
# out too.
set global_repair [expr {!$trial && (![info exists ::env(ROUTE_GLOBAL_REPAIR)] || $::env(ROUTE_GLOBAL_REPAIR))}]
# The repaired block is routed globally again in whole: the incremental form,
# on the slice rebuilt from an empty build/, stopped with GRT-0228 (an edge's
# usage read 65535) as it ended.
if {$global_repair} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    detailed_placement -max_displacement $legal_reach
    global_route -congestion_report_file $reports/congestion_repaired.rpt
    estimate_parasitics -global_routing
    report_figures global_repaired
}

# Hold repair on the global routes, ROUTE_GLOBAL_HOLD=1: the tree's repair
# works on placement estimates, and on tree 4 of the top hold at FF fell from
# -17 ps after the tree to -190 ps on the global routes, where the long nets
# of the tree came out slower than estimated. The scan enable is free, so that
# shift paths are repaired too.
set global_hold [expr {!$trial && [info exists ::env(ROUTE_GLOBAL_HOLD)] && $::env(ROUTE_GLOBAL_HOLD)}]
# the margin is the tree's unless the block's setup names one
if {![info exists route_hold_margin]} {
    set route_hold_margin $tree_hold_margin
}
if {$global_hold} {
    global_route -start_incremental
    free_scan_enable
    repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 20
    set_case_analysis 0 [get_ports $scan_enable_port]
    detailed_placement -max_displacement $legal_reach
    global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt
    estimate_parasitics -global_routing
    report_figures global_hold
}

# The kit has no antenna rules and no diode cell, so the check is run for the
# record and nothing can be repaired.
check_antennas -report_file $reports/antenna_global.txt

# The global routes are saved, so that the detailed route and any repair on
# them start from here.
write_db $out/5_1_grt.odb
