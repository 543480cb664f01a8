# The kit's clock-gate views put a condition on the enable on the gates'
# clock arcs, and OpenSTA then passes no edge through a gate whose enable a
# mode holds at 1: the AXI divider gate in both test modes, which leaves the
# axi clock with no latency up to the gate, and every FIFO gate in shift
# mode, which leaves the FIFO registers unclocked there. gate_view gives a
# view that has the condition as a copy without it in the folder DIR, as
# sign-off reads it, and any other file as it is.
proc gate_view {file dir} {
    if {[file extension $file] ne ".lib"} {
        return $file
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]} {
        return $file
    }
    file mkdir $dir
    set copy $dir/[file tail $file]
    set stream [open $copy.[pid] w]
    puts -nonewline $stream $text
    close $stream
    file rename -force $copy.[pid] $copy
    return $copy
}

# read_liberty_gate_views: from here on, read_liberty reads such views from
# their copies in DIR
proc read_liberty_gate_views {dir} {
    if {[info commands ::read_liberty_as_given] eq ""} {
        rename ::read_liberty ::read_liberty_as_given
    }
    set ::gate_view_dir $dir
    proc ::read_liberty {args} {
        set file [gate_view [lindex $args end] $::gate_view_dir]
        if {$file ne [lindex $args end]} {
            utl::info FLW 333 "clock-gate view without its enable condition: $file"
        }
        ::read_liberty_as_given {*}[lrange $args 0 end-1] $file
    }
}
