# the top as placed, before its clock tree, with wires estimated from the
# placement; one corner, so that the SPEF keeps the name it is given
set ::env(BLOCK) counter_engine
set ::env(CORNER) SS
source flow/lib/common.tcl
read_db $::env(CASE_INPUT)
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
source flow/counter_engine/clock.tcl
estimate_parasitics -placement -spef_file [file rootname $::env(CASE_OUTPUT)].spef
write_verilog $::env(CASE_OUTPUT)
