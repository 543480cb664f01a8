# The registers on port paths, one path an endpoint. With 100,000 paths and
# unique paths to each endpoint, as common.tcl asks, the search did not end
# within ten minutes at the top before timing repair.
proc port_registers {} {
    global scan_enable_port
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ne $scan_enable_port} {
            lappend inputs $port
        }
    }
    set registers {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
        dict set registers [get_full_name [[$end pin] instance]] 1
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
        set start [[$end path] start_path]
        if {$start ne "NULL" && [[$start pin] instance] ne "NULL"} {
            dict set registers [get_full_name [[$start pin] instance]] 1
        }
    }
    return $registers
}
