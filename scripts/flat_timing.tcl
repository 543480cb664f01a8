proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [input FLAT_CORNER SS]
set mode [input FLAT_MODE func]
set out [input FLAT_OUT build/flat_timing]
set engine_netlist [input FLAT_ENGINE_NETLIST build/counter_engine/6_final.v]
set slice_netlist [input FLAT_SLICE_NETLIST build/counter_slice/6_final.v]
set engine_spef [input FLAT_ENGINE_SPEF build/counter_engine/6_final.spef]
set slice_spefs [input FLAT_SLICE_SPEF build/counter_slice/6_final.spef]
set unannotated_limit [input FLAT_UNANNOTATED_LIMIT 10]
set sdc constraints/counter_engine_$mode.sdc
file mkdir $out

# results, one line an item
if {![info exists task]} {
    set task flat
}
set failed 0
set items 0
set summary {}

proc item {name status figure} {
    set line "CHECK $status $::task $::corner $::mode $name: $figure"
    puts $line
    lappend ::summary $line
    incr ::items
    if {$status ne "PASS"} {
        incr ::failed
    }
}

proc stop {name message} {
    item $name FAIL $message
    puts "CHECK FAIL $::task $::corner $::mode: stopped at $name, nothing after it measured"
    exit 1
}

# Warnings of a step are collected through the log, since sta prints them
# and returns normally.
proc logged {name script} {
    set log $::out/[string map {" " _} $::task]_${::corner}_${::mode}_$name.[pid].log
    log_begin $log
    set code [catch {uplevel 1 $script} message]
    log_end
    set stream [open $log]
    set text [read $stream]
    close $stream
    file delete $log
    if {$code} {
        stop $name $message
    }
    return [regexp -all -inline -line {^Warning.*$} $text]
}

# settings of both levels
source flow/lib/kit.tcl
source flow/counter_slice/setup.tcl
set slice_vts $vt_order
set slice_macros $macros
source flow/counter_engine/setup.tcl
set engine_design $design
set vts [lsort -unique [concat $vt_order $slice_vts]]
set libraries [lmap macro [concat $slice_macros [lsearch -all -inline -not -exact $macros $slice_master]] {macro_lib $macro $corner}]
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set slice_clock_port clk
set physical_only [concat [list ${tap_cell}*] [lmap cell $fill_cells {string cat $cell _ASAP7_75t_*}]]

# inputs, all found before anything is read
if {$corner ni {SS FF}} {
    stop inputs "corner $corner, expected SS or FF"
}
if {[llength $slice_spefs] == 1} {
    set slice_spefs [lrepeat [llength $slice_instances] $slice_spefs]
} elseif {[llength $slice_spefs] != [llength $slice_instances]} {
    stop inputs "[llength $slice_spefs] slice SPEF files given, expected 1 or [llength $slice_instances]"
}
foreach file [list $engine_netlist $slice_netlist $sdc] {
    if {![file readable $file]} {
        stop inputs "no file $file"
    }
}

proc spef_design {file} {
    set stream [open $file]
    set head [read $stream 2000]
    close $stream
    if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> name]} {
        return ""
    }
    return $name
}

set spef_checks [list {} $engine_spef $engine_design]
foreach instance $slice_instances file $slice_spefs {
    lappend spef_checks $instance $file $slice_master
}
foreach {instance file expected} $spef_checks {
    set owner [expr {$instance eq "" ? $engine_design : $instance}]
    if {![file readable $file]} {
        stop parasitics "no SPEF for $owner: $file"
    }
    set found [spef_design $file]
    if {$found ne $expected} {
        stop parasitics "$file is a SPEF of '$found', not of $expected, given for $owner"
    }
}

# clock gates, read as sign-off reads them (flow/lib/gate_views.tcl)
source flow/lib/gate_views.tcl

# liberty of one corner
# The kit's suppression file is written for openroad, so its one message is
# suppressed here by the sta command.
suppress_msg 1212
logged liberty {
    foreach file [concat [cell_libs $corner $vts] $libraries] {
        read_liberty [gate_view $file $::out/lib]
    }
}

# both levels, the slice as its own netlist
set warnings [logged link {
    read_verilog $engine_netlist
    read_verilog $slice_netlist
    link_design $engine_design
}]
set unknown {}
foreach warning $warnings {
    if {![regexp {module (\S+) not found} $warning -> module]} {
        continue
    }
    set physical 0
    foreach pattern $physical_only {
        if {[string match $pattern $module]} {
            set physical 1
        }
    }
    if {!$physical} {
        lappend unknown $module
    }
}
if {[llength $unknown]} {
    stop link "no model of [join $unknown {, }]"
}
set copies [get_cells -quiet -filter "ref_name == $slice_master" *]
set missing {}
foreach instance $slice_instances {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell ref_name] ne $slice_master || ![get_property $cell is_hierarchical]} {
        lappend missing $instance
    }
}
if {[llength $missing]} {
    stop link "[llength $copies] copies of $slice_master, [join $missing {, }] missing"
}
if {[llength $copies] != [llength $slice_instances]} {
    stop link "[llength $copies] copies of $slice_master, expected [llength $slice_instances]"
}
set leaves [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]
item link PASS "$engine_design with [llength $copies] copies of $slice_master, $leaves leaf cells"

# wires of the top and then of every slice copy
# The slices are read after the top each time, because a top SPEF read on its
# own drops the slice side of every net that crosses the boundary.
proc read_wires {} {
    set warnings [logged parasitics {read_spef $::engine_spef}]
    if {[llength $warnings]} {
        stop parasitics "$::engine_spef: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
    foreach instance $::slice_instances file $::slice_spefs {
        set warnings [logged parasitics {read_spef -path $instance $file}]
        if {[llength $warnings]} {
            stop parasitics "$file for $instance: [llength $warnings] warnings, first: [lindex $warnings 0]"
        }
    }
}
read_wires

proc annotation_report {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    sta::redirect_string_end
}

# Drivers without wires are counted only where they have a load, which
# leaves out the tree's dummy loads and unused SRAM and port bits.
set annotation [annotation_report]
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    if {[llength $object] && [llength [get_fanout -from $object -flat -pin_levels 1]] <= 1} {
        continue
    }
    lappend unannotated $name
}
set figure "[expr {1 + [llength $slice_instances]}] SPEF files, [llength $unannotated] loaded nets unannotated (at most $unannotated_limit)"
if {[llength $unannotated]} {
    append figure ", first [lindex $unannotated 0]"
}
if {[llength $unannotated] > $unannotated_limit} {
    stop parasitics $figure
}
item parasitics PASS $figure

# constraints of the mode, with the tree's arrival as in the flow
set ::clock_tree_built 1
set warnings [logged constraints {read_sdc $sdc}]
if {[llength $warnings]} {
    stop constraints "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
}
# A port load set in the SDC counts only once the wires are read again.
read_wires
set counts [regexp -all -inline {Found \d+ \S+} $annotation]
if {[regexp -all -inline {Found \d+ \S+} [annotation_report]] ne $counts} {
    stop parasitics "the annotation changed when the wires were read again"
}

sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_check [sta::redirect_string_end]
set problems [regexp -all -inline -line {^(?:\[WARNING|Warning).*$} $setup_check]
if {[llength $problems]} {
    item constraints FAIL "$sdc: check_setup: [join $problems {; }]"
} else {
    item constraints PASS "$sdc read without warnings, check_setup clean"
}

# the clock-arrival script measures on the loaded design from here
if {[info exists arrival_only]} {
    return
}

# slack
proc ps {value} {
    if {abs($value) > 1e20} {
        return none
    }
    return [format %.1f $value]
}

set slice_inputs {}
set slice_outputs {}
foreach instance $slice_instances {
    foreach pin [get_pins -filter "direction == input" $instance/*] {
        if {[get_name $pin] ne $slice_clock_port} {
            lappend slice_inputs $pin
        }
    }
    lappend slice_outputs {*}[get_pins -filter "direction == output" $instance/*]
}

# The paths go to a file of their own first. A path end lives only until the
# next search, so each crossing is reported as soon as it is found.
set report $out/timing_${corner}_$mode.txt
set paths $report.paths
file delete $paths

proc heading {file text} {
    set stream [open $file a]
    puts $stream "\n$text\n"
    close $stream
}

foreach {side name} {max setup min hold} {
    heading $paths "Worst $name paths of each group"
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $paths
    set crossing {}
    foreach {pins words} [list $slice_inputs into $slice_outputs {out of}] {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
        set slack 1e30
        if {[llength $ends]} {
            set slack [expr {[[lindex $ends 0] slack] * 1e12}]
        }
        lappend crossing [ps $slack]
        heading $paths "Worst $name paths $words the slices"
        sta::redirect_file_append_begin $paths
        sta::report_path_ends $ends
        sta::redirect_file_end
    }
    set worst [sta::worst_slack -$side]
    set violating [sta::endpoint_violation_count $side]
    set status [expr {$violating == 0 && $worst >= 0 ? "PASS" : "FAIL"}]
    item $name $status "WNS [ps $worst] ps, TNS [ps [sta::total_negative_slack -$side]] ps, $violating endpoints violating;\
        into the slices [lindex $crossing 0] ps, out of them [lindex $crossing 1] ps"
}

# report
set verdict "CHECK [expr {$failed ? "FAIL" : "PASS"}] $task $corner $mode: $failed of $items items failed, report $report"
set stream [open $report w]
puts $stream "Flat timing of $engine_design with [llength $slice_instances] copies of $slice_master, $corner corner, $mode mode"
puts $stream ""
puts $stream "netlists: $engine_netlist, $slice_netlist"
if {[llength [lsort -unique $slice_spefs]] == 1} {
    puts $stream "parasitics: $engine_spef, and [lindex $slice_spefs 0] for every slice copy"
} else {
    puts $stream "parasitics: $engine_spef, and [join [lmap instance $slice_instances file $slice_spefs {string cat $file " for " $instance}] {, }]"
}
puts $stream "constraints: $sdc"
puts $stream ""
puts $stream [join $summary \n]
puts $stream $verdict
puts $stream ""
puts $stream "Unannotated nets with a load: [llength $unannotated]"
foreach name $unannotated {
    puts $stream "  $name"
}
puts $stream ""
puts $stream $setup_check
set source [open $paths]
fcopy $source $stream
close $source
close $stream
file delete $paths

puts $verdict
if {$failed} {
    exit 1
}
