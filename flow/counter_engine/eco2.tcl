set eco2_hold_margin 3.0
set eco2_setup_margin 5.0
set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# the delay cell next to a load pin is taken out again
proc remove_delay {iterm} {
    set net [$iterm getNet]
    set cell [net_driver $net]
    set feed [[$cell findITerm A] getNet]
    $iterm disconnect
    $iterm connect $feed
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
}

# The registers that the PCS ports' paths start or end at, found through
# the netlist: a search of the timer's paths from the ports had not ended
# after ten minutes.
proc pcs_registers {} {
    set block [ord::get_db_block]
    set registers {}
    set seen {}
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        if {![string match pcs_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend forward [$bterm getNet]
        } else {
            lappend backward [$bterm getNet]
        }
    }
    while {[llength $forward]} {
        set net [lindex $forward 0]
        set forward [lrange $forward 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            if {[$master isSequential]} {
                dict set registers [$inst getName] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend forward [$output getNet]
                }
            }
        }
    }
    set seen {}
    while {[llength $backward]} {
        set net [lindex $backward 0]
        set backward [lrange $backward 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            if {[$master isSequential]} {
                dict set registers [$inst getName] 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND CLOCK}} {
                    lappend backward [$input getNet]
                }
            }
        }
    }
    return $registers
}

# the input of the buffer that drives a scan output port, or NULL for any
# other port
proc scan_output_feed {port} {
    if {![string match scan_out* $port]} {
        return NULL
    }
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return NULL
    }
    set driver [net_driver [$bterm getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        return NULL
    }
    return [$driver findITerm A]
}

# Hold by delay cells: each pin whose hold or removal slack is under
# eco2_hold_margin at either corner gets a delay cell in front of it, the
# smallest that covers its miss (HB1 to HB4), and another in the next round
# while it misses, up to ROUNDS rounds. With GUARD set, a pin is left where
# the cell's delay would take its setup slack under eco2_setup_margin. The
# cells are named PREFIX_N; the list of their names is returned.
proc hold_delay_rounds {prefix label rounds guard} {
    global corners eco2_hold_margin eco2_setup_margin
    set delay_masters {HB1xp67_ASAP7_75t_R 13.0 HB2xp67_ASAP7_75t_R 20.0 HB3xp67_ASAP7_75t_R 27.0 HB4xp67_ASAP7_75t_R 35.0}
    set cells {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins {}
        foreach corner $corners {
            foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                    -slack_max [expr {$eco2_hold_margin * 1e-12}] -corner $corner] {
                set iterm [sta::sta_to_db_pin [$end pin]]
                if {$iterm eq "NULL"} {
                    set iterm [scan_output_feed [get_full_name [$end pin]]]
                }
                if {$iterm eq "NULL"} {
                    continue
                }
                set need [expr {$eco2_hold_margin - [$end slack] * 1e12}]
                set name [$iterm getName]
                if {![dict exists $pins $name] || [lindex [dict get $pins $name] 1] < $need} {
                    dict set pins $name [list $iterm $need [$end pin]]
                }
            }
        }
        set inserted 0
        set left 0
        dict for {name entry} $pins {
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
            if {$guard} {
                set setup [get_property $pin slack_max]
                if {![string is double -strict $setup] || $setup - $chosen_delay < $eco2_setup_margin} {
                    incr left
                    continue
                }
            }
            set cell [insert_delay $iterm $chosen ${prefix}_[llength $cells]]
            lappend cells [$cell getName]
            incr inserted
        }
        utl::info FLW 321 "eco2: $label hold round $round, [dict size $pins] pins under $eco2_hold_margin ps, $inserted delay cells, $left pins left for setup"
        if {!$inserted} {
            break
        }
    }
    return $cells
}

# a clock buffer on a net of its own in front of some loads of a clock net,
# at their centre
proc insert_clock_buffer {iterms master name} {
    set block [ord::get_db_block]
    set net [[lindex $iterms 0] getNet]
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $cell setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $new_net
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $new_net
    return $cell
}

if {$phase eq "clock"} {
    # Port registers at SS. On tree 10 the PCS registers arrived up to
    # 75.3 ps before the mean of the top's registers, which the 7,488 FIFO
    # entries, 12 to 56 ps after it, hold late, and 126 of 496 were further
    # from it than the 48.5 ps that the ports allow. The registers more than
    # port_window before the mean get a clock buffer in front of them, one a
    # leaf net, and another in the next round while they stay early.
    set port_window 25.0
    set port_buffer_master BUFx4_ASAP7_75t_L
    set slow_corner [lindex $corners 0]
    set registers [pcs_registers]
    set port_buffers {}
    for {set round 1} {$round <= 3} {incr round} {
        lassign [::clock_arrival::measure core_clk] name pins means
        set mean [dict get $means $slow_corner]
        set groups {}
        set worst 0.0
        dict for {pin times} $pins {
            set early [expr {($mean - [dict get $times $slow_corner]) * 1e12}]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || ![dict exists $registers [[$iterm getInst] getName]]} {
                continue
            }
            set worst [expr {max($worst, $early)}]
            if {$early > $port_window} {
                dict lappend groups [[$iterm getNet] getName] $iterm
            }
        }
        utl::info FLW 323 [format "eco2: port round %d, %d PCS registers, the earliest %.1f ps before the mean at %s, %d leaf nets to delay" \
            $round [dict size $registers] $worst $slow_corner [dict size $groups]]
        if {![dict size $groups]} {
            break
        }
        dict for {net iterms} $groups {
            set cell [insert_clock_buffer $iterms $port_buffer_master eco2_port_clock_[llength $port_buffers]]
            lappend port_buffers [$cell getName]
        }
    }

    # Clock-pin slew. Eight FIFO flops on one leaf net slewed at 67.1 ps at
    # TT (limit 60) behind their BUFx12 on tree 10. A leaf whose clock pins
    # slew over clock_slew_limit at SS keeps the half of its loads nearer
    # its buffer, and a copy of the buffer on the same input drives the
    # other half. At SS those eight slew at 66.8 to 71.8 ps.
    set clock_slew_limit 62.0
    set leaves {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $clock_slew_limit} {
            set iterm [sta::sta_to_db_pin $pin]
            dict set leaves [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    set clones {}
    dict for {name net} $leaves {
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "NULL" || [llength $loads] < 2} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set ranked {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
        }
        set ranked [lsort -integer -index 0 $ranked]
        set far [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]
        set source [[[$driver getInst] findITerm A] getNet]
        set cell [insert_clock_buffer $far [[[$driver getInst] getMaster] getName] eco2_leaf_clock_[llength $clones]]
        [$cell findITerm A] disconnect
        [$cell findITerm A] connect $source
        lappend clones [$cell getName]
    }
    utl::info FLW 324 "eco2: [llength $port_buffers] port clock buffers, [llength $clones] leaf buffers copied for clock-pin slew"

    # Clock wires over the slew limit. The reference clock's root buffer
    # took its input at 566.4 ps at SS on tree 10, behind an unrepeated
    # wire from the pin beside the pll; repair_design leaves clock nets
    # alone. A clock pin over the limit on a clock input's own net gets a
    # repeater of its own halfway between the port and the pin.
    set repeaters {}
    foreach pin [slew_violators] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {![llength [get_property [get_pins $pin] clocks]] || ![llength [$net getBTerms]]} {
            continue
        }
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [$iterm getAvgXY] found to_x to_y
        set cell [insert_clock_buffer [list $iterm] BUFx12_ASAP7_75t_L eco2_clock_repeater_[llength $repeaters]]
        $cell setLocation [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]
        lappend repeaters "[$cell getName] for $pin"
    }
    utl::info FLW 326 "eco2: [llength $repeaters] clock repeaters ([join $repeaters {, }])"

    lassign [::clock_arrival::measure core_clk] name pins means
    foreach corner $corners {
        set mean [dict get $means $corner]
        set off 0.0
        dict for {pin times} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL" && [dict exists $registers [[$iterm getInst] getName]]} {
                set off [expr {max($off, abs([dict get $times $corner] - $mean) * 1e12)}]
            }
        }
        utl::info FLW 325 [format "eco2: %s mean arrival %.1f ps, PCS registers within %.1f ps of it" $corner [expr {$mean * 1e12}] $off]
    }
}

if {$phase eq "test"} {
    # Hold and removal in shift mode. The port budgets count from the test
    # clock's mean arrival, and the registers behind scan_in, the PCS inputs
    # and core_reset_n sit up to 133 ps after it on tree 10, so that hold
    # missed by up to 42.4 ps at SS and 31.8 ps at FF and removal by 97.1 ps
    # (runs/top_clock_tree_10_closure.rst); the port clock buffers above add
    # misses of their own on the paths into the PCS registers. Flavour swaps
    # cannot add that much, so each such pin gets a delay cell in front of
    # it, the smallest that covers its miss at FF, and another in the next
    # round while it misses at either corner. Output ports are left, their
    # misses being the SDC's to mend, but for the scan outputs: a chain may
    # end on a register of the axi clock's short branch, some 525 ps ahead of
    # the test clock's mean at SS, and on the rebuilt top scan_out[148] then
    # missed output hold by 388.8 ps at SS (s_axi_rdata[20] at the chain's
    # end). The delay cells go in front of the port's buffer, one a round
    # for up to twelve rounds.
    #
    # The session reads the clock-gate views without their enable condition
    # (flow/lib/gate_views.tcl), so that the axi clock has its latency up to
    # the divider gate, which test_mode holds open, and the registers behind
    # the FIFO gates are clocked in shift mode.
    set delay_cells [hold_delay_rounds eco2_hold test 12 0]
    set stream [open $out/8_eco_delays.txt w]
    puts $stream $delay_cells
    close $stream
    report_figures eco2_test
    report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco2_test_hold.txt
}

if {$phase eq "edit"} {
    # The delay cells may not cost functional setup its margin at SS: at a
    # pin that misses, they are taken out one at a time, the one next to the
    # pin first.
    set stream [open $out/8_eco_delays.txt]
    set delay_cells [read $stream]
    close $stream
    set loads {}
    foreach name $delay_cells {
        foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $delay_cells} {
                lappend loads $iterm
            }
        }
    }
    set taken 0
    foreach iterm $loads {
        set pin [get_pins [$iterm getName]]
        while {1} {
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack] || $slack >= $eco2_setup_margin} {
                break
            }
            set driver [net_driver [$iterm getNet]]
            if {$driver eq "NULL" || [$driver getName] ni $delay_cells} {
                break
            }
            remove_delay $iterm
            incr taken
        }
    }
    utl::info FLW 322 "eco2: [llength $delay_cells] delay cells before [llength $loads] pins, $taken taken out for setup"

    # Functional hold. On tree 10 the swap session left hold at FF at -8.4 ps
    # on 4 shift links into the PCS response registers, whose clock the
    # port clock buffers above delay, and flavour swaps cannot add that much.
    # Those pins get delay cells here as in the test session, where setup
    # allows them.
    set function_cells [hold_delay_rounds eco2_function_hold function 3 1]

    # Slew at SS on the extracted wires. The first round's swaps left 227
    # pins over the 320 ps limit, mostly inputs on long nets whose drivers
    # are SLVT already or held by the hold guard, and the reference clock's
    # root buffer behind its unrepeated wire from the pin (566.4 ps). A net
    # that the repair splits keeps the parasitics of its old wire, and new
    # nets have none, so the repair aims 5% under the limit.
    repair_design -slew_margin 5

    # more M8 and M9 straps, for static IR (flow/counter_engine/upper_grid.tcl)
    source flow/counter_engine/upper_grid.tcl

    # Only the changed nets are routed again. With the wires of every cell
    # within 2 um of a changed one taken off as well (12,611 nets for 490
    # cells), the first iteration of the detailed route ended at 58,497
    # markers after 28 minutes at 41.5 GB and was stopped; the trial that
    # routed the changed nets of 149 buffers alone on the same layout ended
    # clean in five iterations.
    set neighbour_reach 0.0
}
