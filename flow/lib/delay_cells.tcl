# cells that an ECO round puts on a net of its own in front of load pins

# a delay cell on its own net in front of a load pin, beside the pin
proc insert_delay {iterm master name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [$iterm getAvgXY] found x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $new_net
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $new_net
    return $cell
}

# a buffer beside the driver of the loads' net, which then drives those
# loads on a net of its own: the driver sees a short wire, and the buffer
# drives the long one
proc insert_driver_buffer {iterms master name} {
    set block [ord::get_db_block]
    set net [[lindex $iterms 0] getNet]
    set x {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lassign [$other getAvgXY] found x y
            break
        }
    }
    if {$x eq ""} {
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            break
        }
    }
    if {$x eq ""} {
        return NULL
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $new_net
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $new_net
    return $cell
}
