# last repairs on the finished block; the hook sets eco_changed once it has
# edited the database, which is then written as stage 7_eco
source flow/lib/common.tcl
source flow/lib/macro_gds.tcl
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
        -rd empty=[join [gds_black_boxes]] -rd macro_gds=[join [macro_gds_files]] -rd out=$out/7_eco.gds >@ stdout 2>@ stderr
    # extracted wires, in a session of their own on the written database,
    # when the hook asks for them
    # A hook that changed no wire names the extraction that stands.
    if {[info exists eco_spef_from] && !([info exists eco_extract] && $eco_extract)} {
        file copy -force $eco_spef_from $out/7_eco.spef
    }
    if {[info exists eco_extract] && $eco_extract} {
        file delete $out/7_eco.spef
        set extraction [join {
            {source flow/lib/common.tcl}
            {load_stage 7_eco}
            {source $platform/setRC.tcl}
            {define_process_corner -ext_model_index 0 X}
            {extract_parasitics -ext_model_file $rcx_rules}
            {write_spef $out/7_eco.spef}
        } \n]
        exec openroad -no_init -exit << $extraction >@ stdout 2>@ stderr
        if {![file exists $out/7_eco.spef]} {
            utl::error FLW 243 "eco: extraction of 7_eco wrote no $out/7_eco.spef"
        }
    }
}
