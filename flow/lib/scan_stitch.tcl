# Chains by location. A chain starts at a scan input port that drives nothing yet
# and ends at a scan output port that a tie cell holds, directly or through the
# buffer that synthesis puts on each port, so ports that the RTL already joins to
# inner chains (a partition's) are left alone. The scan flops are cut into one
# vertical stripe a chain, and each chain runs up the west half of its stripe and
# down the east half, so that both its ends lie near the south edge.
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set chain_inputs {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
    if {![regexp {^([^\[]+)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
        continue
    }
    set net [$bterm getNet]
    if {$bus eq $scan_in_port && [llength [$net getITerms]] == 0} {
        lappend chain_inputs [list $bit $bterm]
    }
    if {$bus eq $scan_out_port} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        set buffer {}
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set buffer $driver
            foreach iterm [$buffer getITerms] {
                if {[$iterm isInputSignal]} {
                    set driver [driver_of [$iterm getNet]]
                }
            }
        }
        if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
            lappend chain_outputs [list $bit $bterm $buffer]
        }
    }
}
set chain_inputs [lsort -integer -index 0 $chain_inputs]
set chain_outputs [lsort -integer -index 0 $chain_outputs]
set chains [llength $chain_inputs]
if {$chains == 0 || [llength $chain_outputs] != $chains} {
    utl::error FLW 122 "$chains free scan inputs and [llength $chain_outputs] tied scan outputs"
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[$inst getLocation] $inst]
    }
}
set length [expr {([llength $flops] + $chains - 1) / $chains}]
if {$length > $max_chain_length} {
    utl::error FLW 120 "[llength $flops] scan flops need chains of $length, more than $max_chain_length"
}

set flops [lsort -integer -index 0 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chains}]
    set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set order [concat \
        [lsort -integer -increasing -index 1 [lrange $flops $first [expr {$middle - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $flops $middle $last]]]

    set net [[lindex $chain_inputs $chain 1] getNet]
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    lassign [lindex $chain_outputs $chain] bit port buffer
    $port disconnect
    if {$buffer ne ""} {
        set buffer_net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {[llength [$buffer_net getITerms]] == 0 && [llength [$buffer_net getBTerms]] == 0} {
            odb::dbNet_destroy $buffer_net
        }
    }
    $port connect $net
}
utl::info FLW 121 "[llength $flops] scan flops stitched into $chains chains of at most $length"
