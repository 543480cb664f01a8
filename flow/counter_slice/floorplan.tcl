set core [$block getCoreArea]
set tech [ord::get_db_tech]

# SRAMs in bank order
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
        lappend rams [list [$inst getName] $inst]
    }
}
set rams [lsort -dictionary -index 0 $rams]
if {[llength $rams] != 4} {
    utl::error FLW 110 "four SRAMs expected, [llength $rams] found"
}
set ram_master [[lindex $rams 0 1] getMaster]
set ram_width [$ram_master getWidth]
set ram_height [$ram_master getHeight]
if {2 * $ram_height > [$core dy]} {
    utl::error FLW 111 "the core is too low for two SRAMs"
}

# track of the SRAM pins, which are all on one horizontal layer
foreach mterm [$ram_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set ram_pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        break
    }
}
set ram_pin_center [expr {([$ram_pin yMin] + [$ram_pin yMax]) / 2}]
set ram_tracks [[$block findTrackGrid [$ram_pin getTechLayer]] getGridY]
set ram_track_offset [lindex $ram_tracks 0]
set ram_track_pitch [expr {[lindex $ram_tracks 1] - [lindex $ram_tracks 0]}]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]

# first row position from y onwards (step 1 up, -1 down) that puts the SRAM pins on their tracks
proc ram_row {y step} {
    global core row_step ram_pin_center ram_track_offset ram_track_pitch
    set rows [expr {double($y - [$core yMin]) / $row_step}]
    set y [expr {[$core yMin] + int($step > 0 ? ceil($rows) : floor($rows)) * $row_step}]
    for {set tries 0} {$tries < $ram_track_pitch} {incr tries} {
        if {($y + $ram_pin_center - $ram_track_offset) % $ram_track_pitch == 0} {
            return $y
        }
        incr y [expr {$step * $row_step}]
    }
    utl::error FLW 112 "no row puts the SRAM pins on their tracks"
}

# banks 0 and 1 mirrored on the west edge, 2 and 3 upright on the east edge, so that
# every SRAM has its pins toward the logic column; one of each pair at the south
# edge and one at the north edge
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set west [$core xMin]
set east [expr {[$core xMin] + (([$core xMax] - $ram_width - [$core xMin]) / $site_width) * $site_width}]
set south [ram_row [$core yMin] 1]
set north [ram_row [expr {[$core yMax] - $ram_height}] -1]
foreach ram $rams x [list $west $west $east $east] y [list $south $north $south $north] orient {MY MY R0 R0} {
    place_macro -macro_name [lindex $ram 0] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orient -exact
    utl::info FLW 113 [format "%s at %.3f %.3f %s" [lindex $ram 0] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}

# signal pins on the south edge in the order of the top's spine, a bus at a time
set buses {}
foreach bterm [$block getBTerms] {
    if {![regexp {^([^\[]+)(?:\[([0-9]+)\])?$} [$bterm getName] -> bus bit]} {
        continue
    }
    if {$bus ni $pin_order} {
        utl::error FLW 114 "port [$bterm getName] has no place in the pin order"
    }
    dict lappend buses $bus [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
}
set pin_tracks [[$block findTrackGrid [$tech findLayer $pin_layer]] getGridX]
set pin_count [llength [$block getBTerms]]
set span [expr {$pin_count * $pin_pitch_tracks + ([dict size $buses] - 1) * $bus_gap_tracks}]
set center [expr {round((([$core xMin] + [$core xMax]) / 2 - [lindex $pin_tracks 0]) / double([lindex $pin_tracks 1] - [lindex $pin_tracks 0]))}]
set track [expr {$center - $span / 2}]
foreach bus $pin_order {
    foreach bit [lsort -integer -index 0 [dict get $buses $bus]] {
        set x [expr {double([lindex $pin_tracks $track]) / $dbu}]
        place_pin -pin_name [lindex $bit 1] -layer $pin_layer -location [list $x [expr {[lindex $pin_size 1] / 2}]] -pin_size $pin_size
        incr track $pin_pitch_tracks
    }
    incr track [expr {$bus_gap_tracks - $pin_pitch_tracks}]
}
