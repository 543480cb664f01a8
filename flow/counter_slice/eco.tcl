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
    dict set locations [$inst getName] [$inst getLocation]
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

# wires of every net whose pins changed or moved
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
            if {![dict exists $locations [$inst getName]] || [dict get $locations [$inst getName]] ne [$inst getLocation]} {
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
utl::info FLW 142 "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set markers [llength [regexp -all -inline -line {^violation type} [read [open $reports/eco_drc.rpt]]]]
utl::info FLW 143 "eco: detailed route left $markers markers"

# Sign-off extracts the routed database itself. The figures here rest on
# the global routes and only show that the round went the right way.
estimate_parasitics -global_routing
report_figures eco
set eco_changed 1
