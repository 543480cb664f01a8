# The top's third round (flow/lib/routed_repair.tcl): on the routed and
# extracted 8_eco, the cells that its last route left to flavour swaps:
# hold buffers that no mode needs any more taken out, clock buffers at the
# latest FIFO leaves and the earliest port registers, repeaters on the long
# nets over the slew limit, sizing at the setup misses and delay cells at the
# hold misses.
set block [ord::get_db_block]
source flow/lib/port_registers.tcl

# margins, in ps
set eco3_hold_margin 10.0
set eco3_setup_margin 4.0

# the hold buffers of the flow's own repair
proc hold_buffers {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# arrival midway between early and late, as the flat clock-arrival check
# takes it
proc mid_arrival {pin edge} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {abs($early) > 1e9 || abs($late) > 1e9} {
        return ""
    }
    expr {($early + $late) / 2}
}

# The endpoints that a pin's net reaches through combinational cells, by
# the netlist: register and clock-gate inputs, macro pins and ports. Returns
# "wide" past LIMIT pins.
proc cone_endpoints {net limit} {
    set ends {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            lappend ends [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
                lappend ends [$iterm getName]
            } elseif {![dict exists $seen [$inst getName]]} {
                dict set seen [$inst getName] 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
            if {[llength $ends] > $limit || [dict size $seen] > $limit} {
                return wide
            }
        }
    }
    return [lsort -unique $ends]
}

# whether a slice's pin starts a path into NET, through at most LIMIT
# combinational cells (1 past the limit, so that a wide cone counts as one)
proc slice_feeds {net limit} {
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                if {[string match u_slice* [$inst getName]]} {
                    return 1
                }
            } elseif {![$master isSequential] && ![dict exists $seen [$inst getName]]} {
                dict set seen [$inst getName] 1
                if {[dict size $seen] > $limit} {
                    return 1
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND CLOCK}} {
                        lappend nets [$input getNet]
                    }
                }
            }
        }
    }
    return 0
}

# a pin's property in ps, or VALUE where it has none
proc pin_ps {name property value} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins [get_ports -quiet $name]
    }
    if {![llength $pins]} {
        return $value
    }
    set found [get_property $pins $property]
    if {![string is double -strict $found] || abs($found) > 1e9} {
        return $value
    }
    format %.2f $found
}

if {$phase eq "survey"} {
    # One mode and one corner a session, as sign-off times them; the
    # timer's pin properties are in ps, its path slacks in seconds. For each
    # hold buffer: its delay (early arrival at its output less that at its
    # input, the worse edge), the endpoints behind it with their hold slack,
    # and whether a slice pin starts or ends a path through it (flat timing
    # sees paths out of the slices up to 26 ps worse than their views do).
    set corner [lindex $corners 0]
    set stream [open $out/9_eco_survey_${mode}_$corner.txt w]
    set cone_limit 16
    foreach name [hold_buffers] {
        set inst [$block findInst $name]
        set cost 0.0
        foreach edge {rise fall} {
            set a [get_property [get_pins $name/A] arrival_min_$edge]
            set y [get_property [get_pins $name/Y] arrival_min_$edge]
            if {abs($a) < 1e9 && abs($y) < 1e9} {
                set cost [expr {max($cost, $y - $a)}]
            }
        }
        set ends [cone_endpoints [[$inst findITerm Y] getNet] $cone_limit]
        if {$ends eq "wide"} {
            puts $stream [list buffer $name [format %.2f $cost] wide {}]
            continue
        }
        set slice [slice_feeds [[$inst findITerm A] getNet] 64]
        set slacks {}
        foreach end $ends {
            if {[regexp {^u_slice\d+/} $end]} {
                set slice 1
            }
            lappend slacks $end [pin_ps $end slack_min 1000.0]
        }
        puts $stream [list buffer $name [format %.2f $cost] $slice $slacks]
    }
    # hold and setup misses under the margins
    foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max [expr {$eco3_hold_margin * 1e-12}]] {
        puts $stream [list hold [get_full_name [$end pin]] [format %.2f [expr {[$end slack] * 1e12}]]]
    }
    foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max [expr {$eco3_setup_margin * 1e-12}]] {
        puts $stream [list setup [get_full_name [$end pin]] [format %.2f [expr {[$end slack] * 1e12}]]]
    }
    # slew misses
    foreach pin [slew_violators] {
        puts $stream [list slew $pin [pin_ps $pin slew_max 0.0]]
    }
    # hold and setup slack at every register's data pins, clock arrival at
    # every register of the top, and the port registers
    foreach pin [all_registers -data_pins] {
        set name [get_full_name $pin]
        puts $stream [list data $name [pin_ps $name slack_min 1000.0] [pin_ps $name slack_max 1000.0]]
    }
    foreach pin [sta::all_registers -clock_pins] {
        set time [mid_arrival $pin rise]
        if {$time ne ""} {
            puts $stream [list clock [get_full_name $pin] [format %.2f $time]]
        }
    }
    if {$mode eq "func"} {
        foreach register [dict keys [port_registers]] {
            puts $stream [list port $register]
        }
    }
    close $stream
    utl::info FLW 350 "eco3: survey of $mode at $corner written"
}

# the surveys of every mode and corner, as a dict keyed by mode and
# corner; the session may have one corner loaded (CORNER), the surveys are
# of all of them
proc read_surveys {} {
    global out all_corners
    set surveys [dict create]
    foreach mode {func shift capture} {
        foreach corner $all_corners {
            set file $out/9_eco_survey_${mode}_$corner.txt
            if {![file exists $file]} {
                utl::error FLW 351 "eco3: no survey $file"
            }
            set stream [open $file]
            set survey [dict create]
            while {[gets $stream line] >= 0} {
                set rest [lassign $line kind name]
                dict set survey $kind $name $rest
            }
            close $stream
            dict set surveys [list $mode $corner] $survey
        }
    }
    return $surveys
}

# the wire box of a net's pins, in um
proc pin_box {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {0 0 0 0}
    }
    lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {
        expr {double($value) / $dbu}
    }
}

# a clock port's mid arrival, or -1 where the timer gives none
proc port_arrival {port} {
    if {[catch {mid_arrival [sta::get_port_pin [get_ports $port]] rise} time] || $time eq ""} {
        return -1
    }
    return $time
}

# the driver's pin of a net, an instance pin or a port, as {x y} in dbu
proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        return [list $x $y]
    }
    return {}
}

# Long nets over the slew limit: the loads over slew_share of the limit get
# a repeater of their own, halfway between the net's driver and their
# centre, which drives them on a net of its own. CLOCK 1 takes the clock
# nets, with a clock buffer, CLOCK 0 the others.
proc slew_repeaters {clock prefix} {
    global slew_limit slew_share
    set block [ord::get_db_block]
    set groups [dict create]
    foreach pin [slew_violators] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {($clock && [$net getSigType] ne "CLOCK") || (!$clock && [$net getSigType] eq "CLOCK")} {
            continue
        }
        dict set groups [$net getName] $net
    }
    set repeaters {}
    dict for {name net} $groups {
        set place [driver_place $net]
        if {![llength $place]} {
            continue
        }
        set loads {}
        set x 0
        set y 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set slew [get_property [get_pins [$iterm getName]] slew_max]
            if {$slew > $slew_share * $slew_limit} {
                lassign [$iterm getAvgXY] found load_x load_y
                incr x $load_x
                incr y $load_y
                lappend loads $iterm
            }
        }
        if {![llength $loads]} {
            continue
        }
        # a clock net is repeated only where all its loads are over the
        # limit, so that no other branch of it changes its insertion
        if {$clock && [llength $loads] < [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]} {
            continue
        }
        lassign $place from_x from_y
        set cell [expr {$clock ? "BUFx12_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_R"}]
        set label ${prefix}_[llength $repeaters]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $label]
        $inst setLocation [expr {($from_x + $x / [llength $loads]) / 2}] [expr {($from_y + $y / [llength $loads]) / 2}]
        $inst setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block ${label}_net]
        if {$clock} {
            $new_net setSigType CLOCK
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $new_net
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $new_net
        lappend repeaters "$label for [llength $loads] of [$net getName]"
    }
    return $repeaters
}

# a clock buffer on a net of its own in front of one register's clock pin
# (ITERM), at the register
proc register_clock_buffer {iterm master name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $new_net
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $new_net
    return $cell
}

# The mean and extremes of the mid arrival at the clock pins of the
# registers of CLOCK alone (the AXI registers are core_clk's too, through
# the generated axi_clk), and each pin's arrival, at the one corner loaded.
# As in the flat clock-arrival check, the reset block's lock registers,
# which sit ahead of the clock root, are left out.
proc clock_sinks {clock} {
    set times [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[lmap each [get_property $pin clocks] {get_name $each}] ne [list $clock] || [regexp {^u_clock_reset\.(divider|lock_|u_lock_)} $name]} {
            continue
        }
        set time [mid_arrival $pin rise]
        if {$time ne ""} {
            dict set times $name $time
        }
    }
    set values [dict values $times]
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] $times
}

if {$phase eq "clock"} {
    # One corner, SS, loaded (the Makefile sets CORNER), so that arrivals
    # are those of sign-off's and flat timing's slow corner.
    set slew_limit 320.0
    set slew_share 0.8

    # Clock nets over the slew limit: on the third rebuild's 8_eco the
    # reference clock's root buffer (468.9 ps, 292 um behind its input
    # repeater) and the root's branch to the AXI divider gate (418.5 ps).
    # A repeater there would take that branch off the core tree's root net,
    # whose wires the session times from the second round's extraction
    # until the route: in a first run the core tree sped up by 6 ps at SS,
    # and functional hold from the AXI registers into the event counters
    # read -62.6 ps at FF. Only nets whose every load is over the limit get
    # a repeater, which leaves the divider gate's branch as it is.
    set slew_share 1.0
    set repeaters [slew_repeaters 1 eco3_clock_repeater]
    utl::info FLW 353 "eco3: [llength $repeaters] clock repeaters ([join $repeaters {, }])"

    # Port registers. The flat clock-arrival check counts the scan ports'
    # registers among the top's port registers; on the third rebuild's
    # 8_eco two chain ends in the request buffer sat 108.6 and 103.9 ps
    # before the top's mean at SS (65.9 and 60.6 at FF), the next 91.6.
    # Each register further than port_window before the mean gets a clock
    # buffer of its own in front of its clock pin.
    set port_window 95.0
    lassign [clock_sinks core_clk] mean low high times
    set port_buffers {}
    foreach register [lsort [dict keys [port_registers]]] {
        set pin $register/CLK
        if {![dict exists $times $pin]} {
            continue
        }
        set early [expr {$mean - [dict get $times $pin]}]
        if {$early > $port_window} {
            register_clock_buffer [sta::sta_to_db_pin [get_pins $pin]] BUFx4_ASAP7_75t_L eco3_port_clock_[llength $port_buffers]
            lappend port_buffers [format "%s %.1f ps early" $register $early]
        }
    }
    utl::info FLW 354 "eco3: [llength $port_buffers] port registers delayed ([join $port_buffers {, }])"

    # Skew between sinks. The flat check spans the AXI registers, the
    # earliest sinks behind the root, to the latest FIFO entries; on the
    # third rebuild's 8_eco 417.4 ps, where tree 10 had 411.3. The clock
    # buffers on the way to each core sink later than skew_limit after the
    # earliest AXI register go one flavour faster, the lowest first, a level
    # a round.
    set skew_limit 405.0
    lassign [clock_sinks axi_clk] axi_mean axi_low axi_high axi_times
    set late_limit [expr {$axi_low + $skew_limit}]
    lassign [clock_sinks core_clk] mean low high before_times
    set swapped {}
    for {set round 1} {$round <= 3} {incr round} {
        lassign [clock_sinks core_clk] mean low high times
        set buffers [dict create]
        dict for {pin time} $times {
            if {$time <= $late_limit} {
                continue
            }
            set iterm [sta::sta_to_db_pin [get_pins $pin]]
            while {1} {
                set net [$iterm getNet]
                set driver NULL
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
                    break
                }
                lassign [flavour_of [[$driver getMaster] getName]] stem tag
                if {$tag ne "SL"} {
                    dict set buffers [$driver getName] $stem
                    break
                }
                set iterm [$driver findITerm A]
            }
        }
        utl::info FLW 355 [format "eco3: skew round %d, latest core sink %.1f ps, limit %.1f ps (earliest AXI register %.1f ps), %d clock buffers to swap" \
            $round $high $late_limit $axi_low [dict size $buffers]]
        if {![dict size $buffers]} {
            break
        }
        dict for {name stem} $buffers {
            [$block findInst $name] swapMaster [[ord::get_db] findMaster ${stem}SL]
            lappend swapped $name
        }
    }
    lassign [clock_sinks core_clk] mean low high times
    lassign [clock_sinks axi_clk] axi_mean axi_low axi_high axi_times
    set changed {}
    dict for {pin time} $times {
        if {abs($time - [dict get $before_times $pin]) > 0.5} {
            lappend changed [file dirname $pin]
        }
    }
    set stream [open $out/9_eco_clock_changed.txt w]
    puts $stream $changed
    close $stream
    set port_offset 0.0
    foreach register [dict keys [port_registers]] {
        if {[dict exists $times $register/CLK]} {
            set port_offset [expr {max($port_offset, abs($mean - [dict get $times $register/CLK]))}]
        }
    }
    utl::info FLW 356 [format "eco3: %d clock buffers swapped faster, %d registers' clock moved; core sinks %.1f to %.1f ps, mean %.1f ps; AXI registers %.1f to %.1f ps; port registers within %.1f ps of the mean; clk_out %.1f ps, axi_clk_out %.1f ps" \
        [llength $swapped] [llength $changed] $low $high $mean $axi_low $axi_high $port_offset \
        [port_arrival clk_out] [port_arrival axi_clk_out]]
}

# the input of the buffer that drives a scan output port, or NULL for any
# other port (as in the second round, flow/counter_engine/eco2.tcl)
proc scan_output_feed {port} {
    if {![string match scan_out* $port]} {
        return NULL
    }
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return NULL
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return NULL
}

# Hold by delay cells, in the mode and at the one corner loaded: each pin
# whose hold slack is under eco3_delay_margin gets the smallest delay cell
# that covers its miss (HB1 to HB4, by their least delay at the corner in
# sign-off's reports of the third rebuild's 8_eco), another in the next
# round while it misses, up to ROUNDS rounds. A pin is left where the cell
# would take its setup slack in this mode under eco3_setup_margin, the
# cell's delay counted at SS (at FF, 2.5 times its delay there). Returns
# the cells' names, PREFIX_N.
proc hold_delay_rounds {prefix label rounds} {
    global corners eco3_delay_margin eco3_setup_margin
    set corner [lindex $corners 0]
    set delay_masters [dict get {
        SS {HB1xp67_ASAP7_75t_R 27.0 HB2xp67_ASAP7_75t_R 45.0 HB3xp67_ASAP7_75t_R 69.0 HB4xp67_ASAP7_75t_R 80.0}
        FF {HB1xp67_ASAP7_75t_R 14.0 HB2xp67_ASAP7_75t_R 21.0 HB3xp67_ASAP7_75t_R 29.0 HB4xp67_ASAP7_75t_R 33.0}
    } $corner]
    set slow_factor [expr {$corner eq "SS" ? 1.0 : 2.5}]
    set cells {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins {}
        foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max [expr {$eco3_delay_margin * 1e-12}]] {
            set iterm [sta::sta_to_db_pin [$end pin]]
            if {$iterm eq "NULL"} {
                set iterm [scan_output_feed [get_full_name [$end pin]]]
            }
            # data pins of registers, slices and clock gates only: a check
            # where a clock meets data in a mux or gate of the tree would
            # put the delay cell into the clock's path (a first run's shift
            # session at FF did, and read -3,961 ps of setup after it)
            if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
                    && ![string match BUF* [$master getName]]} {
                continue
            }
            set need [expr {$eco3_delay_margin - [$end slack] * 1e12}]
            set name [$iterm getName]
            if {![dict exists $pins $name] || [lindex [dict get $pins $name] 1] < $need} {
                dict set pins $name [list $iterm $need [$end pin]]
            }
        }
        set inserted 0
        set left 0
        dict for {name entry} $pins {
            lassign $entry iterm need pin
            set chosen [lindex $delay_masters end-1]
            set chosen_delay [lindex $delay_masters end]
            foreach {master delay} $delay_masters {
                if {$delay >= $need} {
                    set chosen $master
                    set chosen_delay $delay
                    break
                }
            }
            set setup [get_property [get_pins [$iterm getName]] slack_max]
            if {![string is double -strict $setup] || $setup - $slow_factor * $chosen_delay < $eco3_setup_margin} {
                incr left
                continue
            }
            set cell [insert_delay $iterm $chosen ${prefix}_[llength $cells]]
            lappend cells [$cell getName]
            incr inserted
        }
        utl::info FLW 357 "eco3: $label hold round $round, [dict size $pins] pins under $eco3_delay_margin ps, $inserted delay cells, $left pins left for setup"
        if {!$inserted} {
            break
        }
    }
    return $cells
}

# margin of the delay cells' hold repair, in ps
set eco3_delay_margin 4.0

if {$phase eq "test"} {
    # Hold in each mode at each corner: on the third rebuild's 8_eco,
    # functional hold missed by 1.2 ps at FF at 5 endpoints (scan links into
    # the dispatcher), shift hold by 15.1 ps at SS at 4 (scan_in[158] to a
    # FIFO entry's SI) and capture hold by 7.9 ps at FF at 12 (request lane
    # D pins), after the second round's delay cells and its route of every
    # signal net; the clock session's faster FIFO leaves take hold from their
    # entries.
    set corner [lindex $corners 0]
    set delay_cells [hold_delay_rounds eco3_${mode}_${corner}_hold "$mode $corner" 4]
    set stream [open $out/9_eco_delays_${mode}_$corner.txt w]
    puts $stream $delay_cells
    close $stream
}

if {$phase eq "edit"} {
    set surveys [read_surveys]
    set keys [dict keys $surveys]
    set func_ss [dict get $surveys [list func [lindex $corners 0]]]
    set slow_corner [lindex $corners 0]

    # The test sessions' delay cells may not cost functional setup its
    # margin at SS: at a pin that misses, they are taken out one at a time,
    # the one next to the pin first.
    set delay_cells {}
    foreach step $test_steps {
        set stream [open $out/9_eco_delays_[join $step _].txt]
        lappend delay_cells {*}[read $stream]
        close $stream
    }
    set taken 0
    foreach name $delay_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $delay_cells} {
                continue
            }
            set slack [get_property [get_pins [$iterm getName]] slack_max]
            if {[string is double -strict $slack] && $slack < $eco3_setup_margin} {
                set feed [[$inst findITerm A] getNet]
                set old [$iterm getNet]
                $iterm disconnect
                $iterm connect $feed
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $old
                incr taken
            }
            break
        }
    }
    utl::info FLW 358 "eco3: [llength $delay_cells] delay cells of the test sessions, $taken taken out for functional setup"

    # registers whose clock the clock session moved: the surveys' hold
    # figures no longer hold for them
    set stream [open $out/9_eco_clock_changed.txt]
    set moved [dict create]
    foreach register [read $stream] {
        dict set moved $register 1
    }
    close $stream
    proc moved_end {end} {
        global moved
        set register [file dirname [string map {\\ {}} $end]]
        dict exists $moved $register
    }

    # Hold buffers that no mode needs. A hold buffer goes where, in every
    # mode at both corners, each endpoint behind it keeps eco3_hold_margin
    # of hold slack once its delay and that of every buffer taken out before
    # it on the way to that endpoint are gone, with hold_wire_allowance for
    # the wire that joins its two nets. Buffers on paths that a slice starts
    # or ends stay, since flat timing sees those paths worse than the slices'
    # views do; so do buffers whose joined net would span more than
    # hold_span um, or whose nets have a port. The buffers with most slack
    # go first, up to hold_removal_limit.
    set hold_wire_allowance 2.0
    set hold_span 60.0
    set hold_removal_limit 900
    set candidates {}
    dict for {name entry} [dict get $func_ss buffer] {
        set ok 1
        set margin 1e9
        foreach key $keys {
            set survey [dict get $surveys $key]
            if {![dict exists $survey buffer $name]} {
                set ok 0
                break
            }
            lassign [dict get $survey buffer $name] cost slice slacks
            if {$slice ne "0" || ![llength $slacks]} {
                set ok 0
                break
            }
            foreach {end slack} $slacks {
                if {[moved_end $end]} {
                    set ok 0
                }
                set margin [expr {min($margin, $slack - $cost - $hold_wire_allowance - $eco3_hold_margin)}]
            }
        }
        if {!$ok || $margin < 0} {
            continue
        }
        set inst [$block findInst $name]
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        if {[llength [$in_net getBTerms]] || [llength [$out_net getBTerms]]} {
            continue
        }
        lassign [pin_box $in_net] x1 y1 x2 y2
        lassign [pin_box $out_net] u1 v1 u2 v2
        if {max($x2, $u2) - min($x1, $u1) + max($y2, $v2) - min($y1, $v1) > $hold_span} {
            continue
        }
        lappend candidates [list $margin $name]
    }
    set used [dict create]
    set removed {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        if {[llength $removed] >= $hold_removal_limit} {
            break
        }
        set name [lindex $candidate 1]
        set ok 1
        foreach key $keys {
            lassign [dict get [dict get $surveys $key] buffer $name] cost slice slacks
            foreach {end slack} $slacks {
                set taken [expr {[dict exists $used $key $end] ? [dict get $used $key $end] : 0.0}]
                if {$slack - $taken - $cost - $hold_wire_allowance < $eco3_hold_margin} {
                    set ok 0
                }
            }
        }
        if {!$ok} {
            continue
        }
        foreach key $keys {
            lassign [dict get [dict get $surveys $key] buffer $name] cost slice slacks
            foreach {end slack} $slacks {
                set taken [expr {[dict exists $used $key $end] ? [dict get $used $key $end] : 0.0}]
                dict set used $key $end [expr {$taken + $cost + $hold_wire_allowance}]
            }
        }
        set inst [$block findInst $name]
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $in_net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        lappend removed $name
    }
    utl::info FLW 352 "eco3: [dict size [dict get $func_ss buffer]] hold buffers, [llength $candidates] with slack to spare in every mode, [llength $removed] taken out"

    # Pairs of hold buffers in a chain become one delay cell. In sign-off's
    # reports of the third rebuild's 8_eco, HB3xp67 takes 29 to 36 ps at FF
    # and 70 to 76 ps at SS, HB4xp67 33 to 60 and 66 to 126 (86 at the
    # median), where two of the flow's BUFx2 hold buffers take about 32 and
    # 68. A pair takes the first of the two cells for which, in every mode,
    # each endpoint behind it keeps eco3_hold_margin of hold at both corners
    # with the pair's delay less the cell's least, and eco3_setup_margin of
    # setup at SS with the cell's most (95 ps for HB4xp67) less the pair's
    # and pair_allowance more; endpoints without a register's figures
    # (ports, slice pins, clock gates) keep their pairs. The pairs with most
    # setup slack go first, up to pair_limit.
    set pair_masters {
        HB3xp67_ASAP7_75t_R {SS 70.0 FF 29.0} 76.0
        HB4xp67_ASAP7_75t_R {SS 66.0 FF 33.0} 95.0
    }
    set pair_allowance 3.0
    set pair_limit 750
    set holds [hold_buffers]
    set is_hold [dict create]
    foreach name $holds {
        dict set is_hold $name 1
    }
    set next [dict create]
    set prev [dict create]
    foreach name $holds {
        set net [[[$block findInst $name] findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength [$net getBTerms]] || [llength $loads] != 1} {
            continue
        }
        set other [[lindex $loads 0] getInst]
        if {[dict exists $is_hold [$other getName]]} {
            dict set next $name [$other getName]
            dict set prev [$other getName] $name
        }
    }
    set pairs {}
    foreach name $holds {
        if {[dict exists $prev $name] || ![dict exists $next $name]} {
            continue
        }
        set first $name
        while {[dict exists $next $first]} {
            set second [dict get $next $first]
            lappend pairs [list $first $second]
            if {![dict exists $next $second]} {
                break
            }
            set first [dict get $next $second]
        }
    }
    set ranked {}
    foreach pair $pairs {
        lassign $pair first second
        foreach {master least most} $pair_masters {
            set ok 1
            set worst 1e9
            foreach key $keys {
                lassign $key mode corner
                set survey [dict get $surveys $key]
                if {![dict exists $survey buffer $first] || ![dict exists $survey buffer $second]} {
                    set ok 0
                    break
                }
                lassign [dict get $survey buffer $first] cost_first
                lassign [dict get $survey buffer $second] cost_second slice slacks
                if {$slice eq "wide" || ![llength $slacks]} {
                    set ok 0
                    break
                }
                set cost [expr {$cost_first + $cost_second}]
                set hold_loss [expr {max(0.0, $cost - [dict get $least $corner])}]
                foreach {end slack} $slacks {
                    set data [string map {\\ {}} $end]
                    if {[moved_end $end] || ![dict exists $survey data $data]} {
                        set ok 0
                        break
                    }
                    lassign [dict get $survey data $data] hold setup
                    set taken [expr {[dict exists $used $key $end] ? [dict get $used $key $end] : 0.0}]
                    if {$hold - $taken - $hold_loss < $eco3_hold_margin} {
                        set ok 0
                    }
                    if {$corner eq $slow_corner} {
                        set setup_loss [expr {max(0.0, $most - $cost) + $pair_allowance}]
                        set worst [expr {min($worst, $setup - $setup_loss - $eco3_setup_margin)}]
                    }
                }
                if {!$ok} {
                    break
                }
            }
            if {$ok && $worst >= 0} {
                lappend ranked [list $worst $first $second $master]
                break
            }
        }
    }
    set replaced 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        if {$replaced >= $pair_limit} {
            break
        }
        lassign $entry worst first second master
        set first_inst [$block findInst $first]
        set second_inst [$block findInst $second]
        if {$first_inst eq "NULL" || $second_inst eq "NULL"} {
            continue
        }
        set in_net [[$first_inst findITerm A] getNet]
        set middle [[$first_inst findITerm Y] getNet]
        set out_net [[$second_inst findITerm Y] getNet]
        lassign [$first_inst getLocation] x1 y1
        lassign [$second_inst getLocation] x2 y2
        odb::dbInst_destroy $first_inst
        odb::dbInst_destroy $second_inst
        odb::dbNet_destroy $middle
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco3_pair_delay_$replaced]
        $cell setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $in_net
        [$cell findITerm Y] connect $out_net
        incr replaced
    }
    utl::info FLW 359 "eco3: [llength $pairs] pairs of hold buffers in chains, [llength $ranked] with the slack for a delay cell, $replaced replaced"

    # Setup at SS: the cells of the paths under eco3_setup_margin sized up.
    # On the third rebuild's 8_eco the one miss (-2.5 ps) ends in a NAND2x1
    # that drives 15.8 fF to merge_lane1[85] at a slew of 178 ps.
    repair_timing -setup -setup_margin $eco3_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
        -skip_buffer_removal -skip_last_gasp -max_passes 20

    # Long signal nets over the slew limit get repeaters halfway to their
    # far loads: on the third rebuild's 8_eco wire17985/A at 537.9 ps, 216 um
    # from its BUFx16f, the scan output gates up to 175 um from the slices'
    # scan outputs, and the lower bay's repeater chains.
    set slew_limit 320.0
    set slew_share 0.8
    set repeaters [slew_repeaters 0 eco3_repeater]
    utl::info FLW 360 "eco3: [llength $repeaters] repeaters on signal nets over the slew limit"
}
