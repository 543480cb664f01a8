# Sign-off of the first round's database left setup 0.9 ps short at two
# endpoints, hold 1.9 ps short at two at FF, and 17 scan inputs slewing at up
# to 385 ps (limit 320) at the end of long shift links. The first round
# repaired on placement estimates; this one repairs on the extracted wires,
# with hold margin for flat timing at the top, where hold inside a block reads
# a few ps worse than alone.
#
# Extraction orders the wires of every net in the database in place, and the
# detailed router then finds some 2,500 nets broken in its first iteration
# ("checkConnectivity break"). The wires are therefore extracted in a session
# of their own, and this one only reads the result.
set eco2_repair 1
if {$eco2_repair} {
    source $platform/setRC.tcl
    set_routing_layers -signal $routing_layers -clock $routing_layers
    source flow/$::env(BLOCK)/clock.tcl
    set_dont_use $dont_use

    # extraction, in a session of its own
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
        utl::error FLW 146 "eco2: extraction of 7_eco wrote no $out/7_eco.spef"
    }

    proc read_wires {} {
        global corners out
        foreach corner $corners {
            read_spef -corner $corner $out/7_eco.spef
        }
    }
    read_wires
    set ::clock_tree_built 1
    read_constraints constraints/$::env(BLOCK)_$main_mode.sdc
    read_wires
    report_figures eco2_start

    # pins of every net and places of every cell, to find what the round changes
    set block [ord::get_db_block]
    proc net_pins {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        return [lsort $pins]
    }
    set before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set before [$net getName] [net_pins $net]
        }
    }
    set locations [dict create]
    foreach inst [$block getInsts] {
        dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental

    # slew, then timing, on the extracted wires; hold with the scan enable free
    # A net that the repair splits keeps the parasitics of its old wire, and
    # new nets have none, so slew is repaired to 10% under the limit.
    repair_design -slew_margin 10
    repair_timing -setup -setup_margin 3
    unset_case_analysis [get_ports $scan_enable_port]
    repair_timing -hold -hold_margin 6
    set_case_analysis 0 [get_ports $scan_enable_port]

    # Only new and resized cells move in legalization.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $locations $name] && [lindex [dict get $locations $name] 1] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }

    set fill_masters {}
    foreach vt $vt_order {
        lappend fill_masters {*}[lmap cell $fill_cells {string cat $cell _ASAP7_75t_ [vt_tag $vt]}]
    }
    filler_placement $fill_masters
    global_connect
    check_placement -verbose

    # wires of every net whose pins changed or whose cells moved or changed
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set inst_name [$inst getName]
                if {![dict exists $locations $inst_name]
                        || [dict get $locations $inst_name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    # The router lost the access point of an untouched flop's pin beside two
    # new hold buffers (DRT-1231) in the third iteration. The nets of every
    # cell within 2 um of a new or changed cell are routed again too.
    set reach [expr {2 * [$block getDbUnitsPerMicron]}]
    set changed_boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match FILLER* $name] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {![dict exists $locations $name]
                || [dict get $locations $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend changed_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
    set neighbours 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set near 0
        foreach changed $changed_boxes {
            lassign $changed x1 y1 x2 y2
            if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
                continue
            }
            odb::dbWire_destroy [$net getWire]
            incr rerouted
            incr neighbours
        }
    }
    utl::info FLW 144 "eco2: $rerouted nets to route again, $neighbours of them beside a new or changed cell"
    incr rerouted [remove_signal_wires]
    global_route -end_incremental -congestion_report_file $reports/congestion_eco2.rpt

    detailed_route -output_drc $reports/eco2_drc.rpt -verbose 1
    set markers [llength [regexp -all -inline -line {^violation type} [read [open $reports/eco2_drc.rpt]]]]
    utl::info FLW 145 "eco2: detailed route left $markers markers"
    estimate_parasitics -global_routing
    report_figures eco2
    set eco_changed 1
}
