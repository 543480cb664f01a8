# detailed route, on the saved global routes
source flow/lib/common.tcl
load_stage 5_1_grt

source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
source flow/$::env(BLOCK)/clock.tcl
set_dont_use $dont_use

# ROUTE_TRIAL=1 stops after the first iteration; ROUTE_DETAIL_ITERATIONS=N
# stops after N, with the markers that are left in the report.
set detail_options {}
if {[info exists ::env(ROUTE_TRIAL)] && $::env(ROUTE_TRIAL)} {
    set detail_options {-droute_end_iter 1}
    utl::warn FLW 134 "trial route: routing markers do not stop the run"
} elseif {[info exists ::env(ROUTE_DETAIL_ITERATIONS)] && $::env(ROUTE_DETAIL_ITERATIONS) ne ""} {
    set detail_options [list -droute_end_iter $::env(ROUTE_DETAIL_ITERATIONS)]
    utl::warn FLW 138 "detailed route stops after $::env(ROUTE_DETAIL_ITERATIONS) iterations"
}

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
# a report every iteration shows where the markers stand while it runs
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$detail_options
set markers [llength [regexp -all -inline -line {^violation type} [read [open $reports/route_drc.rpt]]]]
utl::info FLW 130 "detailed route: $markers markers"
check_antennas -report_file $reports/antenna.txt
write_db $out/5_route.odb
