# On a routed database the router can lose the only access point of a scan
# flop's scan enable pin, which SDFHx1 draws on M2 across the cell, and it
# then stops on an untouched flop (DRT-1231). Rounds that route again take
# the wires off the scan enable nets first, so that they are routed anew.
proc remove_scan_enable_wires {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    utl::info FLW 332 "scan enable nets to route again: $removed"
    return $removed
}
