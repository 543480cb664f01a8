# Before the route: the top's clock pins move to where floorplan.tcl now
# places them, over the middle of the keep-out beside the PLL. The placed
# database has them in the slack between the keep-out and the slices, where
# the detailed router found no path down from M7 to pll_ref_clk (DRT-0255).
proc move_clock_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pll [[$block findInst u_pll] getBBox]
    set keepout [expr {round($::pll_keepout * $dbu)}]
    foreach {name x} [list pll_ref_clk [expr {[$pll xMin] - $keepout / 2}] clk_out [expr {[$pll xMax] + $keepout / 2}]] {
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
    utl::info FLW 241 "clock pins moved over the PLL keep-out"
}
