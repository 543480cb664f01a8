# more detailed-route iterations on a routed database: the router reads the
# wires that are there and works on the markers that they leave, so that a
# route stopped after a few iterations goes on in a session of its own
# (ROUTE_MORE_ITERATIONS: the iterations of this session, 0 to N-1)
source flow/lib/common.tcl
load_stage 5_route

source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
source flow/$::env(BLOCK)/clock.tcl
set_dont_use $dont_use

set iterations $::env(ROUTE_MORE_ITERATIONS)
if {![string is integer -strict $iterations] || $iterations < 1} {
    utl::error FLW 171 "ROUTE_MORE_ITERATIONS is '$iterations', not a count of one or more"
}
utl::info FLW 172 "detailed route goes on for $iterations iterations from 5_route"
detailed_route -output_drc $reports/route_more_drc.rpt -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter [expr {$iterations - 1}]
set markers [llength [regexp -all -inline -line {^violation type} [read [open $reports/route_more_drc.rpt]]]]
utl::info FLW 173 "detailed route, continued: $markers markers"
check_antennas -report_file $reports/antenna_more.txt
write_db $out/5_2_route.odb
