# Chains are stitched by location before the tree exists, so neighbours in a
# chain often hang on different leaves, and each shift link whose capture flop
# is clocked later than its launch flop then needs hold buffers. Once the tree
# stands, the flops of each chain are grouped by the leaf net that clocks them,
# the groups keep their order along the chain, and only the links between
# groups are left with a skew. Each chain keeps its flops, ports and length.
set block [ord::get_db_block]

proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# the next scan input along a net, directly or through buffers, and the
# first pin that leads there
proc next_link {net depth} {
    foreach iterm [chain_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return [list $iterm $iterm flop]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return [list $bterm $bterm port]
        }
    }
    if {$depth > 0} {
        foreach iterm [chain_loads $net] {
            set master [[$iterm getInst] getMaster]
            # buffers, and the scan output gates of flow/lib/scan_stitch.tcl
            # through their chain input
            set gate [expr {[string match scan_out_gate_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"}]
            if {![string match BUF* [$master getName]] && !$gate} {
                continue
            }
            set output [[$iterm getInst] findITerm Y]
            set found [next_link [$output getNet] [expr {$depth - 1}]]
            if {$found ne ""} {
                return [list [lindex $found 0] $iterm [lindex $found 2]]
            }
        }
    }
    return ""
}

# Repeaters that a link may pass: at the top a chain's last link runs from its
# tile to the scan output gate at the west edge, through up to a repeater
# every 50 um.
set repeater_depth 32
set reordered 0
set links_before 0
set links_after 0
foreach bterm [$block getBTerms] {
    if {![regexp "^${scan_in_port}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
        continue
    }
    set head_net [$bterm getNet]
    set found [next_link $head_net $repeater_depth]
    if {$found eq "" || [lindex $found 2] eq "port"} {
        continue
    }

    # the chain as stitched
    set flops {}
    set link [lindex $found 0]
    set head_net [$link getNet]
    set tail {}
    while {1} {
        set inst [$link getInst]
        lappend flops $inst
        set found [next_link [[$inst findITerm QN] getNet] $repeater_depth]
        if {$found eq ""} {
            utl::error FLW 130 "chain at $scan_in_port\[$bit\] ends at [$inst getName] without a scan output"
        }
        lassign $found link tail kind
        if {$kind eq "port"} {
            break
        }
    }

    # leaf groups in chain order
    set groups [dict create]
    set position 0
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend groups $leaf [list $position $inst]
        incr position
    }
    set ordered {}
    dict for {leaf members} $groups {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 0]
        }
        lappend ordered [list [expr {double($sum) / [llength $members]}] $members]
    }
    set order {}
    foreach group [lsort -real -index 0 $ordered] {
        foreach member [lindex $group 1] {
            lappend order [lindex $member 1]
        }
    }

    # links between leaves, before and after
    set previous ""
    foreach inst $flops {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr links_before
        }
        set previous $leaf
    }
    set previous ""
    foreach inst $order {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr links_after
        }
        set previous $leaf
    }

    # restitch: every scan input first, then the tail to the new last flop
    set net $head_net
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net
    incr reordered
}

# buffers left without a load by the restitch
set removed 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [chain_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
utl::info FLW 131 "$reordered chains grouped by clock leaf: links between leaves $links_before before, $links_after after; $removed idle buffers removed"
