source flow/lib/common.tcl
load_stage 3_1_global

# timing
read_constraints constraints/$::env(BLOCK)_$main_mode.sdc
# The scan enable is left free while the flow repairs, so that its net gets a
# buffer tree and the shift paths get hold repair; a constant is skipped by both.
free_scan_enable
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
set_dont_use $dont_use

# electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_figures repaired

# timing repair at both corners
# Setup is repaired in functional mode. With the scan enable free, the
# 11,600 SE pins of the top took the repair's effort, and its worst
# functional path ended at -360 ps instead of -7 ps.
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
free_scan_enable
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

# reports, in functional mode
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
report_figures placed
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/place_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/place_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_cell_usage -file $reports/place_cells.txt
write_db $out/3_place.odb

write_picture $out/3_place.png
