# Port nets. The tree stage gave each output port that a register or a slice
# drives a buffer of its own (flow/lib/cts.tcl), and the forwarded clock ports
# a driver of their own (flow/counter_engine/clock.tcl), each on a new net,
# while the old net kept the port's name. The netlist then named two nets
# alike, and sign-off read 146 loops and 146 nets with fighting drivers on
# the finished top; flat timing found 590 nets of the SPEF unannotated. The
# old net takes the name core_PORT, and the port's net the port's name. Names
# change and nothing else, so the wires and the GDS stay as they are; the
# wires are extracted again under the new names.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [$port_net getName] eq $port} {
        continue
    }
    set old [$block findNet $port]
    if {$old ne "NULL"} {
        $old rename core_$port
    }
    $port_net rename $port
    incr renamed
}
utl::info FLW 242 "eco: $renamed port nets renamed to their ports"
if {$renamed} {
    set eco_changed 1
    set eco_extract 1
}
