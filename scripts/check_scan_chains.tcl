proc is_scan_flop {master} {
    expr {[$master isSequential] && [$master findMTerm SI] ne "NULL"}
}

# a scan flop whose enable a tie cell holds low is a plain flop
proc enable_tied_low {inst} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# buffers and inverters that repair may put on a chain
proc is_repeater {master} {
    regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName]
}

proc is_inverter {master} {
    regexp {^(INV|CKINV)} [$master getName]
}

# the scan enable's value on a net when the port is high, through repeaters,
# or "" where the net does not come from the port
proc enable_value {net depth} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] eq "scan_enable"} {
            return 1
        }
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_repeater [$inst getMaster]]} {
            return ""
        }
        set value [enable_value [signal_net $inst INPUT] [expr {$depth - 1}]]
        if {$value eq ""} {
            return ""
        }
        return [expr {$value ^ [is_inverter [$inst getMaster]]}]
    }
    return ""
}

# A scan output gate passes the chain while the scan enable is high: a
# two-input AND whose other input comes from the scan enable port.
proc is_scan_gate {iterm} {
    set inst [$iterm getInst]
    if {![regexp {^AND2x} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach other [$inst getITerms] {
        if {$other eq $iterm || [$other getIoType] ne "INPUT" || [[$other getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        return [expr {[enable_value [$other getNet] 32] eq "1"}]
    }
    return 0
}

proc signal_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# chain steps that a net feeds, through repeaters: {kind object bit inverted}
proc chain_sinks {net inverted} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
                lappend sinks [list block $inst $bit $inverted]
            }
        } elseif {$pin eq "SI" && [is_scan_flop $master]} {
            lappend sinks [list flop $inst {} $inverted]
        } elseif {[is_repeater $master]} {
            set output [signal_net $inst OUTPUT]
            if {$output ne "NULL"} {
                lappend sinks {*}[chain_sinks $output [expr {$inverted ^ [is_inverter $master]}]]
            }
        } elseif {[is_scan_gate $iterm]} {
            set output [signal_net $inst OUTPUT]
            if {$output ne "NULL"} {
                lappend sinks {*}[chain_sinks $output $inverted]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
            lappend sinks [list port $bterm $bit $inverted]
        }
    }
    return $sinks
}

# a port that a tie cell drives, or nothing at all, is a chain not yet stitched
proc constant_driven {net} {
    if {$net eq "NULL"} {
        return 1
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 0
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match TIE* [$master getName]]} {
            return 1
        }
        if {[is_repeater $master]} {
            return [constant_driven [signal_net [$iterm getInst] INPUT]]
        }
        return 0
    }
    return 1
}

# one chain from scan_in[bit] to scan_out[bit]: {state flops inversions remark members}, where
# state is stitched, open or broken; chains through a block take their length from blocks,
# a dict of master, bit and the block's own chain
proc trace_chain {block bit blocks} {
    set start [$block findBTerm "scan_in\[$bit\]"]
    set end [$block findBTerm "scan_out\[$bit\]"]
    if {$start eq "NULL" || $end eq "NULL"} {
        return [list broken 0 0 "no port pair for chain $bit" {}]
    }
    set net [$start getNet]
    set sinks [expr {$net eq "NULL" ? {} : [chain_sinks $net 0]}]
    if {![llength $sinks] && [constant_driven [$end getNet]]} {
        return [list open 0 0 "not stitched yet" {}]
    }

    set state stitched
    set flops 0
    set inversions 0
    set members {}
    while 1 {
        if {[llength $sinks] != 1} {
            return [list broken $flops $inversions "[llength $sinks] successors after $flops flops" $members]
        }
        lassign [lindex $sinks 0] kind object index inverted
        incr inversions $inverted
        switch $kind {
            port {
                if {$index != $bit} {
                    return [list broken $flops $inversions "ends on scan_out\[$index\]" $members]
                }
                return [list $state $flops $inversions "" $members]
            }
            flop {
                set name [$object getName]
                if {[dict exists $members $name]} {
                    return [list broken $flops $inversions "loops back to $name" $members]
                }
                dict set members $name 1
                incr flops
                set output [$object findITerm QN]
                if {$output eq "NULL"} {
                    set output [$object findITerm Q]
                } else {
                    incr inversions
                }
                set net [$output getNet]
            }
            block {
                set master [[$object getMaster] getName]
                if {![dict exists $blocks $master $index]} {
                    return [list broken $flops $inversions "no chain $index known inside [$object getName]" $members]
                }
                lassign [dict get $blocks $master $index] inner_state inner_flops inner_inversions
                if {$inner_state eq "broken"} {
                    return [list broken $flops $inversions "chain $index of [$object getName] is broken" $members]
                }
                if {$inner_state eq "open"} {
                    set state open
                }
                incr flops $inner_flops
                incr inversions $inner_inversions
                set net [[$object findITerm "scan_out\[$index\]"] getNet]
            }
        }
        if {$net eq "NULL"} {
            return [list broken $flops $inversions "no net after $flops flops" $members]
        }
        set sinks [chain_sinks $net 0]
    }
}

# every chain of a block, as a dict of bit and {state flops inversions remark members}
proc trace_chains {block blocks} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
            lappend bits $bit
        }
    }
    set chains [dict create]
    foreach bit [lsort -integer $bits] {
        dict set chains $bit [trace_chain $block $bit $blocks]
    }
    return $chains
}

# verdict on the chains of a level: {status figure}
proc chain_verdict {block chains limit} {
    set scan_flops 0
    set plain 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop [$inst getMaster]]} {
            if {[enable_tied_low $inst]} {
                incr plain
            } else {
                incr scan_flops
            }
        }
    }
    set counts [dict create stitched 0 open 0 broken 0]
    set longest 0
    set over 0
    set chained 0
    dict for {bit chain} $chains {
        lassign $chain state flops
        dict incr counts $state
        if {$state eq "stitched"} {
            set longest [expr {max($longest, $flops)}]
            if {$flops > $limit} {
                incr over
            }
        }
        incr chained [dict size [lindex $chain 4]]
    }
    set total [dict size $chains]
    if {!$total} {
        return [list FAIL "no scan_in ports found"]
    }
    set figure "[dict get $counts stitched] of $total chains stitched, longest $longest flops (at most $limit)"
    if {[dict get $counts broken] || $over} {
        return [list FAIL "$figure, [dict get $counts broken] broken, $over too long"]
    }
    if {[dict get $counts open]} {
        return [list OPEN "not stitched yet: $figure"]
    }
    if {$chained != $scan_flops} {
        return [list FAIL "$figure, but only $chained of $scan_flops scan flops are on a chain"]
    }
    return [list PASS "$figure, all $scan_flops scan flops of the level chained, $plain with the scan enable tied low"]
}

proc read_block {path} {
    if {![file readable $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

# chains of the slice database, for chains of the top that pass through slices
proc block_chains {path} {
    set block [read_block $path]
    return [dict create [$block getName] [trace_chains $block {}]]
}

if {[info exists scan_procs_only]} {
    return
}

set level $::env(BLOCK)
set database build/$level/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set slice_database build/counter_slice/3_place.odb
if {[info exists ::env(SLICE_DB)]} {
    set slice_database $::env(SLICE_DB)
}
set limit 300

set code [catch {
    set block [read_block $database]
    set blocks {}
    if {$level ne "counter_slice"} {
        set blocks [block_chains $slice_database]
    }
    set chains [trace_chains $block $blocks]
    dict for {bit chain} $chains {
        lassign $chain state flops inversions remark
        if {$state eq "stitched"} {
            set remark [expr {$inversions % 2 ? "inverting" : "not inverting"}]
        }
        puts [format "chain %3d: %-8s %4d flops, %s" $bit $state $flops $remark]
    }
    chain_verdict $block $chains $limit
} outcome]
if {$code} {
    set outcome [list FAIL "not measured: $outcome"]
}
lassign $outcome status figure
puts "CHECK $status $level scan chains: $figure"
if {$status eq "FAIL"} {
    exit 1
}
