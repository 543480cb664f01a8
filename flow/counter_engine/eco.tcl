# Port nets. The tree stage gave each output port that a register or a slice
# drives a buffer of its own (flow/lib/cts.tcl), and the forwarded clock ports
# a driver of their own (flow/counter_engine/clock.tcl), each on a new net,
# while the old net kept the port's name. The netlist then named two nets
# alike, and sign-off read 146 loops and 146 nets with fighting drivers on
# the finished top; flat timing found 590 nets of the SPEF unannotated. The
# old net takes the name core_PORT, and the port's net the port's name. Names
# change and nothing else, so the wires and the GDS stay as they are; the
# wires are extracted again under the new names.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [$port_net getName] eq $port} {
        continue
    }
    set old [$block findNet $port]
    if {$old ne "NULL"} {
        $old rename core_$port
    }
    $port_net rename $port
    incr renamed
}
utl::info FLW 242 "eco: $renamed port nets renamed to their ports"
if {$renamed} {
    set eco_changed 1
    set eco_extract 1
}

# Hold at FF on the extracted wires. On tree 5 hold missed by up to 59.1 ps at
# 314 endpoints after the route, mostly shift links between FIFO entries,
# whose gated branches came out further apart on the routed tree than on its
# estimate (Top clock tree 5 and route). A new buffer would need the detailed
# route again, which takes about as long as the first, so the round only
# swaps cells for the same cell in a slower threshold flavour, whose layout
# differs in its implant alone: from the endpoint back, the launching register
# last, one cell an endpoint a round, while setup through the cell at SS keeps
# its margin. Misses that swaps cannot mend stay in the figures.
foreach corner $corners {
    read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_constraints constraints/$::env(BLOCK)_$main_mode.sdc
foreach corner $corners {
    read_spef -corner $corner $out/6_final.spef
}
report_figures eco_start

set eco_hold_margin 3.0
set eco_setup_margin 3.0
set eco_hold_rounds 6
set slow_corner [lindex $corners 0]
set fast_corner [lindex $corners end]

proc flavour_of {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem tag]} {
        return {}
    }
    return [list $stem $tag]
}

# Worst slack through a pin, in ps, over the corners loaded: the timer's own
# slack at the pin. A query for the paths through the pin (find_timing_paths
# -through) searches its cone again each time, and took seconds a pin in the
# merge's cones.
proc slack_through {pin min_max} {
    set slack [get_property [get_pins $pin] slack_$min_max]
    if {![string is double -strict $slack]} {
        return 1e9
    }
    return $slack
}

proc setup_through {pin} {
    return [slack_through $pin max]
}

proc hold_through {pin} {
    return [slack_through $pin min]
}

# the cells of a path that the round may swap, from the endpoint back, the
# launching register last; a slice ends the list
proc path_cells {end} {
    set block [ord::get_db_block]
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
# once, then takes back each swap through whose output hold (the worst of
# the corners, scan enable free) is under its margin. With every swap of the batch in place
# hold is at its worst, and a swap taken back only slows paths down, so no
# kept swap is judged on timing better than the end result. A swap one at a
# time, each with its own timing update and a search of the paths through
# its pin, took over 20 minutes a round.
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
        if {[hold_through $output] < $::eco_hold_margin} {
            lappend back $name
        }
    }
    foreach name $back {
        [$block findInst $name] swapMaster [lindex [dict get $done $name] 1]
        dict unset done $name
    }
    return [dict keys $done]
}

# Setup at SS on the extracted wires. On tree 10 setup missed by up to
# 109.2 ps at 199 endpoints, the merge's select flops to the lane registers,
# whose 64-way AND-OR crosses the congested bay on detoured wires, and by
# 61.3 ps on the AXI divider's own toggle, whose feedback runs to a gate
# beside the lock register and back; the cells on those paths were mostly
# RVT and LVT, with SLVT at 1.5% of all cells against a share of 25%. Each
# round makes every cell of each missing path one flavour faster (RVT to
# LVT, LVT to SLVT), which changes the implant alone, so no wire moves; a
# swap stays only while hold through the cell keeps its margin at every
# corner, with the scan enable free, so that the shift links out of a swapped register
# keep theirs too. The missing paths are found in functional mode, with the
# scan enable held low as sign-off holds it: free, the shift paths, which
# sign-off times against the test clock, miss by up to 1.4 ns at the core
# period and took a first draft's swaps. The hold round below then runs on
# the result.
set setup_swaps {}
set eco_setup_rounds 8
for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
    set_case_analysis 0 [get_ports $scan_enable_port]
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max [expr {$eco_setup_margin * 1e-12}] -corner $slow_corner]
    set worst 0.0
    foreach end $ends {
        set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
    set cells {}
    foreach end $ends {
        foreach cell [path_cells $end] {
            dict set cells {*}$cell
        }
    }
    free_scan_enable
    if {![llength $ends]} {
        break
    }
    set swapped [swap_faster $cells]
    lappend setup_swaps {*}$swapped
    utl::info FLW 251 [format "eco: setup round %d, %d endpoints under %.1f ps at %s (worst %.1f ps), %d of %d cells made faster" \
        $round [llength $ends] $eco_setup_margin $slow_corner $worst [llength $swapped] [dict size $cells]]
    if {![llength $swapped]} {
        break
    }
}
utl::info FLW 252 "eco: [llength $setup_swaps] setup swaps ([llength [lsort -unique $setup_swaps]] cells)"
set_case_analysis 0 [get_ports $scan_enable_port]
report_figures eco_setup
free_scan_enable

# Slew at SS on the extracted wires. On tree 10 sign-off found 836 pins over
# the 320 ps limit, most on the merge's select nets and the port buffers'
# long wires into the bays, behind RVT and LVT drivers. Each round makes the
# driver of every net that carries such a pin one flavour faster, under the
# same hold guard as above; clock nets are left, since a faster driver there
# moves its branch's insertion. Pins that swaps cannot mend stay in the
# figures.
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
set slew_swaps {}
set eco_slew_rounds 3
for {set round 1} {$round <= $eco_slew_rounds} {incr round} {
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
    set swapped [llength [set kept [swap_faster $candidates]]]
    lappend slew_swaps {*}$kept
    utl::info FLW 253 "eco: slew round $round, [llength $pins] pins over their limit, [dict size $drivers] drivers, $swapped made faster"
    if {!$swapped} {
        break
    }
}
utl::info FLW 254 "eco: [llength $slew_swaps] slew swaps, [llength [slew_violators]] pins over their limit after them"
set_case_analysis 0 [get_ports $scan_enable_port]
report_figures eco_slew
free_scan_enable

set hold_swaps {}
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max [expr {$eco_hold_margin * 1e-12}] -corner $fast_corner]
    if {![llength $ends]} {
        break
    }
    # The cells of every path are listed before the first swap, since a swap
    # makes the timer's paths stale (a first run crashed reading them).
    set candidates [lmap end $ends {path_cells $end}]
    set swapped 0
    foreach cells $candidates {
        foreach cell $cells {
            lassign $cell name output
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            lassign [flavour_of $master] stem tag
            if {$stem eq "" || $tag eq "R"} {
                continue
            }
            set new [[ord::get_db] findMaster $stem[dict get {SL L L R} $tag]]
            if {$new eq "NULL"} {
                continue
            }
            set old [$inst getMaster]
            $inst swapMaster $new
            if {[setup_through $output] < $eco_setup_margin} {
                $inst swapMaster $old
                continue
            }
            lappend hold_swaps $name
            incr swapped
            break
        }
    }
    utl::info FLW 245 "eco: hold round $round, [llength $ends] endpoints under $eco_hold_margin ps at $fast_corner, $swapped cells made slower"
    if {!$swapped} {
        break
    }
}
set_case_analysis 0 [get_ports $scan_enable_port]
utl::info FLW 246 "eco: [llength $hold_swaps] hold swaps"
report_figures eco
# The round always writes 7_eco, the top's final stage, even when it swaps
# nothing. Flavour swaps change no wire: the extraction of 6_final stands,
# unless the names changed above.
set eco_changed 1
if {!$renamed} {
    set eco_spef_from $out/6_final.spef
}
