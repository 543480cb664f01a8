# last repairs on the finished block; the hook sets eco_changed once it has
# edited the database, which is then written as stage 7_eco
source flow/lib/common.tcl
load_stage 6_final

set eco_changed 0
source flow/$::env(BLOCK)/eco.tcl
if {$eco_changed} {
    write_db $out/7_eco.odb
    write_def $out/7_eco.def
    write_verilog -remove_cells [get_lib_cells [lmap cell $fill_cells {string cat $cell _ASAP7_75t_*}]] $out/7_eco.v
    set lefs [concat [list $tech_lef] [cell_lefs $vt_order] [lmap macro $macros {macro_lef $macro}]]
    exec klayout -zz -r flow/lib/stream.py -rd tech=$klayout_tech -rd def_file=$out/7_eco.def -rd design=$design \
        -rd lefs=[join [lmap file $lefs {file normalize $file}]] -rd gds=[join [cell_gds $vt_order]] \
        -rd empty=[join $macros] -rd out=$out/7_eco.gds >@ stdout 2>@ stderr
}
