set task "clock arrival"
set arrival_only 1
set ::env(FLAT_MODE) func
source scripts/flat_timing.tcl

# targets, in ps from the pll output; insertion, skew and the two ports are
# judged at SS, the port registers at every corner
set pll_pin u_pll/clk_out
set root_pin u_clock_reset.u_test_clock_mux.u_mux/Y
set clocks {core_clk axi_clk}
set sink_target {595 50}
set skew_limit 100
set port_targets {clk_out {120 10} axi_clk_out {400 25}}
set port_register_limit 40
set slow [expr {$corner eq "SS"}]

proc ps {value} {
    format %.1f $value
}

# Arrival is taken midway between early and late, which removes the derates.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e20 || abs($late) > 1e20} {
        error "no arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# A sink is behind the root when its clock path passes the root, or starts at
# a generated clock (the axi divider gate) whose own clock input does.
set behind [dict create]

proc behind_root {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set steps [$path pins]
    if {$::root_pin in [lmap step $steps {get_full_name $step}]} {
        return 1
    }
    set start [lindex $steps end]
    set key [get_full_name $start]
    if {$key eq $::pll_pin || [$start instance] eq "NULL"} {
        return 0
    }
    if {![dict exists $::behind $key]} {
        dict set ::behind $key 0
        foreach input [get_pins -of_objects [$start instance] -filter "direction == input"] {
            if {[get_property $input is_clock] && [behind_root $input]} {
                dict set ::behind $key 1
            }
        }
    }
    return [dict get $::behind $key]
}

proc level_of {name} {
    if {[regexp {^(u_slice\d+)/} $name -> instance]} {
        return $instance
    }
    return top
}

# sinks
# The lock synchronizer and the divider flop run on the ungated pll output,
# ahead of the clock root, so they are listed but not judged as sinks.
if {[catch {arrival [get_pins $pll_pin]} origin]} {
    stop origin "not measured: $origin"
}
set sinks [dict create]
set clock_pins [dict create]
set ahead {}
set unclocked {}
set register_clock_pins [dict create]
set other_clocks [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    dict set register_clock_pins $name 1
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $names]} {
        lappend unclocked $name
        continue
    }
    set clock ""
    foreach candidate $clocks {
        if {$candidate in $names} {
            set clock $candidate
        }
    }
    if {$clock eq ""} {
        dict set other_clocks [get_full_name [$pin instance]] 1
        continue
    }
    if {[catch {expr {[arrival $pin] - $origin}} time]} {
        lappend unclocked $name
        continue
    }
    if {![behind_root $pin]} {
        lappend ahead [list $name $clock $time]
        continue
    }
    set instance [$pin instance]
    set macro [expr {[get_property $instance ref_name] in $slice_macros}]
    dict set sinks $name [list $clock $time [level_of $name] $macro]
    dict set clock_pins [get_full_name $instance] $name
}

# level means, over each level's own registers as the port budgets count them
set level_times [dict create]
dict for {name sink} $sinks {
    lassign $sink clock time level macro
    if {!$macro} {
        dict lappend level_times [list $level $clock] $time
    }
}
set means [dict map {key times} $level_times {
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}]

# registers on port paths, traced through the arcs that the mode leaves
# enabled; asynchronous pins do not count, which leaves out the reset ports
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}
foreach pin [all_registers -async_pins] {
    dict unset data_pins [get_full_name $pin]
}
set port_registers [dict create]

proc add_port_registers {level inputs outputs} {
    foreach pin [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] {
        set register [get_full_name [$pin instance]]
        if {[dict exists $::data_pins [get_full_name $pin]] && [level_of $register] eq $level} {
            dict set ::port_registers $register $level
        }
    }
    foreach pin [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled] {
        set register [get_full_name [$pin instance]]
        if {[dict exists $::register_clock_pins [get_full_name $pin]] && [level_of $register] eq $level} {
            dict set ::port_registers $register $level
        }
    }
}

set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne $scan_enable_port} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {![llength [get_property [sta::get_port_pin $port] clocks]]} {
        lappend outputs $port
    }
}
add_port_registers top $inputs $outputs

foreach instance $slice_instances {
    set inputs {}
    foreach pin [get_pins -filter "direction == input" $instance/*] {
        if {[get_name $pin] ni [list $slice_clock_port $scan_enable_port]} {
            lappend inputs $pin
        }
    }
    add_port_registers $instance $inputs [get_pins -filter "direction == output" $instance/*]
}

# offset of each port register from its level's mean; registers of the
# reference clock have no tree of the pll and are left out
set offsets [dict create]
set counts [dict create]
set unmeasured {}
dict for {register level} $port_registers {
    if {[dict exists $other_clocks $register]} {
        continue
    }
    if {![dict exists $clock_pins $register]} {
        lappend unmeasured $register
        continue
    }
    lassign [dict get $sinks [dict get $clock_pins $register]] clock time
    set offset [expr {abs($time - [dict get $means [list $level $clock]])}]
    set group [expr {$level eq "top" ? "top" : "slices"}]
    if {![dict exists $offsets $group] || $offset > [lindex [dict get $offsets $group] 0]} {
        dict set offsets $group [list $offset $register [dict get $clock_pins $register]]
    }
    dict lappend counts $group $register
}

# figures
set rows {}

set columns "%-30s %-6s %-26s %-64s %s"

proc row {figure target measured result} {
    lappend ::rows [format $::columns $figure $::corner $target $measured $result]
}

proc judge {name binding ok target measured} {
    if {!$binding} {
        row $name "none at $::corner" $measured -
        return
    }
    set result [expr {$ok ? "PASS" : "FAIL"}]
    row $name $target $measured $result
    item $name $result "$measured, target $target"
}

set measured [llength $unclocked]
if {[llength $unclocked]} {
    append measured ", first [lindex $unclocked 0]"
}
judge "clock pins without a clock" 1 [expr {![llength $unclocked]}] 0 $measured
if {![dict size $sinks]} {
    stop sinks "no sink of [join $clocks { or }] behind $root_pin"
}

set times [lmap sink [dict values $sinks] {lindex $sink 1}]
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
lassign $sink_target centre margin
set outside 0
foreach time $times {
    if {abs($time - $centre) > $margin} {
        incr outside
    }
}
set measured "[ps $low] to [ps $high] ps, mean [ps $mean] ps ([llength $times] sinks"
append measured [expr {$slow ? ", $outside outside)" : ")"}]
judge "insertion at every sink" $slow [expr {$outside == 0}] "[expr {$centre - $margin}] to [expr {$centre + $margin}] ps" $measured
judge "skew between sinks" $slow [expr {$high - $low <= $skew_limit}] "at most $skew_limit ps" "[ps [expr {$high - $low}]] ps"

foreach {port target} $port_targets {
    lassign $target centre margin
    set range "[expr {$centre - $margin}] to [expr {$centre + $margin}] ps"
    if {[catch {expr {[arrival [sta::get_port_pin [get_ports $port]]] - $origin}} time]} {
        row "$port port" $range "not measured" FAIL
        item "$port port" FAIL "not measured: $time"
        continue
    }
    judge "$port port" $slow [expr {abs($time - $centre) <= $margin}] $range "[ps $time] ps"
}

if {[llength $unmeasured]} {
    judge "port registers not measured" 1 0 0 "[llength $unmeasured], first [lindex $unmeasured 0]"
}
foreach group {top slices} {
    if {![dict exists $offsets $group]} {
        row "port registers of the $group" "within $port_register_limit ps of the mean" "not measured" FAIL
        item "port registers of the $group" FAIL "not measured: no register found on a port path"
        continue
    }
    lassign [dict get $offsets $group] offset register
    set mean_name [expr {$group eq "top" ? "the top's mean" : "its copy's mean"}]
    judge "port registers of the $group" 1 [expr {$offset <= $port_register_limit}] "within $port_register_limit ps of the mean" \
        "[ps $offset] ps from $mean_name ([llength [dict get $counts $group]] registers)"
}

# report
set report $out/clock_arrival_$corner.txt
set verdict "CHECK [expr {$failed ? "FAIL" : "PASS"}] $task $corner $mode: $failed of $items items failed, report $report"
set stream [open $report w]
puts $stream [format $columns figure corner target measured result]
puts $stream [join $rows \n]
puts $stream ""
puts $stream "Clock arrival on the flat design, $corner corner, $mode mode, in ps from $pll_pin (origin [ps $origin] ps)"
puts $stream ""
puts $stream [join $summary \n]
puts $stream $verdict
puts $stream ""
puts $stream "Insertion at the registers of each level, SRAM clock pins left out"
dict for {key level_mean} $means {
    set times [dict get $level_times $key]
    puts $stream [format "  %-10s %-8s mean %7.1f, %7.1f to %7.1f, %6d registers" {*}$key $level_mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}
puts $stream ""
puts $stream "Worst port register of each level"
dict for {group offset} $offsets {
    lassign $offset value register pin
    lassign [dict get $sinks $pin] clock time level
    puts $stream [format "  %-8s %s at %.1f, %.1f from the mean of %s %s" $group $pin $time $value $level $clock]
}
puts $stream ""
puts $stream "Earliest and latest sinks"
set ranked [lsort -real -index 1 [lmap {name sink} $sinks {list $name [lindex $sink 1]}]]
foreach entry [concat [lrange $ranked 0 9] [lrange $ranked end-9 end]] {
    puts $stream [format "  %7.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts $stream ""
puts $stream "Sinks ahead of the clock root, not judged"
foreach entry $ahead {
    lassign $entry name clock time
    puts $stream [format "  %7.1f  %-8s %s" $time $clock $name]
}
if {[llength $unclocked]} {
    puts $stream ""
    puts $stream "Clock pins reached by no clock"
    foreach name $unclocked {
        puts $stream "  $name"
    }
}
close $stream

puts $verdict
if {$failed} {
    exit 1
}
