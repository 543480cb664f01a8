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
if {[buffer_input_ports BUFx4_ASAP7_75t_R]} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
    repair_design
    detailed_placement
    check_placement -verbose
}

# global route, which stops on any overflow once the congestion map is drawn
source flow/lib/congestion_map.tcl
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
file delete $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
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
if {$overflow} {
    utl::error FLW 132 "global route: $overflow congested gcells, see $reports/congestion.rpt and $out/congestion.png"
}

# timing on the global routes, and setup repair in functional mode
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_constraints constraints/$::env(BLOCK)_$main_mode.sdc
report_figures global_route
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_figures global_repaired

# The kit has no antenna rules and no diode cell, so the check is run for the
# record and nothing can be repaired.
check_antennas -report_file $reports/antenna_global.txt

# Fill goes in ahead of the detailed route, which then keeps its wires clear of
# the decaps' metal. Every flavour is offered, since a row takes only fill of
# its own implant.
set fill_masters {}
foreach vt $vt_order {
    lappend fill_masters {*}[lmap cell $fill_cells {string cat $cell _ASAP7_75t_ [vt_tag $vt]}]
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set markers [llength [regexp -all -inline -line {^violation type} [read [open $reports/route_drc.rpt]]]]
utl::info FLW 130 "detailed route: $markers markers"
check_antennas -report_file $reports/antenna.txt
write_db $out/5_route.odb
