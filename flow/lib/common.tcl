source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
set out build/$::env(BLOCK)
set reports $out/reports
file mkdir $reports

set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# liberty, one scene a corner; CORNER narrows a session to one of them
set all_corners $corners
if {[info exists ::env(CORNER)]} {
    set corners [list $::env(CORNER)]
}
source $platform/liberty_suppressions.tcl
# the typical-only macro views are read again for every corner
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
    foreach lib [cell_libs $corner $vt_order] {
        read_liberty -corner $corner $lib
    }
    foreach macro $macros {
        read_liberty -corner $corner [macro_lib $macro $corner]
    }
}

proc read_physical {} {
    global tech_lef vt_order macros
    read_lef $tech_lef
    foreach lef [cell_lefs $vt_order] {
        read_lef $lef
    }
    foreach macro $macros {
        read_lef [macro_lef $macro]
    }
}

proc load_stage {name} {
    global out
    read_db $out/$name.odb
}

# any warning while the SDC is read, such as a name that matches nothing, stops the run
proc read_constraints {sdc} {
    tee -variable ::sdc_log [list read_sdc $sdc]
    set warnings [regexp -all -inline -line {^(?:\[WARNING|Warning).*$} $::sdc_log]
    if {[llength $warnings]} {
        utl::error FLW 101 "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

# The flow repairs with the scan enable free, so that its net gets a buffer
# tree and the shift paths get hold repair; a constant is skipped by both.
# The scan output gates (flow/lib/scan_stitch.tcl) stay closed, as in
# functional mode, so that repair spends nothing on paths to the scan outputs,
# which sign-off times only in shift mode.
proc free_scan_enable {} {
    unset_case_analysis [get_ports $::scan_enable_port]
    set gates [get_pins -quiet scan_out_gate_*/B]
    if {[llength $gates]} {
        set_case_analysis 0 $gates
    }
}

proc check_constraints {} {
    global reports
    tee -variable ::setup_log \
        {check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
    set stream [open $reports/check_setup.txt w]
    puts $stream $::setup_log
    close $stream
    set warnings [regexp -all -inline -line {^(?:\[WARNING|Warning).*$} $::setup_log]
    if {[llength $warnings]} {
        utl::error FLW 102 "check_setup: [join $warnings {; }]"
    }
}

# every macro fixed, inside the core, on the manufacturing grid and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $placed {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend placed $name $box
    }
    if {[llength $faults]} {
        utl::error FLW 103 "illegal macros: [join $faults {; }]"
    }
    utl::info FLW 104 "[expr {[llength $placed] / 2}] macros legal"
}

# every supply pin on its net, and each net a connected grid
proc check_supplies {args} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        utl::error FLW 105 "[llength $open] supply pins unconnected, first [lindex $open 0]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName] {*}$args
        }
    }
}

# cells, SLVT share, utilization and worst slacks of the stage, into the log and a report
proc report_figures {stage} {
    global reports corners
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set flops 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
        if {[$master isSequential]} {
            incr flops
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set lines [list \
        [format "cells %d, sequential %d, SLVT %d (%.1f%%)" $cells $flops $slvt [expr {100.0 * $slvt / $cells}]] \
        [format "utilization %.1f%% (%.1f of %.1f um2, macros and taps included)" [expr {100 * $area / $core_area}] $area $core_area]]
    foreach corner $corners {
        lappend lines [format "%s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    set stream [open $reports/${stage}_figures.txt w]
    foreach line $lines {
        utl::info FLW 106 "$stage: $line"
        puts $stream $line
    }
    close $stream
}

proc box_microns {box dbu} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# a picture of the layout: die, macros, cells by kind and signal pins, drawn by klayout
proc write_picture {png} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set shapes [file rootname $png].shapes
    set stream [open $shapes w]
    puts $stream "die [box_microns [$block getDieArea] $dbu]"
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[string match TAPCELL* $name]} {
            set kind tap
        } elseif {[$master isSequential]} {
            set kind sequential
        } elseif {[string match *_ASAP7_75t_SL $name]} {
            set kind slvt
        } else {
            set kind cell
        }
        puts $stream "$kind [box_microns [$inst getBBox] $dbu]"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            # pins are drawn larger than they are, to be seen at all
            lassign [box_microns [$bpin getBBox] $dbu] x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {($y1 + $y2) / 2}]
            puts $stream "pin [expr {$x - 0.05}] [expr {$y - 0.4}] [expr {$x + 0.05}] [expr {$y + 0.4}]"
        }
    }
    close $stream
    exec klayout -zz -r flow/lib/picture.py -rd shapes=$shapes -rd png=$png
}

# the registers that a port path starts or ends at
proc port_registers {} {
    global scan_enable_port
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ne $scan_enable_port} {
            lappend inputs $port
        }
    }
    set registers {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set registers [get_full_name [[$end pin] instance]] 1
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [lindex [[$end path] pins] 0]
        if {[$start instance] ne "NULL"} {
            dict set registers [get_full_name [$start instance]] 1
        }
    }
    return $registers
}

# insertion, spread and clock-pin slew of the tree, and how far the registers
# on port paths sit from the mean arrival that the port budgets count from
proc report_clock_tree {stage} {
    global reports
    set clock [get_name [lindex [all_clocks] 0]]
    lassign [::clock_arrival::measure $clock] name pins means
    set ports [port_registers]
    set lines {}
    dict for {corner mean} $means {
        set low 1.0
        set high -1.0
        set off 0.0
        dict for {pin corners} $pins {
            set time [dict get $corners $corner]
            set low [expr {min($low, $time)}]
            set high [expr {max($high, $time)}]
            if {[dict exists $ports [get_full_name [$pin instance]]]} {
                set off [expr {max($off, abs($time - $mean))}]
            }
        }
        lappend lines [format "%s %s insertion mean %.1f ps, %.1f to %.1f ps; port registers (%d) within %.1f ps of the mean" \
            $corner $name [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] [dict size $ports] [expr {$off * 1e12}]]
    }
    set slew 0.0
    foreach pin [sta::all_registers -clock_pins] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    lappend lines [format "clock pin slew at most %.1f ps at the slowest corner" $slew]
    set stream [open $reports/${stage}_clock.txt w]
    foreach line $lines {
        utl::info FLW 107 "$stage: $line"
        puts $stream $line
    }
    close $stream
    report_clock_skew -digits 1 >> $reports/${stage}_clock.txt
}

# worst paths of each corner and the electrical checks
proc report_paths {stage} {
    global reports corners
    foreach corner $corners {
        report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_hold_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}
