# Threshold flavour swaps on a routed level: a cell takes the same cell in
# another flavour, whose layout differs in its implant alone, so no wire
# moves. The rounds of the top's first ECO (flow/counter_engine/eco.tcl) in
# procedures, for the later rounds. Margins are in ps.
set swap_hold_margin 3.0
set swap_setup_margin 3.0

proc flavour_of {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem tag]} {
        return {}
    }
    return [list $stem $tag]
}

# the timer's own worst slack at a pin over the corners loaded, in ps
proc slack_through {pin min_max} {
    set slack [get_property [get_pins $pin] slack_$min_max]
    if {![string is double -strict $slack]} {
        return 1e9
    }
    return $slack
}

# the cells of a path that a round may swap, from the endpoint back, the
# launching register last; a macro ends the list
proc path_cells {end} {
    set cells {}
    foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            break
        }
        lappend cells [list [$inst getName] [get_full_name $pin]]
        if {[[$inst getMaster] isSequential]} {
            break
        }
    }
    return $cells
}

# Makes each cell of a dict (name to output pin) one flavour faster, all at
# once, then takes back each swap through whose output hold is under its
# margin at any corner, with the scan enable free. A swap taken back only
# slows paths down, so no kept swap is judged on timing better than the end
# result.
proc swap_faster {cells} {
    set block [ord::get_db_block]
    set done {}
    dict for {name output} $cells {
        set inst [$block findInst $name]
        set old [$inst getMaster]
        lassign [flavour_of [$old getName]] stem tag
        if {$stem eq "" || $tag eq "SL"} {
            continue
        }
        set new [[ord::get_db] findMaster $stem[dict get {R L L SL} $tag]]
        if {$new eq "NULL"} {
            continue
        }
        $inst swapMaster $new
        dict set done $name [list $output $old]
    }
    set back {}
    dict for {name entry} $done {
        lassign $entry output old
        if {[slack_through $output min] < $::swap_hold_margin} {
            lappend back $name
        }
    }
    foreach name $back {
        [$block findInst $name] swapMaster [lindex [dict get $done $name] 1]
        dict unset done $name
    }
    return [dict keys $done]
}

# Setup at the slow corner in functional mode, the scan enable held low as
# sign-off holds it: every cell of each path under the margin one flavour
# faster, in rounds.
proc setup_swap_rounds {stage corner rounds} {
    global scan_enable_port swap_setup_margin
    set swaps {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set_case_analysis 0 [get_ports $scan_enable_port]
        set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max [expr {$swap_setup_margin * 1e-12}] -corner $corner]
        set worst 0.0
        set cells {}
        foreach end $ends {
            set worst [expr {min($worst, [$end slack] * 1e12)}]
            foreach cell [path_cells $end] {
                dict set cells {*}$cell
            }
        }
        free_scan_enable
        if {![llength $ends]} {
            break
        }
        set swapped [swap_faster $cells]
        lappend swaps {*}$swapped
        utl::info FLW 301 [format "%s: setup round %d, %d endpoints under %.1f ps at %s (worst %.1f ps), %d of %d cells made faster" \
            $stage $round [llength $ends] $swap_setup_margin $corner $worst [llength $swapped] [dict size $cells]]
        if {![llength $swapped]} {
            break
        }
    }
    set_case_analysis 0 [get_ports $scan_enable_port]
    return $swaps
}

proc slew_violators {} {
    tee -quiet -variable ::slew_log {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $::slew_log \n] {
        if {[regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# Slew: the driver of every non-clock net that carries a pin over its limit
# one flavour faster, in rounds; a faster clock driver would move its
# branch's insertion.
proc slew_swap_rounds {stage rounds} {
    global scan_enable_port
    set block [ord::get_db_block]
    set swaps {}
    free_scan_enable
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins [slew_violators]
        if {![llength $pins]} {
            break
        }
        set drivers {}
        foreach pin $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    dict set drivers [[$driver getInst] getName] [$driver getName]
                }
            }
        }
        set candidates {}
        dict for {name output} $drivers {
            if {[[[$block findInst $name] getMaster] isBlock] || [llength [get_property [get_pins $output] clocks]]} {
                continue
            }
            dict set candidates $name $output
        }
        set kept [swap_faster $candidates]
        lappend swaps {*}$kept
        utl::info FLW 302 "$stage: slew round $round, [llength $pins] pins over their limit, [dict size $drivers] drivers, [llength $kept] made faster"
        if {![llength $kept]} {
            break
        }
    }
    set_case_analysis 0 [get_ports $scan_enable_port]
    return $swaps
}

# Hold at the fast corner, the scan enable free: from each endpoint under
# the margin back, the first cell that can take a slower flavour while setup
# through it at the slow corner keeps its margin.
proc hold_swap_rounds {stage corner rounds} {
    global scan_enable_port swap_setup_margin swap_hold_margin
    set block [ord::get_db_block]
    set swaps {}
    free_scan_enable
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max [expr {$swap_hold_margin * 1e-12}] -corner $corner]
        if {![llength $ends]} {
            break
        }
        # the cells of every path are read before the first swap, which
        # makes the timer's paths stale
        set candidates [lmap end $ends {path_cells $end}]
        set swapped 0
        foreach cells $candidates {
            foreach cell $cells {
                lassign $cell name output
                set inst [$block findInst $name]
                lassign [flavour_of [[$inst getMaster] getName]] stem tag
                if {$stem eq "" || $tag eq "R"} {
                    continue
                }
                set new [[ord::get_db] findMaster $stem[dict get {SL L L R} $tag]]
                if {$new eq "NULL"} {
                    continue
                }
                set old [$inst getMaster]
                $inst swapMaster $new
                if {[slack_through $output max] < $swap_setup_margin} {
                    $inst swapMaster $old
                    continue
                }
                lappend swaps $name
                incr swapped
                break
            }
        }
        utl::info FLW 303 "$stage: hold round $round, [llength $ends] endpoints under $swap_hold_margin ps at $corner, $swapped cells made slower"
        if {!$swapped} {
            break
        }
    }
    set_case_analysis 0 [get_ports $scan_enable_port]
    return $swaps
}
