# Sign-off's IR model feeds each slice at the middle of its M6 pins. At six
# slices on VSS and at two on VDD that middle lies about 4 um from the nearest
# top strap of the pin's net, and the pins alone then take about 5 mV of the
# top's share. M8 and M9 therefore get one more strap of the pdngen width in
# each gap between the two rails, which halves the resistance of their
# meshes. The kit's deck limits both layers to 2 um, so the straps cannot be
# widened instead. No signal is routed above M7, and the existing straps stay
# in place, so the feed points on M9 stay valid.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $pll_master} {
        set pll_box [$inst getBBox]
    }
}
set margin [expr {round($pll_keepout * $dbu)}]
set keepout [list [expr {[$pll_box xMin] - $margin}] [expr {[$pll_box yMin] - $margin}] \
    [expr {[$pll_box xMax] + $margin}] [expr {[$pll_box yMax] + $margin}]]

# {x1 y1 x2 y2 net wire} of the supplies' wires on a layer
proc supply_shapes {layer {type ""}} {
    set shapes {}
    foreach net {VDD VSS VDD_PLL} {
        foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {$type ne "" && [$box getWireShapeType] ne $type} continue
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net $wire]
            }
        }
    }
    return $shapes
}

# core straps of VDD and VSS, without the pll grid in the keep-out
proc core_straps {layer keepout} {
    lassign $keepout kx1 ky1 kx2 ky2
    set straps {}
    foreach shape [supply_shapes $layer STRIPE] {
        lassign $shape x1 y1 x2 y2 net
        if {$net ne "VDD_PLL" && !($x1 >= $kx1 && $y1 >= $ky1 && $x2 <= $kx2 && $y2 <= $ky2)} {
            lappend straps $shape
        }
    }
    return $straps
}

# straps in the gaps
# Across is the index of the coordinate in which the straps of a layer follow
# each other (0 for M9, 1 for M8). Each gap of 3.8 um between the two rails
# takes a strap of the same 1.6 um, which leaves 1.1 um on each side against
# the kit's 1.0 um beside wide metal. The new strap takes the net of the strap
# below or west of it, and it ends 1.0 um short of any other supply shape,
# such as the pll grid's straps and ring.
proc gap_straps {layer across keepout} {
    set along [expr {1 - $across}]
    set space [expr {round(1.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set others [supply_shapes $layer]
    set straps [core_straps $layer $keepout]
    set added {}
    foreach strap $straps {
        set low [lindex $strap $across]
        set high [lindex $strap $across+2]
        set start [lindex $strap $along]
        set end [lindex $strap $along+2]
        set width [expr {$high - $low}]

        # nearest strap of the other rail beyond it, alongside
        set next ""
        foreach other $straps {
            if {[lindex $other 4] eq [lindex $strap 4] || [lindex $other $across] <= $high} continue
            if {[lindex $other $along] >= $end || [lindex $other $along+2] <= $start} continue
            if {$next eq "" || [lindex $other $across] < [lindex $next $across]} {
                set next $other
            }
        }
        if {$next eq "" || [lindex $next $across] - $high < $width + 2 * $space} continue

        set new_low [expr {($high + [lindex $next $across] - $width) / 2}]
        set new_high [expr {$new_low + $width}]
        set new_start [expr {max($start, [lindex $next $along])}]
        set new_end [expr {min($end, [lindex $next $along+2])}]
        foreach shape $others {
            if {[lindex $shape $across] >= $new_high + $space || [lindex $shape $across+2] <= $new_low - $space} continue
            set shape_start [lindex $shape $along]
            set shape_end [lindex $shape $along+2]
            if {$shape_start >= $new_end + $space || $shape_end <= $new_start - $space} continue
            if {$shape_start + $shape_end > $new_start + $new_end} {
                set new_end [expr {min($new_end, $shape_start - $space)}]
            } else {
                set new_start [expr {max($new_start, $shape_end + $space)}]
            }
        }
        # a short remnant might cross no strap of its net
        if {$new_end - $new_start < 10 * $width} continue

        if {$across == 0} {
            set box [list $new_low $new_start $new_high $new_end]
        } else {
            set box [list $new_start $new_low $new_end $new_high]
        }
        odb::dbSBox_create [lindex $strap 5] [[ord::get_db_tech] findLayer $layer] {*}$box STRIPE
        lappend added [list {*}$box [lindex $strap 4] [lindex $strap 5]]
    }
    return $added
}

set old_m8 [core_straps M8 $keepout]
set old_m9 [core_straps M9 $keepout]
set new_m8 [gap_straps M8 1 $keepout]
set new_m9 [gap_straps M9 0 $keepout]

# the grid's own via arrays, by net, lower layer and size
set arrays [dict create]
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set via [$box getBlockVia]
            dict set arrays $net [[$via getBottomLayer] getName] \
                "[expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]" $via
        }
    }
}

# an array of the grid's own where a vertical strap fully crosses a
# horizontal one of its net
proc cross_arrays {verticals horizontals lower arrays} {
    set count 0
    foreach vertical $verticals {
        lassign $vertical vx1 vy1 vx2 vy2 net wire
        foreach horizontal $horizontals {
            lassign $horizontal hx1 hy1 hx2 hy2 other
            if {$other ne $net || $vx1 < $hx1 || $vx2 > $hx2 || $hy1 < $vy1 || $hy2 > $vy2} continue
            set size "[expr {$vx2 - $vx1}] [expr {$hy2 - $hy1}]"
            if {![dict exists $arrays $net $lower $size]} continue
            odb::dbSBox_create $wire [dict get $arrays $net $lower $size] \
                [expr {($vx1 + $vx2) / 2}] [expr {($hy1 + $hy2) / 2}] STRIPE
            incr count
        }
    }
    return $count
}

# vias to the new straps
set v7_count [cross_arrays [core_straps M7 $keepout] $new_m8 M7 $arrays]
set v8_count [expr {[cross_arrays $new_m9 [concat $old_m8 $new_m8] M8 $arrays]
    + [cross_arrays $old_m9 $new_m8 M8 $arrays]}]

utl::info FLW 331 "upper grid: [llength $new_m8] M8 and [llength $new_m9] M9 straps added to VDD and VSS, with $v7_count V7 and $v8_count V8 arrays"
