# Before the route: the top's clock pins move to where floorplan.tcl now
# places them, over the middle of the keep-out beside the PLL. The placed
# database has them in the slack between the keep-out and the slices, where
# the detailed router found no path down from M7 to pll_ref_clk (DRT-0255).
#
# A pin must not stand over the end of a strap on its layer. The clk_out pin
# stood 2.9 um above a VDD strap on M7, between PCS pins on M5 and M7, and
# the detailed router found no path to it (DRT-0255). Each pin takes the
# track nearest its place that no strap and no other pin uses.
# In the 116 um bays the PCS pins spread over 17.75 um beside the PLL, the
# clock pins' place included, and left no free M7 track within 40 pitches
# (2.6 um) of it; the nearest free track is taken within 30 um.
set clock_pin_reach 470
proc free_pin_track {name x} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set pitch [$layer getPitch]
    set half [expr {[$layer getWidth] / 2}]
    set used {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
                    lappend used [list [$wire xMin] [$wire xMax]]
                }
            }
        }
    }
    foreach other [$block getBTerms] {
        if {$other eq $bterm} {
            continue
        }
        foreach bpin [$other getBPins] {
            foreach pin_box [$bpin getBoxes] {
                if {[$pin_box getTechLayer] eq $layer} {
                    lappend used [list [$pin_box xMin] [$pin_box xMax]]
                }
            }
        }
    }
    set grid [$block findTrackGrid $layer]
    set best ""
    foreach track [$grid getGridX] {
        if {abs($track - $x) > $::clock_pin_reach * $pitch} {
            continue
        }
        set free 1
        foreach span $used {
            lassign $span x1 x2
            if {$track + $half + $pitch > $x1 && $track - $half - $pitch < $x2} {
                set free 0
                break
            }
        }
        if {$free && ($best eq "" || abs($track - $x) < abs($best - $x))} {
            set best $track
        }
    }
    if {$best eq ""} {
        utl::error FLW 242 "no free [$layer getName] track within $::clock_pin_reach pitches of $name"
    }
    return $best
}

proc move_clock_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pll [[$block findInst u_pll] getBBox]
    set keepout [expr {round($::pll_keepout * $dbu)}]
    foreach {name x} [list pll_ref_clk [expr {[$pll xMin] - $keepout / 2}] clk_out [expr {[$pll xMax] + $keepout / 2}]] {
        set x [free_pin_track $name $x]
        foreach bpin [[$block findBTerm $name] getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set half [expr {([$box xMax] - [$box xMin]) / 2}]
                set y1 [$box yMin]
                set y2 [$box yMax]
                set status [$bpin getPlacementStatus]
                odb::dbBox_destroy $box
                odb::dbBox_create $bpin $layer [expr {$x - $half}] $y1 [expr {$x + $half}] $y2
                $bpin setPlacementStatus $status
            }
        }
    }
    utl::info FLW 241 "clock pins moved over the PLL keep-out, clear of straps and other pins"
}

# The tree stage puts each port buffer beside its pin (buffer_signal_ports,
# flow/counter_engine/clock.tcl), and its hold repair, with the scan enable
# free, then puts hold buffers ahead of many of them. On tree 10 the global
# router left two nets over the PLL in gcells of no capacity and did not
# clear them in 34 extra iterations: the PCS request pins take every M5 track
# over some 15 um at the top edge west of the PLL, the strip below them stood
# at 100 to 115% of its tracks, and 28 port buffers stood in its top rows,
# under the pins, each behind a hold buffer. Tree 8, with the same pins and
# no port buffers, routed without overflow after 4 extra iterations. A port
# buffer that no longer meets its port, since a hold buffer now stands
# between, is taken out again: the port meets that hold buffer.
proc remove_shadowed_port_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match port_buffer_in_* [$inst getName]]} continue
        set input_net [[$inst findITerm A] getNet]
        if {[llength [$input_net getBTerms]]} continue
        set output_net [[$inst findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr removed
    }
    utl::info FLW 249 "$removed input port buffers behind a hold buffer taken out"
}
remove_shadowed_port_buffers

# A port's inverter on the far side of the PLL from its register. Placement
# left five PCS response registers west of the PLL, each with its scan
# successor beside it and its port's inverter east of the PLL, beside the
# port; each such net needs a detour round the PLL from the strip west of it,
# whose tracks the PCS request pins fill, and on tree 10 two of them stayed
# over the PLL in gcells of no capacity. Fourteen other PCS response ports
# have their inverters west, beside their registers, and those port nets
# found their way round. The inverter moves beside its register, so that
# the register's net stays local and the port's net takes the detour.
proc move_port_drivers_to_registers {} {
    set block [ord::get_db_block]
    set pll [[$block findInst u_pll] getBBox]
    set moved {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} continue
        set source NULL
        foreach iterm [[[$driver findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            }
        }
        if {$source eq "NULL"} continue
        lassign [$source getAvgXY] found source_x source_y
        lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
        set across [expr {($source_x < [$pll xMin] && $driver_x > [$pll xMax]) ||
                          ($source_x > [$pll xMax] && $driver_x < [$pll xMin])}]
        if {!$across || $source_y < [$pll yMin] || $driver_y < [$pll yMin]} continue
        $driver setLocation [expr {round($source_x)}] [expr {round($source_y)}]
        lappend moved [$driver getName]
    }
    if {[llength $moved]} {
        detailed_placement -max_displacement $::legal_reach
        check_placement -verbose
    }
    utl::info FLW 250 "[llength $moved] port drivers moved beside their registers across the PLL: [join $moved {, }]"
}
move_port_drivers_to_registers

# Nets that functional mode holds constant. The tree stage's electrical
# repair runs with test_mode and scan_enable at their functional values, so
# their nets are left as they are, and after tree 10's tree the test_mode
# port's buffer on the west edge drove the test clock multiplexer's select
# beside the PLL, some 300 um away, unrepeated (1,343 ps of slew at SS), and
# the scan enable leaf beside the PLL-control registers reached the lock
# gate, which the tree stage had moved to the root (1,024 ps). Shift and
# capture mode time those nets, so they are repaired here with both ports
# free, and the functional constraints are then read again.
proc repair_constant_nets {} {
    free_scan_enable
    unset_case_analysis [get_ports test_mode]
    estimate_parasitics -placement
    repair_design
    global_connect
    detailed_placement -max_displacement $::legal_reach
    check_placement -verbose
    read_constraints constraints/$::env(BLOCK)_$::main_mode.sdc
    utl::info FLW 248 "nets constant in functional mode repaired with test_mode and scan_enable free"
}
repair_constant_nets
