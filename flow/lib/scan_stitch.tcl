# Chains by location. A chain starts at a scan input port that drives nothing yet
# and ends at a scan output port that a tie cell holds, directly or through the
# buffer that synthesis puts on each port, so ports that the RTL already joins to
# inner chains (a partition's) are left alone. By default the scan flops are cut
# into one vertical stripe a chain, and each chain runs up the west half of its
# stripe and down the east half, so that both its ends lie near the south edge.
# With scan_tiles {COLUMNS ROWS} in the block's setup, they are cut into
# COLUMNS columns of equal count and each column into ROWS tiles, one a chain,
# and each chain runs through its tile in horizontal bands, west and east by
# turns. A tile keeps a chain among a few clock leaves, which the tree stage's
# grouping by leaf (flow/lib/scan_reorder.tcl) then joins.
# With scan_out_gate_cell in the setup, every scan output port is then driven
# through that two-input AND of its chain's end and the scan enable, and a
# port buffer, both at the port (see the gate's section below).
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

# a tile's flops in horizontal bands, west to east and back by turns; the
# count of bands, about sqrt(N * height / (2 * width)), balances the wire
# across the bands against the wire up and down within them
proc serpentine {tile} {
    set xs [lsort -integer [lmap flop $tile {lindex $flop 0}]]
    set ys [lsort -integer [lmap flop $tile {lindex $flop 1}]]
    set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
    set count [llength $tile]
    set bands [expr {max(1, int(round(sqrt($count * double($height) / (2.0 * $width)))))}]
    set tile [lsort -integer -index 1 $tile]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set members [lrange $tile [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
        if {$band % 2} {
            lappend order {*}[lsort -integer -decreasing -index 0 $members]
        } else {
            lappend order {*}[lsort -integer -increasing -index 0 $members]
        }
    }
    return $order
}

set flops [lsort -integer -index 0 $flops]
set orders {}
if {[info exists scan_tiles]} {
    lassign $scan_tiles columns rows
    if {$columns * $rows != $chains} {
        utl::error FLW 123 "scan tiles of $columns x $rows for $chains chains"
    }
    set count [llength $flops]
    for {set column 0} {$column < $columns} {incr column} {
        set members [lsort -integer -index 1 \
            [lrange $flops [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]]
        set size [llength $members]
        for {set row 0} {$row < $rows} {incr row} {
            lappend orders [serpentine [lrange $members [expr {$row * $size / $rows}] [expr {($row + 1) * $size / $rows - 1}]]]
        }
    }
} else {
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * [llength $flops] / $chains}]
        set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
        set middle [expr {($first + $last + 1) / 2}]
        lappend orders [concat \
            [lsort -integer -increasing -index 1 [lrange $flops $first [expr {$middle - 1}]]] \
            [lsort -integer -decreasing -index 1 [lrange $flops $middle $last]]]
    }
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    if {[llength $order] > $max_chain_length} {
        utl::error FLW 126 "chain $chain has [llength $order] scan flops, more than $max_chain_length"
    }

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

# Scan output gates. With scan_out_gate_cell set, each scan output port, the
# top's own chains' and the partitions', is driven by a two-input AND of the
# chain's end (A) and the scan enable (B), then a port buffer, both beside the
# port. While scan is off the ports hold low, so they carry no functional
# data, and in functional and capture mode, where the SDC holds the scan
# enable low, no timing path reaches them: on the routed top of tree 6, the
# chains of the eastern slices missed the half-period output budget of
# functional mode by up to 246 ps. In shift mode the gate passes the chain. A
# port's synthesis buffer, where it has one, gives way to the pair.
if {[info exists scan_out_gate_cell]} {
    set gate_master [[ord::get_db] findMaster $scan_out_gate_cell]
    set buffer_master [[ord::get_db] findMaster $scan_out_buffer_cell]
    if {$gate_master eq "NULL" || $buffer_master eq "NULL"} {
        utl::error FLW 124 "no cell $scan_out_gate_cell or $scan_out_buffer_cell"
    }
    set enable [[$block findBTerm $scan_enable_port] getNet]
    set core [$block getCoreArea]
    set gated 0
    foreach bterm [$block getBTerms] {
        if {![regexp "^${scan_out_port}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
            continue
        }
        set chain_net [$bterm getNet]
        set driver [driver_of $chain_net]
        $bterm disconnect
        if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
            set port_net $chain_net
            set chain_net [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
                odb::dbNet_destroy $port_net
            }
        }
        set gate [odb::dbInst_create $block $gate_master scan_out_gate_$bit]
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$bit]
        set gate_net [odb::dbNet_create $block scan_out_gate_net_$bit]
        # the port's net takes the port's name where no other net has it
        set port_name [$bterm getName]
        if {[$block findNet $port_name] eq "NULL"} {
            set port_net [odb::dbNet_create $block $port_name]
        } else {
            set port_net [odb::dbNet_create $block scan_out_port_net_$bit]
        }
        [$gate findITerm A] connect $chain_net
        [$gate findITerm B] connect $enable
        [$gate findITerm Y] connect $gate_net
        [$buffer findITerm A] connect $gate_net
        [$buffer findITerm Y] connect $port_net
        $bterm connect $port_net
        set box [[lindex [$bterm getBPins] 0] getBBox]
        foreach cell [list $gate $buffer] master [list $gate_master $buffer_master] {
            set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
        incr gated
    }
    utl::info FLW 125 "$gated scan outputs gated by $scan_enable_port"
}
