# second round of repairs, on the first round's database and its extracted
# wires; the hook edits the database, and the grid cuts that come too close to
# a cell's or the router's cuts are then taken out (flow/lib/via_fix.tcl).
# The result is stage 8_eco, with its netlist, GDS and extracted wires.
source flow/lib/common.tcl
source flow/lib/via_fix.tcl
source flow/lib/signal_wires.tcl
load_stage 7_eco

set eco_changed 0
if {[file exists flow/$::env(BLOCK)/eco2.tcl]} {
    source flow/$::env(BLOCK)/eco2.tcl
}

exec klayout -zz -r flow/lib/cell_cuts.py -rd gds=[join [cell_gds $vt_order]] -rd layer=21/0 -rd out=$out/cell_cuts_V1.txt \
    >@ stdout 2>@ stderr
fix_grid_cuts $out/cell_cuts_V1.txt V1 30

write_db $out/8_eco.odb
write_def $out/8_eco.def
write_verilog -remove_cells [get_lib_cells [lmap cell $fill_cells {string cat $cell _ASAP7_75t_*}]] $out/8_eco.v
set lefs [concat [list $tech_lef] [cell_lefs $vt_order] [lmap macro $macros {macro_lef $macro}]]
exec klayout -zz -r flow/lib/stream.py -rd tech=$klayout_tech -rd def_file=$out/8_eco.def -rd design=$design \
    -rd lefs=[join [lmap file $lefs {file normalize $file}]] -rd gds=[join [cell_gds $vt_order]] \
    -rd empty=[join $macros] -rd out=$out/8_eco.gds >@ stdout 2>@ stderr

# extracted wires, for flat timing at the level above
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/8_eco.spef
