source flow/lib/common.tcl

# netlist
read_physical
read_verilog $out/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/lib/scan_replace.tcl

# cell and macro areas, the cells with their scan flops
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
utl::info FLW 1 [format "cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]

# A block sized by utilization gets a core of the setup's aspect ratio here,
# rounded up to the placement grid. Otherwise its floorplan hook draws the outline.
if {$core_sizing eq "utilization"} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $site_name]
        if {$site ne "NULL"} {
            break
        }
    }
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set row_height [expr {double([$site getHeight]) / $dbu}]
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_width [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_width - 1e-6) * $site_width}]
    set core_height [expr {ceil($core_width * $aspect_ratio / $row_height - 1e-6) * $row_height}]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    utl::info FLW 2 [format "at %.0f%% a core of %.1f um2: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
        [expr {100 * $utilization}] $core_area $core_width $core_height $die_width $die_height \
        [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
    initialize_floorplan -site $site_name \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    source $platform/openRoad/make_tracks.tcl
}

# macros and pins
source flow/$::env(BLOCK)/floorplan.tcl
check_macros

# taps, with rows too short for a tap beside a macro removed
set tap_master $tap_cell[vt_tag [lindex $vt_order 0]]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] -row_min_width $min_row_width

write_db $out/1_floorplan.odb
