# The kit estimates clock wires at 51 ohm/um, nearly three times M6's 12, and
# the top's trunk crosses the die. The global router takes the tree's nets over
# M4 to M7, and on tree 4 a FIFO leaf came 150 ps later at FF on the global
# routes than on an M6 estimate: the tree is estimated on M5 (19 ohm/um), and
# routed on M5 to M7.
set_wire_rc -clock -layer M5
set_routing_layers -clock M5-M7

# tree buffers, in the flavour of the flops
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40

# At the top the tree builder's own wire repair left the timing graph without
# the lock gate's pins, and its insertion delay step then found no clock path
# and crashed, so both are off. The trunks are padded by hand afterwards.
set clock_tree_options {-balance_levels -no_insertion_delay}

# The tree builder counts clock gates as macros and gives them a tree of their
# own. Clusters of one there crash it.
set clock_macro_cluster_size 4
set clock_macro_cluster_diameter 40

# arrival targets at the slow corner, from u_pll/clk_out
set sink_target 595.0
set clk_out_target 120.0
set axi_clk_out_target 400.0

set clock_root u_clock_reset.u_test_clock_mux.u_mux
set divider_gate u_clock_reset.u_axi_divider_gate.u_icg
set lock_gate u_clock_reset.u_lock_gate.u_icg
set lock_gate_cell ICGx4_ASAP7_75t_R
set root_buffer_cell BUFx16f_ASAP7_75t_L
set pad_buffer BUFx4_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 120.0
# delays on the trunk to the registers on the pll output and of each pad
# there, as measured on the placed top (see after_tree)
set pll_trunk_delay 200.0
set pll_pad_delay 24.0
# registers on the pll output that launch towards the clock gates at the root
# (see after_tree): lock_held and the divider sit beside the lock gate
# unpadded, and the last hold stage ahead of lock_held stays ahead of the pads
set pll_early_registers {u_clock_reset.lock_held$_DFF_PN0_ u_clock_reset.divider$_SDFF_PN0_}
# (database names, which keep the bus index escaped)
set pll_trunk_registers [list {u_clock_reset.u_lock_hold.stage\[6\]$_DFF_PN0_}]
# pads in front of the free registers of a leaf (see balance_free_leaves)
set balance_step 25.0
set leaf_pad_buffer BUFx8_ASAP7_75t_L

# The tree is built in parts. The tree builder takes the top's registers and
# clock gates. The slice clock pins leave the root net before it runs, since
# it would put the slices on its macro tree with the clock gates and knows
# nothing of their own insertion. They and the forwarded clock ports are hung
# on trunks of their own afterwards.
proc before_tree {} {
    set block [ord::get_db_block]
    set ::slice_clock_pins {}
    foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::slice_master} continue
        $inst getName
    }]] {
        set iterm [[$block findInst $inst] findITerm clk]
        lappend ::slice_clock_pins $inst
        $iterm disconnect
    }

    # The lock gate, the test clock multiplexer and its select inverter sit
    # together below the PLL's clock pin, and the gate is sized up. Placed by
    # their logic, they went to the west edge beside the test clock port, and
    # the gate's output slewed at 756 ps.
    set dbu [$block getDbUnitsPerMicron]
    set pll [$block findInst u_pll]
    lassign [microns_of [$pll findITerm clk_out]] pin_x pin_y
    set root_y [expr {double([[$pll getBBox] yMin]) / $dbu - $::pll_keepout - 4.0}]
    [$block findInst $::lock_gate] swapMaster [[ord::get_db] findMaster $::lock_gate_cell]
    foreach name [list $::lock_gate $::clock_root u_clock_reset.u_test_clock_mux.u_select_inverter] offset {-2.0 0.0 2.0} {
        set inst [$block findInst $name]
        $inst setLocation [expr {round(($pin_x + $offset) * $dbu)}] [expr {round($root_y * $dbu)}]
        $inst setPlacementStatus PLACED
    }
    detailed_placement

    # The tree builder moved the multiplexer 90 um towards the sinks, so the
    # root cells stay fixed until the tree stands.
    foreach name [list $::lock_gate $::clock_root u_clock_reset.u_test_clock_mux.u_select_inverter] {
        [$block findInst $name] setPlacementStatus FIRM
    }

    # Flops that test_clk does not reach in test mode, those of the reference
    # domain and the divider on the PLL output, leave the chains. Each is
    # bypassed in its chain, and its scan input and enable are tied low.
    take_out_of_chains [test_clock_sinks $block]

    # A macro cluster of one crashes the tree builder, and the reference
    # tree would hold the PLL's reference pin alone, so the pin leaves the
    # net until the tree stands.
    set ::reference_pin [[$block findInst u_pll] findITerm ref_clk]
    set ::reference_net [$::reference_pin getNet]
    $::reference_pin disconnect
}

# clock pins that the root reaches through buffers, inverters and clock gates
proc test_clock_sinks {block} {
    set reached {}
    set nets [list [[[$block findInst $::clock_root] findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[string match BUF* $name] || [string match INV* $name]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
            } else {
                dict set reached [[$iterm getInst] getName] 1
            }
        }
    }
    return $reached
}

# whether a net reaches a scan input or a port through buffers
proc leads_to_chain {net depth} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return 1
        }
        # a scan output gate's chain input (flow/lib/scan_stitch.tcl)
        if {[string match scan_out_gate_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            return 1
        }
        if {$depth > 0 && [string match BUF* [[[$iterm getInst] getMaster] getName]]
                && [leads_to_chain [[[$iterm getInst] findITerm Y] getNet] [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

proc take_out_of_chains {reached} {
    set block [ord::get_db_block]
    set removed {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $reached [$inst getName]]} continue
        set scan_in [$inst findITerm SI]
        set previous [$scan_in getNet]
        set output [[$inst findITerm QN] getNet]

        # successors in the chain: a scan input, the scan output port or its
        # gate, or a buffer in front of any of them
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set chain_link 0
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set chain_link 1
            } elseif {[string match scan_out_gate_* [$load getName]] && [[$iterm getMTerm] getName] eq "A"} {
                set chain_link 1
            } elseif {[string match BUF* [[$load getMaster] getName]]} {
                set chain_link [leads_to_chain [[$load findITerm Y] getNet] 32]
            }
            if {$chain_link} {
                $iterm disconnect
                $iterm connect $previous
            }
        }
        foreach bterm [$output getBTerms] {
            $bterm disconnect
            $bterm connect $previous
        }

        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_tie_[llength $removed]]
        lassign [$inst getLocation] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set low [odb::dbNet_create $block scan_tie_[llength $removed]]
        [$tie findITerm L] connect $low
        $scan_in disconnect
        $scan_in connect $low
        set enable [$inst findITerm SE]
        $enable disconnect
        $enable connect $low
        lappend removed [$inst getName]
    }
    utl::info FLW 216 "[llength $removed] flops off the test clock taken out of the chains: [join $removed {, }]"
}

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc microns_of {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# the arrival of a rise at a pin or port, in ps from u_pll/clk_out at the first corner
proc arrival_at {name clock} {
    set corner [lindex $::corners 0]
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins [sta::get_port_pin [get_ports $name]]
    }
    set times [::clock_arrival::at_vertex [lindex [[lindex $pins 0] vertices] 0] rise]
    set source [::clock_arrival::at_vertex [lindex [[get_pins u_pll/clk_out] vertices] 0] rise]
    if {![dict exists $times $clock $corner]} {
        utl::error FLW 210 "no arrival of $clock at $name"
    }
    return [expr {([dict get $times $clock $corner] - [dict get $source core_clk $corner]) * 1e12}]
}

proc register_mean {clock} {
    set corner [lindex $::corners 0]
    lassign [::clock_arrival::measure $clock] name pins means
    set source [::clock_arrival::at_vertex [lindex [[get_pins u_pll/clk_out] vertices] 0] rise]
    return [expr {([dict get $means $corner] - [dict get $source core_clk $corner]) * 1e12}]
}

proc update_clock_timing {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# a buffer in front of the load pins, named and placed by the caller; the
# resizer's insert_buffer stops with EST-0104 once pins have been moved, so the
# buffer is made and connected here
set ::clock_buffer_count 0
proc clock_buffer {cell loads location} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set name clkbuf_top_$::clock_buffer_count
    set iterms [lmap load $loads {sta::sta_to_db_pin [get_pins $load]}]
    set source [[lindex $iterms 0] getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_top_$::clock_buffer_count]
    $net setSigType CLOCK
    incr ::clock_buffer_count
    [$inst findITerm A] connect $source
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm Y] connect $net
    return $name
}

# Buffers go in front of the loads until the measured arrival is within half
# a buffer of the target. The step is measured on the first.
proc pad_to {loads measure target} {
    set location [microns_of [sta::sta_to_db_pin [get_pins [lindex $loads 0]]]]
    set now [{*}$measure]
    set added 0
    if {$now > $target - 8.0} {
        return [list $now 0]
    }
    clock_buffer $::pad_buffer $loads $location
    incr added
    update_clock_timing
    set next [{*}$measure]
    set step [expr {max($next - $now, 5.0)}]
    set now $next
    while {$now < $target - $step / 2 && $added < 60} {
        set count [expr {max(1, int(floor(($target - $now) / $step + 0.5)))}]
        for {set index 0} {$index < $count} {incr index} {
            clock_buffer $::pad_buffer $loads $location
            incr added
        }
        update_clock_timing
        set now [{*}$measure]
    }
    return [list $now $added]
}

# The branch that a register's clock pin hangs on: {domain gated net}, where
# domain is core or axi (below the divider gate), gated says whether a clock
# gate of the logic lies on the way to the root, and net is the pin's own net.
# Pins that reach neither root (the reference domain, the PLL output) give {}.
proc sink_branch {iterm memo_name} {
    upvar $memo_name memo
    set net [$iterm getNet]
    set start [$net getName]
    if {[dict exists $memo $start]} {
        return [dict get $memo $start]
    }
    set gated 0
    set result {}
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$name eq $::divider_gate} {
            set result [list axi $gated]
            break
        }
        if {$name eq $::clock_root} {
            set result [list core $gated]
            break
        }
        if {[string match ICG* $master]} {
            set gated 1
            set input [$inst findITerm CLK]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set input [$inst findITerm A]
        } else {
            break
        }
        set net [$input getNet]
    }
    if {[llength $result]} {
        lappend result $start
    }
    dict set memo $start $result
    return $result
}

# The tree builder balances the branches behind the logic's clock gates
# coarsely against the free ones: on the first tree of this top the free
# registers came at about 460 ps and the gated ones at about 625 ps, which
# cost 8,097 hold buffers and 165 ps of setup. Each leaf net's free registers
# get pads in front of them, up to the mean of their domain's gated registers,
# counted from one measurement at a step of balance_step.
proc balance_free_leaves {} {
    set block [ord::get_db_block]
    update_clock_timing
    set memo [dict create]
    set leaves [dict create]
    set gated_times [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set branch [sink_branch $iterm memo]
        if {![llength $branch]} continue
        lassign $branch domain gated net
        set clock [expr {$domain eq "axi" ? "axi_clk" : "core_clk"}]
        if {[catch {arrival_at [get_full_name $pin] $clock} time]} continue
        if {$gated} {
            dict lappend gated_times $domain $time
        } else {
            dict lappend leaves [list $domain $net] [list $pin $time]
        }
    }
    set added 0
    set padded 0
    dict for {key sinks} $leaves {
        lassign $key domain net
        if {![dict exists $gated_times $domain]} continue
        set times [dict get $gated_times $domain]
        set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set sum 0.0
        set xs 0.0
        set ys 0.0
        foreach sink $sinks {
            lassign $sink pin time
            set sum [expr {$sum + $time}]
            lassign [microns_of [sta::sta_to_db_pin $pin]] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        set count [llength $sinks]
        set mean [expr {$sum / $count}]
        set pads [expr {int(floor(($target - $mean) / $::balance_step + 0.5))}]
        if {$pads < 1} continue
        set loads [lmap sink $sinks {lindex $sink 0}]
        set location [list [expr {$xs / $count}] [expr {$ys / $count}]]
        # the last buffer made drives the registers, so it is the stronger one
        for {set pad 1} {$pad < $pads} {incr pad} {
            clock_buffer $::pad_buffer $loads $location
        }
        clock_buffer $::leaf_pad_buffer $loads $location
        incr added $pads
        incr padded
    }
    set summary {}
    dict for {domain times} $gated_times {
        lappend summary [format "%s gated mean %.1f ps" $domain [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    utl::info FLW 218 "free leaves: $added pads on $padded of [dict size $leaves] leaf nets ([join $summary {, }])"
}

# Each signal port that meets a cell other than a buffer or an inverter gets a
# buffer beside its pin, ahead of the tree stage's own port repair
# (flow/lib/cts.tcl), which buffers only output ports behind registers and
# slices: sign-off's electrical group found 11 ports of tree 8 meeting logic
# straight (axi_reset_n, pll_reset_n, pcs_req_valid[0], s_axi_arready,
# s_axi_arvalid and 6 more). The forwarded clock ports have drivers of their
# own (after_tree) and carry the clock signal type, so they are left out. The
# buffers are legalized with the tree stage's reach after the repair.
proc port_buffer_free {master} {
    return [expr {![$master isBlock] && [regexp {^(BUF|INV)} [$master getName]]}]
}

proc buffer_signal_ports {} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set added [dict create OUTPUT 0 INPUT 0]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set direction [$bterm getIoType]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $direction ni {INPUT OUTPUT}} continue
        set driver NULL
        set straight 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {![port_buffer_free [[$iterm getInst] getMaster]]} {
                set straight 1
            }
        }
        if {$direction eq "OUTPUT"} {
            if {$driver eq "NULL" || [port_buffer_free [[$driver getInst] getMaster]]} continue
        } elseif {!$straight} {
            continue
        }
        set tag [expr {$direction eq "OUTPUT" ? "out" : "in"}]
        set buffer [odb::dbInst_create $block $cell port_buffer_${tag}_[dict get $added $direction]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        # the port's net keeps the port's name, the other net takes core_PORT
        set port_name [$bterm getName]
        if {[$net getName] eq $port_name} {
            $net rename core_$port_name
        }
        set port_net [odb::dbNet_create $block $port_name]
        $bterm disconnect
        $bterm connect $port_net
        if {$direction eq "OUTPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
        } else {
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm Y] connect $net
        }
        dict incr added $direction
    }
    utl::info FLW 247 "[dict get $added OUTPUT] output ports and [dict get $added INPUT] input ports buffered"
}

proc after_tree {} {
    global clock_root divider_gate slice_clock_pins
    set block [ord::get_db_block]
    $::reference_pin connect $::reference_net

    # one strong buffer beside the multiplexer drives every branch
    set mux_net [[[$block findInst $clock_root] findITerm Y] getNet]
    lassign [microns_of [[$block findInst $clock_root] findITerm Y]] root_x root_y
    set mux_loads [lmap iterm [$mux_net getITerms] {
        if {![$iterm isInputSignal]} continue
        pin_of $iterm
    }]
    set root_buffer [clock_buffer $::root_buffer_cell $mux_loads [list $root_x $root_y]]
    balance_free_leaves
    set root_net [[[$block findInst $root_buffer] findITerm Y] getNet]

    # slice insertion, from the slice views
    set slice_insertion 0.0
    set insertion_file $::slice_views/${::slice_master}_[lindex $::corners 0].insertion
    if {[file exists $insertion_file]} {
        set stream [open $insertion_file]
        set slice_insertion [string trim [read $stream]]
        close $stream
    } else {
        utl::warn FLW 211 "$insertion_file missing: the slices are taken as unbuffered"
    }
    set slice_target [expr {$::sink_target - $slice_insertion}]

    # loads of the built tree on the root, padded to the registers' target
    set tree_loads [lmap iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        pin_of $iterm
    }]
    update_clock_timing
    lassign [pad_to $tree_loads {register_mean core_clk} $::sink_target] core_mean core_pads
    utl::info FLW 212 [format "core registers: mean %.1f ps after %d pad buffers" $core_mean $core_pads]

    # The slices are balanced to the registers' mean as built, where the tree
    # comes out later than the target: on tree 4 the registers came at 738 ps
    # and the slices' flops at the 595 ps target, and the responses from the
    # slices then missed hold at the FIFOs by up to 190 ps at FF on the global
    # routes (4,513 FIFO inputs, after some 11,000 hold buffers at the tree).
    set slice_target [expr {max($::sink_target, $core_mean) - $slice_insertion}]

    # divider gate, off the root, and its registers padded below it
    set gate [$block findInst $divider_gate]
    set gate_clock [$gate findITerm CLK]
    set gate_location [microns_of $gate_clock]
    $gate_clock disconnect
    $gate_clock connect $root_net
    clock_buffer $::trunk_buffer [list $divider_gate/CLK] $gate_location
    set gate_net [[$gate findITerm GCLK] getNet]
    set axi_loads [lmap iterm [$gate_net getITerms] {
        if {![$iterm isInputSignal]} continue
        pin_of $iterm
    }]
    update_clock_timing
    lassign [pad_to $axi_loads {register_mean axi_clk} $::sink_target] axi_mean axi_pads
    utl::info FLW 213 [format "axi registers: mean %.1f ps after %d pad buffers" $axi_mean $axi_pads]

    # clk_out leaves ahead of the root buffer, from a buffer beside the
    # multiplexer, and axi_clk_out from a buffer beside the port
    foreach {port source_net clock target} [list clk_out $mux_net core_clk $::clk_out_target \
            axi_clk_out $gate_net axi_clk $::axi_clk_out_target] {
        set bterm [$block findBTerm $port]
        set old_net [$bterm getNet]
        $bterm disconnect
        # the port's net takes the port's name (see buffer_signal_ports, flow/lib/cts.tcl)
        if {[$old_net getName] eq $port} {
            $old_net rename core_$port
        }
        set port_net [odb::dbNet_create $block $port]
        $port_net setSigType CLOCK
        $bterm connect $port_net
        set dbu [$block getDbUnitsPerMicron]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set port_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set port_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        if {$port eq "clk_out"} {
            set port_x $root_x
            set port_y $root_y
        }
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] clkbuf_${port}]
        $driver setLocation [expr {round($port_x * $dbu)}] [expr {round($port_y * $dbu)}]
        $driver setPlacementStatus PLACED
        [$driver findITerm A] connect $source_net
        [$driver findITerm Y] connect $port_net
        update_clock_timing
        # measured at the port's buffer, since the clock defined on the port hides its arrival
        lassign [pad_to [list clkbuf_${port}/A] [list arrival_at clkbuf_${port}/Y $clock] $target] arrival pads
        utl::info FLW 214 [format "%s: %.1f ps after %d pad buffers" $port $arrival $pads]
    }

    # slice trunk, like clk_out ahead of the root buffer: down the bay to the
    # spine, then a balanced split west and east, one buffer a column and a
    # pad for each slice
    set pins {}
    set pin_xy {}
    foreach inst $slice_clock_pins {
        set iterm [[$block findInst $inst] findITerm clk]
        $iterm connect $mux_net
        lappend pins $inst/clk
        dict set pin_xy $inst [microns_of $iterm]
    }
    set ys [lmap inst $slice_clock_pins {lindex [dict get $pin_xy $inst] 1}]
    set spine_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    clock_buffer $::trunk_buffer $pins [list $root_x $root_y]
    set stops [expr {int(ceil(abs($root_y - $spine_y) / $::trunk_step))}]
    for {set stop 1} {$stop <= $stops} {incr stop} {
        set y [expr {$root_y + ($spine_y - $root_y) * $stop / $stops}]
        clock_buffer $::trunk_buffer $pins [list $root_x $y]
    }
    foreach half {{0 1} {2 3}} {
        set half_pins {}
        set xs {}
        foreach column $half {
            foreach index [list $column [expr {$column + 4}]] {
                lappend half_pins u_slice$index/clk
                lappend xs [lindex [dict get $pin_xy u_slice$index] 0]
            }
        }
        set half_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set stops [expr {int(ceil(abs($half_x - $root_x) / $::trunk_step))}]
        for {set stop 1} {$stop <= $stops} {incr stop} {
            set x [expr {$root_x + ($half_x - $root_x) * $stop / $stops}]
            clock_buffer $::trunk_buffer $half_pins [list $x $spine_y]
        }
        foreach column $half {
            set column_pins [list u_slice$column/clk u_slice[expr {$column + 4}]/clk]
            set column_x [lindex [dict get $pin_xy u_slice$column] 0]
            set stops [expr {int(ceil(abs($column_x - $half_x) / $::trunk_step))}]
            for {set stop 1} {$stop <= $stops} {incr stop} {
                set x [expr {$half_x + ($column_x - $half_x) * $stop / $stops}]
                clock_buffer $::trunk_buffer $column_pins [list $x $spine_y]
            }
        }
    }
    update_clock_timing
    foreach pin $pins {
        lassign [pad_to [list $pin] [list arrival_at $pin core_clk] $slice_target] arrival pads
        utl::info FLW 215 [format "%s: %.1f ps after %d pad buffers, target %.1f ps" $pin $arrival $pads $slice_target]
    }

    # The registers on the PLL output ahead of the lock gate (the lock
    # synchronizer, its hold stages and the divider) sit at the west edge
    # beside the reset ports. The tree builder skips their net, which the
    # macro pin drives, so they were clocked unbuffered about 480 ps before
    # the registers that they feed. A trunk from below the PLL drives them,
    # and pads beside them bring them to the registers' target. The timer
    # sees no arrival past a load that odb adds to the macro's net until the
    # database is read again, so the pads are counted, not measured: on the
    # placed top, a BUFx4 pad there added 24 ps, and the trunk and the last
    # pad about 200 ps. The route stage's report measures the result.
    #
    # The lock gate's enable and the divider must launch early, since the
    # gate and the divider gate are clocked near the root: with lock_held on
    # the padded trunk at 896 ps, its path across the die to the gate's enable
    # missed setup by 435.7 ps at SS on the extracted tree 5
    # (Top clock tree 5 and route). The two registers therefore sit beside
    # the lock gate on the PLL pin's own net, unpadded. The hold stage ahead
    # of lock_held stays on the trunk ahead of the pads, so that it launches
    # early enough to cross the die to lock_held, while the stage ahead of it,
    # padded, still reaches it from a later edge.
    set pll_pin [[$block findInst u_pll] findITerm clk_out]
    set early_registers {}
    foreach name $::pll_early_registers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 221 "no register $name on the pll output"
        }
        lappend early_registers $inst
    }
    foreach name $::pll_trunk_registers {
        if {[$block findInst $name] eq "NULL"} {
            utl::error FLW 221 "no register $name on the pll output"
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach inst $early_registers offset {-8.0 8.0} {
        $inst setLocation [expr {round(($root_x + $offset) * $dbu)}] [expr {round($root_y * $dbu)}]
        $inst setPlacementStatus PLACED
    }
    set early_names [lmap inst $early_registers {$inst getName}]
    set pll_loads [lmap iterm [[$pll_pin getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if {![$iterm isInputSignal] || $name eq $::lock_gate || $name in $early_names} continue
        pin_of $iterm
    }]
    lassign [microns_of $pll_pin] pll_x pll_y
    lassign [microns_of [sta::sta_to_db_pin [lindex $pll_loads 0]]] load_x load_y
    set start_x [expr {$pll_x - 6.0}]
    clock_buffer $::trunk_buffer $pll_loads [list $start_x $root_y]
    set stops [expr {int(ceil((abs($start_x - $load_x) + abs($root_y - $load_y)) / $::trunk_step))}]
    for {set stop 1} {$stop < $stops} {incr stop} {
        set fraction [expr {double($stop) / $stops}]
        clock_buffer $::trunk_buffer $pll_loads [list [expr {$start_x + ($load_x - $start_x) * $fraction}] \
            [expr {$root_y + ($load_y - $root_y) * $fraction}]]
    }
    # counted to the registers' mean as built, like the slices
    set pll_pads [expr {max(0, int(floor((max($::sink_target, $core_mean) - $::pll_trunk_delay) / $::pll_pad_delay + 0.5)))}]
    set padded_loads [lmap pin $pll_loads {
        if {[[[sta::sta_to_db_pin $pin] getInst] getName] in $::pll_trunk_registers} continue
        set pin
    }]
    for {set pad 0} {$pad < $pll_pads} {incr pad} {
        clock_buffer $::pad_buffer $padded_loads [list $load_x $load_y]
    }
    utl::info FLW 217 [format "%d registers on the pll output: %d beside the lock gate, %d on a trunk of %d buffers and %d of them behind %d pads" \
        [expr {[llength $pll_loads] + [llength $early_registers]}] [llength $early_registers] [llength $pll_loads] $stops \
        [llength $padded_loads] $pll_pads]

    # The PLL's reference pin joins the reference port's net again after the
    # tree, and the wire from the port on the west edge slewed at 430 ps at
    # the pin. A strong buffer beside the port drives it.
    set dbu [$block getDbUnitsPerMicron]
    set ref_location {}
    foreach bterm [$::reference_net getBTerms] {
        set ref_box [[lindex [$bterm getBPins] 0] getBBox]
        set ref_location [list [expr {double([$ref_box xMin] + [$ref_box xMax]) / 2 / $dbu}] \
            [expr {double([$ref_box yMin] + [$ref_box yMax]) / 2 / $dbu}]]
    }
    foreach iterm [$::reference_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set ref_location [microns_of $iterm]
        }
    }
    if {![llength $ref_location]} {
        utl::error FLW 219 "the reference net [$::reference_net getName] has no driver"
    }
    clock_buffer $::trunk_buffer [list u_pll/ref_clk] $ref_location

    foreach net [$block getNets] {
        if {[string match clknet_top_* [$net getName]]} {
            $net setSigType CLOCK
        }
    }

    # The root keeps its place while the new buffers are legalized.
    set root_cells [list $::lock_gate $clock_root u_clock_reset.u_test_clock_mux.u_select_inverter]
    foreach name $root_cells {
        [$block findInst $name] setPlacementStatus FIRM
    }
    detailed_placement
    foreach name $root_cells {
        [$block findInst $name] setPlacementStatus PLACED
    }
    buffer_signal_ports
    update_clock_timing
}

# scan chains
# Each chain's flops are grouped by clock leaf once the tree stands. In
# stripes the height of the die, grouping took the shift wires of the top
# from 92 to 211 mm, and global route after the tree overflowed by 60,585
# gcell tracks in the lower bay (Top placement 4); the chains are now cut
# into tiles (scan_tiles in the setup), within which a leaf's flops lie
# together.
set scan_leaf_grouping 1
