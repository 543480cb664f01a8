source flow/lib/common.tcl
load_stage 4_cts

source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
source flow/$::env(BLOCK)/clock.tcl
set_dont_use $dont_use

# global route, which stops on any overflow
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
report_wire_length -global_route -summary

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
