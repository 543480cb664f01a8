# Sign-off of the finished slice found 18 scan outputs without a port buffer
# (the chain stitch takes out the one that synthesis put there), 45 scan
# inputs slewing at up to 400 ps at the end of long shift links, three setup
# endpoints within 2 ps and one hold endpoint within 1.5 ps. One round mends
# them on the routed database.
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
source flow/$::env(BLOCK)/clock.tcl
set_dont_use $dont_use
foreach corner $corners {
    read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_constraints constraints/$::env(BLOCK)_$main_mode.sdc
foreach corner $corners {
    read_spef -corner $corner $out/6_final.spef
}
report_figures eco_start

# pins of every net, to find the nets that the round changes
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

# a buffer at each scan output, beside its pin
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {![string match ${scan_out_port}\\\[* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    if {$driver ne "" && [string match BUF* [$driver getName]]} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$port_buffers]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block scan_out_port_$port_buffers]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    incr port_buffers
}
utl::info FLW 141 "eco: $port_buffers scan output buffers"

# slew, then timing, with the scan enable free for hold as after the tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 2
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin 3
set_case_analysis 0 [get_ports $scan_enable_port]

# Only new and resized cells move in legalization.
foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# fill ahead of the route, as in the route stage
set fill_masters {}
foreach vt $vt_order {
    lappend fill_masters {*}[lmap cell $fill_cells {string cat $cell _ASAP7_75t_ [vt_tag $vt]}]
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# wires of every net whose pins changed or whose cells moved or changed
proc changed_cell {inst} {
    set name [$inst getName]
    return [expr {![dict exists $::locations $name]
        || [dict get $::locations $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]}]
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[changed_cell [$iterm getInst]]} {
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

# The router lost the access point of an untouched flop's scan enable pin
# (DRT-1231) in its first iteration on a rebuilt slice, as in the second
# round. The nets of every cell within 2 um of a new or changed cell are
# routed again too.
set reach [expr {2 * $dbu}]
set changed_boxes {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [$inst getName]] || [[$inst getMaster] isBlock] || ![changed_cell $inst]} {
        continue
    }
    set box [$inst getBBox]
    lappend changed_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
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
utl::info FLW 142 "eco: $rerouted nets to route again, $neighbours of them beside a new or changed cell"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# With no net changed the finished wires stand and the router is not run.
# On a rebuilt slice whose round changed nothing it stopped on the scan
# enable pin of an untouched flop (DRT-1231).
if {$rerouted > 0} {
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    set markers [llength [regexp -all -inline -line {^violation type} [read [open $reports/eco_drc.rpt]]]]
    utl::info FLW 143 "eco: detailed route left $markers markers"
} else {
    utl::info FLW 143 "eco: no net changed, so the finished wires stand"
    set eco_spef_from $out/6_final.spef
}

# Sign-off extracts the routed database itself. The figures here rest on
# the global routes and only show that the round went the right way.
estimate_parasitics -global_routing
report_figures eco
set eco_changed 1
