set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# macros by master, slices in index order
set slices {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $slice_master} {
        lappend slices [list [$inst getName] $inst]
    } elseif {$master eq $pll_master} {
        set pll $inst
    }
}
set slices [lmap entry [lsort -dictionary -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 8 || ![info exists pll]} {
    utl::error FLW 201 "expected eight $slice_master instances and one $pll_master, found [llength $slices] and [info exists pll]"
}
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set pll_width [microns [[$pll getMaster] getWidth]]
set pll_height [microns [[$pll getMaster] getHeight]]

# outline
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set bay_width [expr {$pll_width + 2 * ($pll_keepout + $bay_slack)}]
set row_width [expr {4 * $slice_width + 2 * $pair_channel + $bay_width}]
set core_x2 [snap_up [expr {$west_channel + $row_width + $track_slack}] $site_width]
set core_y1 [snap_up $edge_channel $row_height]
set core_y2 [expr {$core_y1 + [snap_up [expr {2 * $slice_height + $spine_height}] $row_height]}]
set die_width [snap_up [expr {$core_x2 + $edge_channel}] $site_width]
set die_height [snap_up [expr {$core_y2 + $edge_channel}] $row_height]

# The core ends at the slices' outer edges on the north, east and south, so
# the edge channels carry wires and no rows. The west channel keeps its rows
# for the buffers on the scan and control ports.
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_y1 $core_x2 $core_y2]
source $platform/openRoad/make_tracks.tcl
utl::info FLW 202 [format "die %.3f x %.3f um, slices %.3f x %.3f um, bays %.1f um, spine %.2f um" \
    $die_width $die_height $slice_width $slice_height $bay_width [expr {$core_y2 - $core_y1 - 2 * $slice_height}]]

# slices, upper row upright and lower row mirrored so that both pin edges face the spine
set column_x {}
set x $west_channel
foreach gap [list $pair_channel $bay_width $pair_channel] {
    lappend column_x $x
    set x [expr {$x + $slice_width + $gap}]
}
lappend column_x $x
set lower_y $core_y1
set upper_y [expr {$core_y2 - $slice_height}]
foreach inst $slices index {0 1 2 3 4 5 6 7} {
    if {$index < 4} {
        set location [list [lindex $column_x $index] $upper_y]
        set orient R0
    } else {
        set location [list [lindex $column_x [expr {$index - 4}]] $lower_y]
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location $location -orientation $orient
}

# pll at the north edge, centered in the bay between the second and third columns
set bay_x [expr {[lindex $column_x 1] + $slice_width}]
set pll_x [expr {$bay_x + $bay_slack + $pll_keepout}]
set pll_y [expr {$core_y2 - $pll_height}]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0

# pll keep-out
# Rows under it are cut, so that neither taps nor cells can go there, and the
# hard blockage keeps the placer and later repairs out of it.
set box [$pll getBBox]
set keepout [expr {round($pll_keepout * $dbu)}]
set keepout_x1 [expr {[$box xMin] - $keepout}]
set keepout_y1 [expr {[$box yMin] - $keepout}]
set keepout_x2 [expr {[$box xMax] + $keepout}]
set keepout_y2 [expr {[$box yMax] + $keepout}]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $keepout_y1 || [$row_box yMin] >= $keepout_y2
        || [$row_box xMax] <= $keepout_x1 || [$row_box xMin] >= $keepout_x2} {
        continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set row_end [$row_box xMax]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set west_sites [expr {($keepout_x1 - $row_x) / $pitch}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x [expr {$row_x + (($keepout_x2 - $row_x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($row_end - $east_x) / $pitch}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $pitch
    }
}
set keepout_box [lmap value [list $keepout_x1 $keepout_y1 $keepout_x2 [expr {min($keepout_y2, [[$block getCoreArea] yMax])}]] {microns $value}]
create_blockage -region $keepout_box
utl::info FLW 203 "pll at [microns [$box xMin]] [microns [$box yMin]], keep-out [join $keepout_box { }]"

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary $names]
}

proc bit_names {bus first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# north edge
# The slices leave only M7 above them, which runs north to south, so a bus
# cannot turn above a slice. The pcs buses enter over the strips between the
# slices and the pll instead (keep-out and slack), requests west and
# responses east, and run down them into the bay. The clock pins sit in the
# slack beside the keep-out. A bus fills both layers of its strip, so its
# bits are not kept in one ordered group.
set pll_left [microns [$box xMin]]
set pll_right [microns [$box xMax]]
set clock_layer [lindex $north_pin_layers end]
set clock_pin_size [list [microns [[$tech findLayer $clock_layer] getWidth]] 0.5]
# The clock pins stand over the middle of the keep-out beside the PLL, which
# holds no cell and no macro: in the slack beside it, between the keep-out
# and a slice, the detailed router found no path down from M7 (DRT-0255).
# The pin's centre lies half its length inside the die's edge.
set clock_pin_y [expr {$die_height - [lindex $clock_pin_size 1] / 2}]
place_pin -pin_name pll_ref_clk -layer $clock_layer -pin_size $clock_pin_size \
    -location [list [expr {$pll_left - $pll_keepout / 2}] $clock_pin_y]
place_pin -pin_name clk_out -layer $clock_layer -pin_size $clock_pin_size \
    -location [list [expr {$pll_right + $pll_keepout / 2}] $clock_pin_y]

set requests [concat [port_names pcs_req_data*] [port_names {pcs_req_valid* pcs_req_credit*}]]
set responses [concat [port_names {pcs_ready pcs_rsp_credit* pcs_rsp_valid*}] [port_names pcs_rsp_data*]]
set strip_start [expr {$pll_keepout + $bay_slack / 2 - $pin_margin}]
set_io_pin_constraint -region top:[expr {$pll_left - $strip_start}]-[expr {$pll_left - $pin_margin}] -pin_names $requests
set_io_pin_constraint -region top:[expr {$pll_right + $pin_margin}]-[expr {$pll_right + $strip_start}] -pin_names $responses

# west edge: the top's own ports beside the spine, the slices' scan ports beside their rows
set spine_bottom [expr {$lower_y + $slice_height}]
set spine_top $upper_y
set upper_scan [concat [bit_names scan_in 0 71] [bit_names scan_out 0 71]]
set lower_scan [concat [bit_names scan_in 72 143] [bit_names scan_out 72 143]]
set control [concat \
    [port_names {pll_reset_n core_reset_n axi_reset_n test_clk test_mode scan_enable axi_clk_out}] \
    [port_names s_axi_*] \
    [bit_names scan_in 144 183] [bit_names scan_out 144 183]]
set_io_pin_constraint -region left:$spine_bottom-$spine_top -pin_names $control
set_io_pin_constraint -region left:$spine_top-[expr {$spine_top + $spine_height}] -pin_names $upper_scan
set_io_pin_constraint -region left:[expr {$spine_bottom - $spine_height}]-$spine_bottom -pin_names $lower_scan

place_pins -hor_layers $west_pin_layers -ver_layers $north_pin_layers \
    -min_distance $pin_pitch_tracks -min_distance_in_tracks
