source flow/counter_slice/setup.tcl
set routing_layers M2-M7
