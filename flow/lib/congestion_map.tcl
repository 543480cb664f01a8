# Demand of the global routes in each gcell against its tracks, from the
# routing guides in the database: a guide on a layer takes one track in each
# gcell that it covers. The map sums demand and tracks over tiles of tile x
# tile gcells, since one gcell holds only a dozen tracks. Capacity is the
# tracks on that layer less the layer adjustment; the blockages of macros and straps, which the router also
# takes off, are not, so the figure reads low over them. Writes the shapes,
# a picture and a table of the share of gcells in each band.
proc write_congestion_map {png table layers adjustment {tile 8}} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$block getDieArea]
    set xs [lsort -integer -unique [concat [$grid getGridX] [list [$die xMax]]]]
    set ys [lsort -integer -unique [concat [$grid getGridY] [list [$die yMax]]]]
    set columns [expr {[llength $xs] - 1}]
    set rows [expr {[llength $ys] - 1}]
    set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]

    # tracks a gcell on each layer
    set capacity [dict create]
    foreach name $layers {
        set layer [$tech findLayer $name]
        set pitch [$layer getPitch]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            dict set capacity $name [expr {double($step_y) / $pitch * (1.0 - $adjustment)}]
        } else {
            dict set capacity $name [expr {double($step_x) / $pitch * (1.0 - $adjustment)}]
        }
    }

    set demand [dict create]
    set guides 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set name [[$guide getLayer] getName]
            if {![dict exists $capacity $name]} continue
            set box [$guide getBox]
            set c1 [expr {max(0, ([$box xMin] - [lindex $xs 0]) / $step_x)}]
            set c2 [expr {min($columns - 1, ([$box xMax] - 1 - [lindex $xs 0]) / $step_x)}]
            set r1 [expr {max(0, ([$box yMin] - [lindex $ys 0]) / $step_y)}]
            set r2 [expr {min($rows - 1, ([$box yMax] - 1 - [lindex $ys 0]) / $step_y)}]
            for {set c $c1} {$c <= $c2} {incr c} {
                for {set r $r1} {$r <= $r2} {incr r} {
                    dict incr demand "$name,$c,$r"
                }
            }
            incr guides
        }
    }
    if {$guides == 0} {
        utl::error FLW 160 "congestion map: the database holds no routing guides"
    }

    set tile_demand [dict create]
    dict for {key count} $demand {
        lassign [split $key ,] name c r
        dict incr tile_demand "$name,[expr {$c / $tile}],[expr {$r / $tile}]" $count
    }
    set load [dict create]
    dict for {key count} $tile_demand {
        lassign [split $key ,] name c r
        set cells [expr {(min($columns, ($c + 1) * $tile) - $c * $tile) * (min($rows, ($r + 1) * $tile) - $r * $tile)}]
        set share [expr {$count / ([dict get $capacity $name] * $cells)}]
        if {![dict exists $load "$c,$r"] || [dict get $load "$c,$r"] < $share} {
            dict set load "$c,$r" $share
        }
    }

    set bands {0.5 0.7 0.85 1.0 1.15}
    set counts {0 0 0 0 0 0}
    set shapes [file rootname $png].shapes
    set stream [open $shapes w]
    puts $stream "die [box_microns $die $dbu]"
    set tile_columns [expr {($columns + $tile - 1) / $tile}]
    set tile_rows [expr {($rows + $tile - 1) / $tile}]
    for {set c 0} {$c < $tile_columns} {incr c} {
        for {set r 0} {$r < $tile_rows} {incr r} {
            set share [expr {[dict exists $load "$c,$r"] ? [dict get $load "$c,$r"] : 0.0}]
            set band 0
            foreach limit $bands {
                if {$share >= $limit} {
                    incr band
                }
            }
            lset counts $band [expr {[lindex $counts $band] + 1}]
            set x1 [expr {double([lindex $xs [expr {$c * $tile}]]) / $dbu}]
            set y1 [expr {double([lindex $ys [expr {$r * $tile}]]) / $dbu}]
            set x2 [expr {double([lindex $xs [expr {min($columns, ($c + 1) * $tile)}]]) / $dbu}]
            set y2 [expr {double([lindex $ys [expr {min($rows, ($r + 1) * $tile)}]]) / $dbu}]
            puts $stream [format "load%d %.3f %.3f %.3f %.3f" $band $x1 $y1 $x2 $y2]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            puts $stream "macro [box_microns [$inst getBBox] $dbu]"
        }
    }
    close $stream
    exec klayout -zz -r flow/lib/congestion_picture.py -rd shapes=$shapes -rd png=$png

    set total [expr {$tile_columns * $tile_rows}]
    set out [open $table w]
    puts $out "global-route demand against tracks, fullest layer of each tile of $tile x $tile gcells ($tile_columns x $tile_rows tiles, layers [join $layers {, }], adjustment $adjustment; macro and strap blockages not taken off)"
    foreach label {"under 50%" "50 to 70%" "70 to 85%" "85 to 100%" "100 to 115%" "over 115%"} count $counts {
        puts $out [format "%-12s %6d tiles  %5.1f%%" $label $count [expr {100.0 * $count / $total}]]
    }
    close $out
    utl::info FLW 161 "congestion map: $guides guides, [lindex $counts 4] + [lindex $counts 5] of $total tiles at or over their tracks"
}
