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

# the next scan input along a net, directly or through buffers: the pin
# found, the first pin that leads there, its kind (flop or port) and the pins
# of the way there in order, the found one last
proc next_link {net depth} {
    foreach iterm [chain_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return [list $iterm $iterm flop [list $iterm]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return [list $bterm $bterm port [list $bterm]]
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
                return [list [lindex $found 0] $iterm [lindex $found 2] [concat [list $iterm] [lindex $found 3]]]
            }
        }
    }
    return ""
}

# The pin of a chain's last link that the restitch moves to the new last
# flop: the first pin from which the way to the scan output carries the chain
# alone. A repeater on the way that also drives other loads, such as a
# buffer that repair put on a flop's output for both its functional loads and
# its shift link, stays on its flop, and the link joins the way after it.
proc dedicated_tail {path} {
    set tail [lindex $path end]
    for {set index [expr {[llength $path] - 2}]} {$index >= 0} {incr index -1} {
        set pin [lindex $path $index]
        set output [[[$pin getInst] findITerm Y] getNet]
        if {[llength [chain_loads $output]] + [llength [$output getBTerms]] != 1} {
            break
        }
        set tail $pin
    }
    return $tail
}

# The source of every input pin but the scan inputs: the first driver that is
# not a buffer, found back through buffers, so that the restitch can be seen
# to have moved nothing but the chains. A buffer that moves changes the
# source of each of its loads.
proc net_source {net} {
    global net_sources
    if {[dict exists $net_sources $net]} {
        return [dict get $net_sources $net]
    }
    set source ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set input [$inst findITerm A]
        if {[string match BUF* [[$inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
            set source [net_source [$input getNet]]
        } else {
            set source "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    dict set net_sources $net $source
    return $source
}

proc pin_sources {block} {
    global net_sources
    set net_sources [dict create]
    set sources [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" [net_source $net]
        }
    }
    return $sources
}

# Repeaters that a link may pass: at the top a chain's last link runs from its
# tile to the scan output gate at the west edge, through up to a repeater
# every 50 um.
set repeater_depth 32
set sources_before [pin_sources $block]
set chain_pins {}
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
        lassign $found link tail kind path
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
    set tail [dedicated_tail $path]
    # SCAN_REORDER_FIRST_TAIL=1 takes the first pin of the way instead, as the
    # flow did up to tree 9; it serves only as the bad input of the check
    # below (make case-scan_reorder_first_tail)
    if {[info exists ::env(SCAN_REORDER_FIRST_TAIL)] && $::env(SCAN_REORDER_FIRST_TAIL)} {
        set tail [lindex $path 0]
    }
    # the pins from the tail to the scan output carry the chain alone
    foreach pin [lrange $path [lsearch -exact $path $tail] end] {
        if {![string match *dbBTerm* $pin]} {
            lappend chain_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }
    }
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
# No pin but the scan inputs and the pins of the chains' last links may have
# changed its source: the restitch is then a change of the chains alone.
set sources_after [pin_sources $block]
set moved {}
dict for {pin source} $sources_before {
    if {[lsearch -exact $chain_pins $pin] >= 0 || ![dict exists $sources_after $pin]} {
        continue
    }
    if {[dict get $sources_after $pin] ne $source} {
        lappend moved "$pin ($source to [dict get $sources_after $pin])"
    }
}
if {[llength $moved]} {
    utl::error FLW 174 "chain restitch moved the source of [llength $moved] pins besides the chains, first: [lindex $moved 0]"
}
utl::info FLW 131 "$reordered chains grouped by clock leaf: links between leaves $links_before before, $links_after after; $removed idle buffers removed"
