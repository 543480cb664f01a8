# On a routed database the router loses the access of some scan flop pins
# and stops on an untouched flop (DRT-1231): the scan enable pin of
# request_lane1[42] in every round of a rebuilt slice, and with the scan
# enable nets taken off, a scan input pin in the second iteration. Rounds
# that route again take the wires off every signal net, keep their guides
# and route them anew, as the route stage does. Clock nets keep their wires,
# since routing them again moves the leaves' arrivals.
proc remove_signal_wires {} {
    set block [ord::get_db_block]
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
    utl::info FLW 332 "signal nets to route again: $removed"
    return $removed
}
