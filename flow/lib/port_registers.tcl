# The registers on port paths, traced through the arcs that the mode leaves
# enabled, as the flat clock-arrival script traces them: data pins count and
# asynchronous pins do not. Enumerating paths instead (find_timing_paths, 5,000
# paths) did not end within ten minutes at the top before timing repair.
proc port_registers {} {
    global scan_enable_port
    set data_pins [dict create]
    foreach pin [all_registers -data_pins] {
        dict set data_pins [get_full_name $pin] 1
    }
    foreach pin [all_registers -async_pins] {
        dict unset data_pins [get_full_name $pin]
    }
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name $pin] 1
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
    set registers {}
    foreach pin [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] {
        if {[dict exists $data_pins [get_full_name $pin]]} {
            dict set registers [get_full_name [$pin instance]] 1
        }
    }
    foreach pin [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled] {
        if {[dict exists $clock_pins [get_full_name $pin]]} {
            dict set registers [get_full_name [$pin instance]] 1
        }
    }
    return $registers
}
