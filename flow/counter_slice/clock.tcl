# The kit estimates clock wires at 51 ohm/um, nearly three times M5's 19, which
# makes the tree far too slow. Estimate them on M5 and route them on M4 to M6.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M6

# tree buffers, in the flavour of the flops
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40

# The SRAMs and clock gates form a tree of their own, whose default clusters
# span 168 um and gave 200 ps of slew at their clock pins.
set clock_macro_cluster_size 4
set clock_macro_cluster_diameter 40
