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
