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

proc setup_through {pin} {
    set worst 1e9
    foreach end [find_timing_paths -through [get_pins $pin] -path_delay max -corner $::slow_corner -group_path_count 1] {
        set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
    return $worst
}

set hold_swaps {}
free_scan_enable
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max [expr {$eco_hold_margin * 1e-12}] -corner $fast_corner]
    if {![llength $ends]} {
        break
    }
    # The cells of every path are listed before the first swap, since a swap
    # makes the timer's paths stale (a first run crashed reading them).
    set candidates {}
    foreach end $ends {
        # data path cells from the endpoint back, then the launching register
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
        lappend candidates $cells
    }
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
