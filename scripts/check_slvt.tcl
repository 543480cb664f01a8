proc input {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

proc read_block {path} {
    if {![file readable $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

# standard cells and SLVT cells of a level, macros, taps and fillers left out
proc cell_counts {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    if {!$cells} {
        error "no standard cells in [$block getName]"
    }
    return [list $cells $slvt]
}

set limit 25.0
set failed 0

proc report {item code outcome} {
    if {$code} {
        set status FAIL
        set figure "not measured: $outcome"
    } else {
        lassign $outcome cells slvt
        set share [expr {100.0 * $slvt / $cells}]
        set status [expr {$share <= $::limit ? "PASS" : "FAIL"}]
        set figure [format "%d of %d cells (%.1f%%, at most %g%%)" $slvt $cells $share $::limit]
    }
    puts "CHECK $status $item SLVT: $figure"
    if {$status eq "FAIL"} {
        incr ::failed
    }
}

set slice_code [catch {
    set slice [read_block [input SLICE_DB build/counter_slice/3_place.odb]]
    cell_counts $slice
} slice_counts]
report counter_slice $slice_code $slice_counts

set engine_code [catch {
    set engine [read_block [input ENGINE_DB build/counter_engine/3_place.odb]]
    cell_counts $engine
} engine_counts]
report counter_engine $engine_code $engine_counts

# every placement of the slice counts
set total_code [catch {
    if {$slice_code || $engine_code} {
        error "both levels are needed"
    }
    set placements 0
    foreach inst [$engine getInsts] {
        if {[[$inst getMaster] getName] eq [$slice getName]} {
            incr placements
        }
    }
    if {!$placements} {
        error "no instance of [$slice getName] in [$engine getName]"
    }
    lassign $slice_counts slice_cells slice_slvt
    lassign $engine_counts engine_cells engine_slvt
    list [expr {$placements * $slice_cells + $engine_cells}] [expr {$placements * $slice_slvt + $engine_slvt}]
} total_counts]
set item "all levels"
if {!$total_code} {
    append item " ($placements x [$slice getName] and [$engine getName])"
}
report $item $total_code $total_counts

puts "CHECK [expr {$failed ? "FAIL" : "PASS"}] SLVT: $failed of 3 items failed"
if {$failed} {
    exit 1
}
