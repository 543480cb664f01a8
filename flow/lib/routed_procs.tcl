# procedures of the top's third round on its routed database
# (flow/lib/routed_repair.tcl); the second round (flow/lib/routed_eco.tcl)
# has its own copies of read_timing, count_markers, stepped_route and
# setup_repair, written before this file.

proc read_wires {spef} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# The SDC is read between two reads of the wires: a load set before the
# wires are read is timed wrongly until they are read again.
proc read_timing {sdc spef} {
    set ::clock_tree_built 1
    read_wires $spef
    read_constraints $sdc
    read_wires $spef
}

proc setup_repair {} {
    global platform routing_layers dont_use
    source $platform/setRC.tcl
    set_routing_layers -signal $routing_layers -clock $routing_layers
    source flow/$::env(BLOCK)/clock.tcl
    set_dont_use $dont_use
}

proc count_markers {report} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    return [llength [regexp -all -inline -line {^violation type} $text]]
}

# the router one search-and-repair iteration at a time (detailed_route
# -single_step_dr), each with the settings of its step, until no marker is
# left or the steps run out; returns the markers left (see the second
# round's markers session in flow/lib/routed_eco.tcl)
proc stepped_route {report steps} {
    detailed_route -single_step_dr -output_drc $report -verbose 1
    set count 0
    set markers -1
    foreach step $steps {
        set start [clock seconds]
        drt::detailed_route_step_drt {*}$step
        set markers [drt::detailed_route_num_drvs]
        incr count
        utl::info FLW 348 "route step $count ($step), $markers markers, [expr {[clock seconds] - $start}] s"
        if {!$markers} {
            break
        }
    }
    drt::step_end
    return $markers
}

# antennas, the grid's V1 cuts that come too close to a cell's or the
# router's, and the routed database NAME
proc finish_route {stage name} {
    global out reports vt_order
    tee -variable antennas {check_antennas -report_file $reports/${stage}_antenna.txt}
    utl::info FLW 349 "$stage: [lindex [regexp -inline -line {.*net violations.*} $antennas] 0]"
    exec klayout -zz -r flow/lib/cell_cuts.py -rd gds=[join [cell_gds $vt_order]] -rd layer=21/0 \
        -rd out=$out/${stage}_cell_cuts_V1.txt >@ stdout 2>@ stderr
    fix_grid_cuts $out/${stage}_cell_cuts_V1.txt V1 30
    write_db $out/$name.odb
}

proc sorted_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# the pins of every signal net, by name
proc net_pin_lists {} {
    set lists [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set lists [$net getName] [sorted_net_pins $net]
        }
    }
    return $lists
}

# a cell's place and master, the master without its threshold flavour: a
# flavour swap keeps the footprint and the pins
proc cell_place {inst} {
    list [$inst getLocation] [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
}

# the place and master of every cell, by name
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [cell_place $inst]
    }
    return $places
}

# the pins of every signal net and the place of every cell, into FILE
proc write_snapshot {file} {
    set stream [open $file w]
    puts $stream [list [net_pin_lists] [cell_places]]
    close $stream
}

# the net pins and cell places of write_snapshot
proc read_snapshot {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return [string trim $text]
}

# the wires of every signal net whose pins changed or one of whose cells
# moved or changed master are taken off; returns how many
proc remove_changed_wires {before locations} {
    set removed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [sorted_net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set inst_name [$inst getName]
                if {![dict exists $locations $inst_name] || [dict get $locations $inst_name] ne [cell_place $inst]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    return $removed
}

# placed standard cells without fill, decaps, taps and macros, as
# sign-off counts a level's placed cells
proc placed_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            incr count
        }
    }
    return $count
}
