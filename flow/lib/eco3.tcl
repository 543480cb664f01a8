# third round of repairs, on the second round's routed database and its
# extracted wires: the nets behind slew misses are split by new buffers,
# pins near the slew limit on smaller nets get a buffer beside their driver,
# and pins near a hold miss a delay cell; every signal net is then routed
# again and extracted. On the new wires setup and hold are mended by
# flavour swaps, a cell taking the same cell in another threshold flavour,
# whose layout differs only in its implant. The result is stage 9_eco, with
# its netlist, GDS and extracted wires.
#
# Hold: the cells of a data path that
# misses hold at the fast corner by less than the margin become slower, from
# the endpoint back, one at a time, while the slow corner's setup through the
# cell keeps its margin. A miss that swaps cannot mend stays in the figures.
source flow/lib/common.tcl
source flow/lib/via_fix.tcl
source flow/lib/signal_wires.tcl
source flow/lib/delay_cells.tcl
# ECO3_RESUME=1 starts from the detailed route that a run saved before it
# stopped, 9_eco_detailed, and goes on with the grid cut repair.
# ECO3_RESUME=routed starts from the routed and extracted 9_eco_routed and
# does only the hold repair and the outputs; a split run ends that way.
set resume_mode [expr {[info exists ::env(ECO3_RESUME)] ? $::env(ECO3_RESUME) : 0}]
set routed [expr {$resume_mode eq "routed"}]
set resume [expr {!$routed && [string is true -strict $resume_mode]}]
if {$routed} {
    foreach file {9_eco_routed.odb 9_eco.spef} {
        if {![file exists $out/$file]} {
            utl::error FLW 162 "eco3: ECO3_RESUME=routed without $out/$file"
        }
    }
    load_stage 9_eco_routed
} elseif {$resume} {
    if {![file exists $out/9_eco_detailed.odb]} {
        utl::error FLW 159 "eco3: ECO3_RESUME=1 without $out/9_eco_detailed.odb"
    }
    load_stage 9_eco_detailed
} else {
    load_stage 8_eco
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_wires {} {
    global corners out
    foreach corner $corners {
        read_spef -corner $corner $out/8_eco.spef
    }
}
set ::clock_tree_built 1
if {!$routed} {
    read_wires
    read_constraints constraints/$::env(BLOCK)_$main_mode.sdc
    read_wires
    report_figures eco3_start
} else {
    read_constraints constraints/$::env(BLOCK)_$main_mode.sdc
    set split_buffers [lmap inst [$block getInsts] {
        if {![string match split_* [$inst getName]]} continue
        $inst getName
    }]
}

set eco3_hold_margin 3.0

set eco3_setup_margin 3.0
set slower {SL L L R}
set faster {L SL R SL}

proc flavour_of {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem tag]} {
        return {}
    }
    return [list $stem $tag]
}

proc swap_flavour {inst tag} {
    set master [[$inst getMaster] getName]
    lassign [flavour_of $master] stem old
    if {$stem eq ""} {
        return 0
    }
    set new [[ord::get_db] findMaster $stem$tag]
    if {$new eq "NULL"} {
        return 0
    }
    $inst swapMaster $new
    return 1
}

proc driver_inst {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

# Everything up to the extracted wires of this stage is skipped when the
# hold repair resumes on the routed database (see the extraction below).
if {!$routed} {
    # Slew. The scan-enable pins over the limit hang on nets of about a hundred
    # loads, whose routed wire gave 108 ps of delay and 327 ps of slew at SS
    # behind a BUFx24 that itself slewed at 31 ps; a trial of this round that made
    # the drivers SLVT left 36 of 37 pins over the limit. Each such net is split:
    # its loads are grouped by place, at most split_group to a group, and each
    # group gets a buffer at its centre, fed by the old net. Only the new buffers
    # move in legalization, and only the split nets and the nets of cells within
    # 2 um of a new buffer are routed again.
    set split_group 16
    set split_buffer BUFx4_ASAP7_75t_L
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    free_scan_enable
    tee -variable ::slew_log {report_check_types -max_slew -violators}
    set_case_analysis 0 [get_ports $scan_enable_port]
    set slew_pins [lsort -unique [regexp -all -inline -line {^\S+(?=\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $::slew_log]]
    set split_nets {}
    foreach pin $slew_pins {
        set sta_pin [get_pins -quiet $pin]
        if {![llength $sta_pin]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $sta_pin]
        if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {[lsearch -exact $split_nets $net] < 0} {
            lappend split_nets $net
        }
    }
    utl::info FLW 153 "eco3: [llength $slew_pins] pins over the slew limit on [llength $split_nets] nets"
    # ECO3_SPLIT=0 leaves the nets as they are: the split's detailed route takes
    # about 55 minutes on six threads.
    if {[info exists ::env(ECO3_SPLIT)] && !$::env(ECO3_SPLIT)} {
        utl::warn FLW 157 "eco3: ECO3_SPLIT=0, the [llength $split_nets] nets over the slew limit are not split"
        set split_nets {}
    }

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    set split_buffers {}
    if {$resume} {
        set split_nets {}
        foreach inst [$block getInsts] {
            if {[string match split_* [$inst getName]]} {
                lappend split_buffers [$inst getName]
            }
        }
        utl::info FLW 160 "eco3: resumed on 9_eco_detailed with [llength $split_buffers] split buffers"
    }
    set buffer_master [[ord::get_db] findMaster $split_buffer]
    foreach net $split_nets {
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        set count [llength $loads]
        set groups [expr {int(ceil(double($count) / $split_group))}]
        if {$groups < 2} {
            continue
        }
        # groups by place: the loads in order along the longer side of their
        # box, then cut into bands of equal count
        set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
        set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set keyed {}
        foreach iterm $loads x $xs y $ys {
            lappend keyed [list [expr {$wide ? $x : $y}] [expr {$wide ? $y : $x}] $iterm $x $y]
        }
        set keyed [lsort -real -index 0 $keyed]
        set size [expr {int(ceil(double($count) / $groups))}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            if {![llength $members]} {
                continue
            }
            set sx 0.0
            set sy 0.0
            foreach member $members {
                set sx [expr {$sx + [lindex $member 3]}]
                set sy [expr {$sy + [lindex $member 4]}]
            }
            set name split_se_[llength $split_buffers]
            set buffer [odb::dbInst_create $block $buffer_master $name]
            $buffer setLocation [expr {round($sx / [llength $members])}] [expr {round($sy / [llength $members])}]
            $buffer setPlacementStatus PLACED
            set new_net [odb::dbNet_create $block ${name}_net]
            foreach member $members {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $new_net
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $new_net
            lappend split_buffers $name
            lappend split_nets $new_net
        }
    }
    utl::info FLW 154 "eco3: [llength $split_buffers] buffers split the nets"

    # The route of every signal net below moves slews and hold by several
    # picoseconds: on the rebuilt slice of run "second rebuild with the AXI
    # reset mend" four scan input pins under the limit here reached 349.1 ps
    # at sign-off, and two SRAM write-data pins missed hold at FF by 6.5 ps
    # behind cells of the slowest flavour, which swaps cannot mend. So pins
    # over eco3_slew_fraction of their limit on nets too small to split get
    # a buffer beside their driver where setup at the pin keeps
    # eco3_drive_setup, and pins whose hold slack is under
    # eco3_delay_margin at either corner, with the scan enable free, get a
    # delay cell in front of them where setup at SS keeps eco3_setup_margin
    # after its delay.
    set eco3_slew_fraction 0.85
    set eco3_delay_margin 8.0
    set eco3_drive_setup 25.0
    set drive_buffers {}
    set delay_cells {}
    if {!$resume} {
        set slew_limit 320.0
        set_max_transition [expr {$eco3_slew_fraction * $slew_limit}] [current_design]
        free_scan_enable
        tee -variable ::near_slew_log {report_check_types -max_slew -violators}
        set_max_transition $slew_limit [current_design]
        set near_pins [lsort -unique [regexp -all -inline -line {^\S+(?=\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $::near_slew_log]]
        set near_loads [dict create]
        foreach pin $near_pins {
            set sta_pin [get_pins -quiet $pin]
            if {![llength $sta_pin]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $sta_pin]
            if {$iterm eq "NULL" || [$iterm isOutputSignal] || ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [lsearch -exact $split_nets $net] >= 0} {
                continue
            }
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            set setup [get_property $sta_pin slack_max]
            if {$tied || ![string is double -strict $setup] || $setup < $eco3_drive_setup} {
                continue
            }
            dict lappend near_loads [$net getName] $iterm
        }
        dict for {net_name iterms} $near_loads {
            set cell [insert_driver_buffer $iterms $split_buffer split_drive_[llength $drive_buffers]]
            if {$cell ne "NULL"} {
                lappend drive_buffers [$cell getName]
                lappend split_nets [$block findNet [$cell getName]_net] [[lindex $iterms 0] getNet]
            }
        }
        utl::info FLW 163 "eco3: [llength $near_pins] pins over [expr {$eco3_slew_fraction * $slew_limit}] ps, [llength $drive_buffers] buffers beside the drivers of [dict size $near_loads] nets too small to split"

        set delay_masters {HB1xp67_ASAP7_75t_R 13.0 HB2xp67_ASAP7_75t_R 20.0 HB3xp67_ASAP7_75t_R 27.0 HB4xp67_ASAP7_75t_R 35.0}
        set hold_pins [dict create]
        foreach corner $corners {
            foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max [expr {$eco3_delay_margin * 1e-12}] -corner $corner] {
                set iterm [sta::sta_to_db_pin [$end pin]]
                if {$iterm eq "NULL"} {
                    continue
                }
                set need [expr {$eco3_delay_margin - [$end slack] * 1e12}]
                set name [$iterm getName]
                if {![dict exists $hold_pins $name] || [lindex [dict get $hold_pins $name] 1] < $need} {
                    dict set hold_pins $name [list $iterm $need [$end pin]]
                }
            }
        }
        set guarded 0
        set plans {}
        dict for {name entry} $hold_pins {
            lassign $entry iterm need pin
            set chosen HB4xp67_ASAP7_75t_R
            set chosen_delay 35.0
            foreach {master delay} $delay_masters {
                if {$delay >= $need} {
                    set chosen $master
                    set chosen_delay $delay
                    break
                }
            }
            set setup [get_property $pin slack_max]
            if {![string is double -strict $setup] || $setup - $chosen_delay < $eco3_setup_margin} {
                incr guarded
                continue
            }
            lappend plans [list $iterm $chosen]
        }
        foreach plan $plans {
            lassign $plan iterm chosen
            set cell [insert_delay $iterm $chosen split_hold_[llength $delay_cells]]
            lappend delay_cells [$cell getName]
            lappend split_nets [$block findNet [$cell getName]_net]
        }
        set_case_analysis 0 [get_ports $scan_enable_port]
        utl::info FLW 164 "eco3: [dict size $hold_pins] pins under $eco3_delay_margin ps of hold, [llength $delay_cells] delay cells, $guarded left for setup"
        lappend split_buffers {*}$drive_buffers {*}$delay_cells
    }

    if {[llength $split_buffers] && !$resume} {
        source $platform/setRC.tcl
        set_routing_layers -signal $routing_layers -clock $routing_layers
        source flow/$::env(BLOCK)/clock.tcl
        set_dont_use $dont_use
        remove_fillers
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

        # wires of the split nets, and of every cell within 2 um of a new
        # buffer but its clock: a run that routed the clock nets there again
        # moved a leaf's arrival by 14 ps and left hold at FF 8.2 ps short
        # (runs/slice_eco3.rst)
        set reach [expr {2 * $dbu}]
        set boxes {}
        foreach name $split_buffers {
            set box [[$block findInst $name] getBBox]
            lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
        set rerouted 0
        foreach net $split_nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [string match FILLER* [$inst getName]]} {
                continue
            }
            set box [$inst getBBox]
            set near 0
            foreach area $boxes {
                lassign $area x1 y1 x2 y2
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
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
                    continue
                }
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
        utl::info FLW 155 "eco3: $rerouted nets to route again"
        # A whole global route, not an incremental one: the incremental route
        # takes up only nets that it routed before, and left three of the seven
        # split nets without guides, and so without wires, even when their
        # drivers were touched while it was open (runs/slice_eco3.rst). The
        # detailed route keeps the wires of every net that still has them.
        remove_signal_wires
        global_route -congestion_report_file $reports/congestion_eco3.rpt
        detailed_route -output_drc $reports/eco3_drc.rpt -verbose 1
        set markers [llength [regexp -all -inline -line {^violation type} [read [open $reports/eco3_drc.rpt]]]]
        utl::info FLW 156 "eco3: detailed route left $markers markers"
        # the route is kept before the grid cut repair, which crashed here twice
        # (see fix_grid_cuts)
        write_db $out/9_eco_detailed.odb
    }
    # Sign-off of the first routed 9_eco found three of the split nets open: they
    # had no wires at all, since the incremental route had not taken them up,
    # and the router reports no marker for a net it leaves alone
    # (runs/slice_eco3.rst). A split net without wires is routed here.
    set open_nets {}
    foreach net $split_nets {
        if {[$net getWire] eq "NULL"} {
            lappend open_nets $net
        }
    }
    if {$resume} {
        foreach inst [$block getInsts] {
            if {[string match split_* [$inst getName]]} {
                set net [[$inst findITerm Y] getNet]
                if {[$net getWire] eq "NULL"} {
                    lappend open_nets $net
                }
            }
        }
    }
    if {[llength $split_buffers] && [llength $open_nets]} {
        source $platform/setRC.tcl
        set_routing_layers -signal $routing_layers -clock $routing_layers
        source flow/$::env(BLOCK)/clock.tcl
        set_dont_use $dont_use
        remove_signal_wires
        global_route -congestion_report_file $reports/congestion_eco3_open.rpt
        detailed_route -output_drc $reports/eco3_open_drc.rpt -verbose 1
        set markers [llength [regexp -all -inline -line {^violation type} [read [open $reports/eco3_open_drc.rpt]]]]
        utl::info FLW 161 "eco3: [llength $open_nets] open nets routed again, $markers markers"
        write_db $out/9_eco_detailed.odb
    }
    if {[llength $split_buffers]} {
        # grid V1 cuts that come too close to a cell's or the router's, as in the
        # second round
        exec klayout -zz -r flow/lib/cell_cuts.py -rd gds=[join [cell_gds $vt_order]] -rd layer=21/0 \
            -rd out=$out/cell_cuts_V1.txt >@ stdout 2>@ stderr
        fix_grid_cuts $out/cell_cuts_V1.txt V1 30
    }

    # Extracted wires of this stage, which the hold repair then reads; flavour
    # swaps change no wire, so they stand for the finished stage too. Extraction
    # rewrites the stored wires of every net and drops the router's patches (a
    # first run of this round wrote its database after extracting in the session,
    # and sign-off then found 7,382 M2 minimum-area and 9,190 V1 enclosure
    # misses), so it runs in a session of its own on the routed database. Without
    # a split the wires are those of 8_eco, whose extraction is taken over.
    if {[llength $split_buffers]} {
        write_db $out/9_eco_routed.odb
        file delete $out/9_eco.spef
        set extraction [join {
            {source flow/lib/common.tcl}
            {load_stage 9_eco_routed}
            {source $platform/setRC.tcl}
            {define_process_corner -ext_model_index 0 X}
            {extract_parasitics -ext_model_file $rcx_rules}
            {write_spef $out/9_eco.spef}
        } \n]
        exec openroad -no_init -exit << $extraction >@ stdout 2>@ stderr
        if {![file exists $out/9_eco.spef]} {
            utl::error FLW 158 "eco3: extraction of 9_eco_routed wrote no $out/9_eco.spef"
        }
        # The hold repair runs in a session of its own as well: in this one,
        # which had read the extracted wires of 8_eco for the split, the
        # first timing query on the new wires stopped in an assertion of the
        # timer (runs/slice_eco3.rst), and a fresh session on 9_eco_routed
        # timed them.
        exec env ECO3_RESUME=routed openroad -no_init -exit flow/lib/eco3.tcl >@ stdout 2>@ stderr
        exit
    } else {
        file copy -force $out/8_eco.spef $out/9_eco.spef
    }
}
foreach corner $corners {
    read_spef -corner $corner $out/9_eco.spef
}
report_figures eco3_split
# hold at the fast corner, then the setup that each swap leaves at the slow one
set slow_corner [lindex $corners 0]
set fast_corner [lindex $corners end]
proc setup_through {pin} {
    set worst 1e9
    foreach end [find_timing_paths -through [get_pins $pin] -path_delay max -corner $::slow_corner -group_path_count 1] {
        set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
    return $worst
}
# setup at SS first: every cell of a path under the margin one flavour
# faster, as in the top's rounds (flow/lib/flavour_swaps.tcl)
source flow/lib/flavour_swaps.tcl
set setup_swaps [setup_swap_rounds eco3 $slow_corner 4]
utl::info FLW 165 "eco3: [llength $setup_swaps] setup swaps"
set hold_swaps {}
free_scan_enable
for {set round 1} {$round <= 6} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
        -slack_max [expr {$eco3_hold_margin * 1e-12}] -corner $fast_corner]
    if {![llength $ends]} {
        break
    }
    # data path cells from each endpoint back, without the launching
    # register, all read before the first swap: a swap rebuilds the timing
    # graph's edges of its cell, and a path found before it then stopped the
    # timer in an assertion on the split slice (runs/slice_eco3.rst)
    set plans {}
    foreach end $ends {
        set cells {}
        foreach pin [[$end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                break
            }
            lappend cells [list $inst [get_full_name $pin]]
        }
        lappend plans $cells
    }
    set swapped 0
    foreach cells $plans {
        foreach cell $cells {
            lassign $cell inst output
            lassign [flavour_of [[$inst getMaster] getName]] stem tag
            if {$stem eq "" || $tag eq "R"} {
                continue
            }
            set old $tag
            set new [dict get {SL L L R} $tag]
            swap_flavour $inst $new
            if {[setup_through $output] < $eco3_setup_margin} {
                swap_flavour $inst $old
                continue
            }
            lappend hold_swaps [$inst getName]
            incr swapped
            break
        }
    }
    utl::info FLW 151 "eco3: hold round $round, [llength $ends] endpoints under $eco3_hold_margin ps at $fast_corner, $swapped cells made slower"
    if {!$swapped} {
        break
    }
}
set_case_analysis 0 [get_ports $scan_enable_port]
utl::info FLW 152 "eco3: [llength $split_buffers] split buffers, [llength $hold_swaps] hold swaps ([join $hold_swaps {, }])"
report_figures eco3

write_db $out/9_eco.odb
write_def $out/9_eco.def
write_verilog -remove_cells [get_lib_cells [lmap cell $fill_cells {string cat $cell _ASAP7_75t_*}]] $out/9_eco.v
set lefs [concat [list $tech_lef] [cell_lefs $vt_order] [lmap macro $macros {macro_lef $macro}]]
exec klayout -zz -r flow/lib/stream.py -rd tech=$klayout_tech -rd def_file=$out/9_eco.def -rd design=$design \
    -rd lefs=[join [lmap file $lefs {file normalize $file}]] -rd gds=[join [cell_gds $vt_order]] \
    -rd empty=[join $macros] -rd out=$out/9_eco.gds >@ stdout 2>@ stderr
