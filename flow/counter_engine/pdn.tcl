set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $pll_master} {
        set pll $inst
    }
}

# supplies
# VDD_PLL reaches only the pll's own pin, and no strap of it meets VDD.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern "^[$pll getName]$" -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width offset pitch} [list \
    M5 0.12 0.3 $strap_pitch \
    M6 0.288 0.5 $strap_pitch \
    M7 0.544 1.0 $strap_pitch \
    M8 1.6 2.0 $upper_pitch \
    M9 1.6 2.0 $upper_pitch] {
    add_pdn_stripe -grid core -layer $layer -nets {VDD VSS} -width $width \
        -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches are widened on V6 and V8, where the default via arrays break
# the kit's cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices join the core grid where its M7 straps cross their M6 pins
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# pll grid
# A VSS ring in the keep-out takes the ends of the core's M7 VSS straps, so
# VSS is joined in metal while VDD_PLL stays on the straps over the pll.
define_pdn_grid -name pll -macro -instances [$pll getName] -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_ring -grid pll -layers {M8 M9} -nets VSS -widths {1.6 1.6} -spacings {1.0 1.0} -core_offsets {1.0 1.0}
foreach layer {M8 M9} {
    add_pdn_stripe -grid pll -layer $layer -nets {VSS VDD_PLL} -width 1.6 -spacing 2.0 -pitch 7.2 -offset 2.0 \
        -extend_to_core_ring
}
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch {0.114 0.114}

proc strap_centers {net layer} {
    set centers {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }
    return [lsort -integer -index 0 $centers]
}

# bumps and pll supply pins
# They lie on straps that only pdngen draws, so the stage calls this once the
# grid is built and before the supplies are checked.
proc finish_grid {} {
    global pll pll_keepout bump_pad bump_pitch reports
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # bumps
    # Every rail has a bump each bump_pitch in x and y, VSS half a pitch east
    # of VDD. A bump is fed on its M9 strap at three points along the
    # strap under the pad, which is how sign-off takes the pad's contact.
    set die [$block getDieArea]
    set pll_box [$pll getBBox]
    set margin [expr {round($pll_keepout * $dbu)}]
    set keepout_x1 [expr {[$pll_box xMin] - $margin}]
    set keepout_y1 [expr {[$pll_box yMin] - $margin}]
    set keepout_x2 [expr {[$pll_box xMax] + $margin}]
    set keepout_y2 [expr {[$pll_box yMax] + $margin}]
    set pad_half [expr {round($bump_pad / 2 * $dbu)}]
    set bump_step [expr {round($bump_pitch * $dbu)}]
    set sources {}
    foreach net {VDD VSS} shift {0 1} {
        set straps [strap_centers $net M9]
        set y [expr {[$die yMin] + $bump_step / 4}]
        set x_start [expr {[$die xMin] + $bump_step / 4 + $shift * $bump_step / 2}]
        while {$y + $pad_half < [$die yMax]} {
            set x $x_start
            while {$x + $pad_half < [$die xMax]} {
                set candidates {}
                foreach strap $straps {
                    lassign $strap strap_x strap_y1 strap_y2
                    if {$y - $pad_half > $strap_y1 && $y + $pad_half < $strap_y2} {
                        lappend candidates [list [expr {abs($strap_x - $x)}] $strap_x]
                    }
                }
                set strap_x [lindex [lsort -integer -index 0 $candidates] 0 1]
                set clear [expr {[llength $candidates] && ($strap_x + $pad_half <= $keepout_x1 || $strap_x - $pad_half >= $keepout_x2
                    || $y + $pad_half <= $keepout_y1 || $y - $pad_half >= $keepout_y2)}]
                if {$clear} {
                    foreach offset {-6 0 6} {
                        lappend sources $net [list M9 [expr {double($strap_x) / $dbu}] [expr {double($y) / $dbu + $offset}]]
                    }
                }
                incr x $bump_step
            }
            incr y $bump_step
        }
    }

    # pll supply pins
    # VDD_PLL has four bumps of its own, on its two outer straps at a third and
    # two thirds of their length, and they are the net's pins.
    set net [$block findNet VDD_PLL]
    set straps [strap_centers VDD_PLL M9]
    set bterm [odb::dbBTerm_create $net VDD_PLL]
    $bterm setSigType POWER
    $bterm setIoType INOUT
    set layer [[ord::get_db_tech] findLayer M9]
    set half [expr {round(0.8 * $dbu)}]
    foreach strap [list [lindex $straps 1] [lindex $straps end-1]] {
        lassign $strap strap_x strap_y1 strap_y2
        foreach fraction {1 2} {
            set y [expr {$strap_y1 + ($strap_y2 - $strap_y1) * $fraction / 3}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $layer [expr {$strap_x - $half}] [expr {$y - $half}] [expr {$strap_x + $half}] [expr {$y + $half}]
            $pin setPlacementStatus FIRM
            lappend sources VDD_PLL [list M9 [expr {double($strap_x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }

    # VSS over the pll
    # The bumps above keep clear of the keep-out, so the pll's VSS current ran
    # through the ring into the core's straps and dropped 3.81% at the pll on
    # tree 6 against the top's 2.0%. VSS therefore has four bumps over the
    # pll as well, on its two outer VSS straps of the pll grid at a third and
    # two thirds of their length, as VDD_PLL has.
    set pll_straps {}
    foreach strap [strap_centers VSS M9] {
        lassign $strap strap_x strap_y1 strap_y2
        # the pll grid's straps, which end inside the keep-out; the core's
        # straps in the bay below it reach far beyond
        if {$strap_x > [$pll_box xMin] && $strap_x < [$pll_box xMax]
            && $strap_y1 >= $keepout_y1 && $strap_y2 <= $keepout_y2
            && $strap_y2 - $strap_y1 > ([$pll_box yMax] - [$pll_box yMin]) / 2} {
            lappend pll_straps $strap
        }
    }
    if {[llength $pll_straps] < 4} {
        utl::error FLW 302 "VSS: [llength $pll_straps] M9 straps over the pll, at least 4 expected"
    }
    foreach strap [list [lindex $pll_straps 1] [lindex $pll_straps end-1]] {
        lassign $strap strap_x strap_y1 strap_y2
        foreach fraction {1 2} {
            set y [expr {$strap_y1 + ($strap_y2 - $strap_y1) * $fraction / 3}]
            lappend sources VSS [list M9 [expr {double($strap_x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }

    # source points for the sign-off configuration
    set stream [open $reports/bumps.toml w]
    foreach net {VDD VSS VDD_PLL} {
        set points [lmap {name point} $sources {if {$name ne $net} continue; format {["%s", %.3f, %.3f]} {*}$point}]
        puts $stream "sources.$net = \[[join $points {, }]\]"
        utl::info FLW 301 "$net: [llength $points] source points"
    }
    close $stream
}
