source flow/lib/common.tcl
source flow/lib/macro_gds.tcl
source flow/lib/port_registers.tcl
# the routed database: 5_route, or 5_2_route where the detailed route went on
# in a stage of its own (ROUTE_STAGE, from make)
set route_stage 5_route
if {[info exists ::env(ROUTE_STAGE)] && $::env(ROUTE_STAGE) ne ""} {
    set route_stage $::env(ROUTE_STAGE)
}
load_stage $route_stage

# final checks
check_placement -verbose
check_macros
global_connect
check_supplies
check_antennas -report_file $reports/antenna_final.txt

# grid V1 cuts that come too close to a cell's or the router's (V1.S.3)
source flow/lib/via_fix.tcl
exec klayout -zz -r flow/lib/cell_cuts.py -rd gds=[join [cell_gds $vt_order]] -rd layer=21/0 -rd out=$out/cell_cuts_V1.txt \
    >@ stdout 2>@ stderr
fix_grid_cuts $out/cell_cuts_V1.txt V1 30

# The database and DEF are written ahead of the extraction, which would drop
# the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [get_lib_cells [lmap cell $fill_cells {string cat $cell _ASAP7_75t_*}]] $out/6_final.v

# timing on extracted wires, read once for each corner
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/6_final.spef
proc read_wires {} {
    global corners out
    foreach corner $corners {
        read_spef -corner $corner $out/6_final.spef
    }
}
read_wires

# The constraints measure the mean clock arrival on the wires. Their port loads
# count only once the wires are read again.
set ::clock_tree_built 1
read_constraints constraints/$::env(BLOCK)_$main_mode.sdc
read_wires
report_figures final
report_clock_tree final
report_paths final
report_cell_usage -file $reports/final_cells.txt

# GDS from the kit's cell layouts and the hardened blocks' own GDS, the
# SRAMs and the PLL left as black boxes
set lefs [concat [list $tech_lef] [cell_lefs $vt_order] [lmap macro $macros {macro_lef $macro}]]
exec klayout -zz -r flow/lib/stream.py -rd tech=$klayout_tech -rd def_file=$out/6_final.def -rd design=$design \
    -rd lefs=[join [lmap file $lefs {file normalize $file}]] -rd gds=[join [cell_gds $vt_order]] \
    -rd empty=[join [gds_black_boxes]] -rd macro_gds=[join [macro_gds_files]] -rd out=$out/6_final.gds >@ stdout 2>@ stderr
