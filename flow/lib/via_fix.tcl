# The kit's deck asks 30 nm between the corners of two V1 cuts that have no
# M2 end-cap (V1.S.3), which the technology LEF does not tell the router. The
# grid's via stacks from the M1 rails to the M5 straps end in a row of three V1
# cuts on the rail, and a cut inside a scan flop's layout or one that the
# router puts on a pin next to the rail can come within 27 nm of the row's end.
# Each such grid cut is taken out of its row; the two others still join the
# rail to its strap. The cells' own cuts come from the kit's layouts, since
# their LEF obstructions leave some out.

# {x1 y1 x2 y2} boxes in dbu of the cuts on a via layer of a via, at its origin
proc via_cuts {via layer x y} {
    set cuts {}
    foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getName] eq $layer} {
            lappend cuts [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $cuts
}

# whether two cuts face each other corner to corner closer than the limit
proc corners_close {a b limit} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set dy [expr {max($by1 - $ay2, $ay1 - $by2)}]
    return [expr {$dx > 0 && $dy > 0 && $dx * $dx + $dy * $dy < $limit * $limit}]
}

proc fix_grid_cuts {cuts_file {layer V1} {limit_nm 30}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$limit_nm * $dbu / 1000.0}]
    set bin 200

    # cell cuts, from the layouts' table in nm
    set master_cuts [dict create]
    set stream [open $cuts_file]
    foreach line [split [string trim [read $stream]] "\n"] {
        lassign $line master x1 y1 x2 y2
        dict lappend master_cuts $master [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu / 1000.0)}}]
    }
    close $stream
    set others {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $master_cuts $name]} continue
        lassign [$inst getOrigin] ox oy
        set orient [$inst getOrient]
        foreach cut [dict get $master_cuts $name] {
            lassign $cut a b c d
            switch $orient {
                R0 {set box [list $a $b $c $d]}
                MX {set box [list $a [expr {-$d}] $c [expr {-$b}]]}
                MY {set box [list [expr {-$c}] $b [expr {-$a}] $d]}
                R180 {set box [list [expr {-$c}] [expr {-$d}] [expr {-$a}] [expr {-$b}]]}
                default {utl::error FLW 150 "[$inst getName]: orientation $orient is not handled"}
            }
            lassign $box a b c d
            lappend others [list [expr {$a + $ox}] [expr {$b + $oy}] [expr {$c + $ox}] [expr {$d + $oy}]]
        }
    }
    set cell_count [llength $others]

    # router cuts, from the wires of the signal nets
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set x 0
        set y 0
        while {1} {
            # dbWireDecoder opcodes: 4 and 5 points, 6 block via, 7 tech via, 12 end
            set op [$decoder next]
            if {$op == 12} break
            if {$op == 4 || $op == 5} {
                lassign [$decoder getPoint] x y
            } elseif {$op == 6} {
                lappend others {*}[via_cuts [$decoder getVia] $layer $x $y]
            } elseif {$op == 7} {
                lappend others {*}[via_cuts [$decoder getTechVia] $layer $x $y]
            }
        }
    }
    set wire_count [expr {[llength $others] - $cell_count}]
    set bins [dict create]
    foreach cut $others {
        dict lappend bins "[expr {[lindex $cut 0] / $bin}],[expr {[lindex $cut 1] / $bin}]" $cut
    }

    # grid vias, each rebuilt without its cuts that come too close
    set reduced [dict create]
    set fixed 0
    set removed_cuts 0
    set emptied 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} continue
                lassign [$sbox getViaXY] vx vy
                set drop {}
                set index 0
                foreach cut [via_cuts $via $layer $vx $vy] {
                    set close 0
                    foreach dx {-1 0 1} {
                        foreach dy {-1 0 1} {
                            set key "[expr {[lindex $cut 0] / $bin + $dx}],[expr {[lindex $cut 1] / $bin + $dy}]"
                            if {![dict exists $bins $key]} continue
                            foreach other [dict get $bins $key] {
                                if {[corners_close $cut $other $limit]} {
                                    set close 1
                                }
                            }
                        }
                    }
                    if {$close} {
                        lappend drop $index
                    }
                    incr index
                }
                if {![llength $drop]} continue
                # A via whose every cut comes too close is taken out whole,
                # since the router reads no via without a cut (DRT-0100): the
                # rail then takes its supply from the stacks at the other
                # straps. The slice's third round, which routes every signal
                # net again, put a router cut beside the one cut that an
                # earlier round had left of a stack.
                if {[llength $drop] == $index} {
                    utl::warn FLW 151 "grid via [$via getName] at $vx $vy: every $layer cut is too close to another, the via taken out"
                    odb::dbSBox_destroy $sbox
                    incr emptied
                    incr removed_cuts $index
                    continue
                }
                set name "[$via getName]_without_[join $drop _]"
                if {![dict exists $reduced $name]} {
                    # An earlier round may have made this via already: its name
                    # says which cuts it leaves out. dbVia_create returns NULL
                    # for a name in use, and the second slice round crashed on
                    # that twice.
                    set copy [$block findVia $name]
                    if {$copy eq "NULL"} {
                        set copy [odb::dbVia_create $block $name]
                        set index 0
                        foreach box [$via getBoxes] {
                            set box_layer [$box getTechLayer]
                            if {[$box_layer getName] eq $layer} {
                                set keep [expr {[lsearch -exact $drop $index] < 0}]
                                incr index
                                if {!$keep} continue
                            }
                            odb::dbBox_create $copy $box_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                        }
                    }
                    dict set reduced $name $copy
                }
                set shape [$sbox getWireShapeType]
                odb::dbSBox_destroy $sbox
                odb::dbSBox_create $swire [dict get $reduced $name] $vx $vy $shape
                incr fixed
                incr removed_cuts [llength $drop]
            }
        }
    }
    utl::info FLW 152 "grid $layer: $removed_cuts cuts taken out, $fixed vias rebuilt without some of theirs and $emptied taken out whole, against $cell_count cell cuts and $wire_count router cuts"
    return $fixed
}
