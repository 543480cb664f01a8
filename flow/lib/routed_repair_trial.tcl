# A trial of slew repair with new buffers on a routed, finished level: the
# ECO round's database (7_eco) and wires, repair_design on the extracted
# wires in functional mode, the new and resized cells legalized with every
# other cell held, the wires of the nets whose pins changed taken off, a
# whole global route and a detailed route that keeps the other wires, then
# extraction and the figures again, with the top's functional SDC. It
# writes 7_trial.odb and 7_trial.spef beside the level's stages and is not
# a stage of the flow:
#   BLOCK=counter_engine THREADS=8 openroad -no_init -exit flow/lib/routed_repair_trial.tcl
source flow/lib/common.tcl
load_stage 7_eco
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
source flow/$::env(BLOCK)/clock.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/counter_engine_func.sdc
foreach corner $corners { read_spef -corner $corner $out/7_eco.spef }
report_figures trial_start
tee -variable v {report_check_types -max_slew -violators}
puts "slew violators before: [regexp -all -line {VIOLATED} $v]"
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]] }
set t0 [clock seconds]
remove_fillers
repair_design -slew_margin 5
set added {}
foreach inst [$block getInsts] { if {![dict exists $before [$inst getName]]} { lappend added $inst } }
puts "repair_design: [llength $added] new cells, [expr {[clock seconds]-$t0}] s"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
set fill_masters {}
foreach vt $vt_order { lappend fill_masters {*}[lmap cell $fill_cells {string cat $cell _ASAP7_75t_ [vt_tag $vt]}] }
filler_placement $fill_masters
global_connect
check_placement -verbose
# nets whose pins changed: those of new cells and of resized cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set new [expr {![dict exists $before $name]}]
    if {!$new} {
        lassign [dict get $before $name] master loc
        if {$master eq [$inst getMaster]} { continue }
    }
    if {[string match FILLER* $name]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        dict set changed [$net getName] $net
    }
}
set destroyed 0
dict for {name net} $changed { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr destroyed } }
puts "nets to route again: [dict size $changed] ($destroyed with wires)"
set t1 [clock seconds]
global_route -congestion_report_file $reports/congestion_trial.rpt -allow_congestion
puts "global route [expr {[clock seconds]-$t1}] s"
set t2 [clock seconds]
detailed_route -output_drc $reports/trial_drc.rpt -verbose 1 -droute_end_iter 4
set markers [llength [regexp -all -inline -line {^violation type} [read [open $reports/trial_drc.rpt]]]]
puts "detailed route: $markers markers, [expr {[clock seconds]-$t2}] s"
write_db $out/7_trial.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/7_trial.spef
foreach corner $corners { read_spef -corner $corner $out/7_trial.spef }
report_figures trial_end
tee -variable v {report_check_types -max_slew -violators}
puts "slew violators after: [regexp -all -line {VIOLATED} $v]"
