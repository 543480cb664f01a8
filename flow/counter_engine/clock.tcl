# The kit estimates clock wires at 51 ohm/um, nearly three times M6's 12, and
# the top's trunk crosses the die. Estimate it on M6 and route it on M5 to M7.
set_wire_rc -clock -layer M6
set_routing_layers -clock M5-M7

# tree buffers, in the flavour of the flops
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40

# The macro sinks are the eight slice clock pins, a column pitch apart.
set clock_macro_cluster_size 1
set clock_macro_cluster_diameter 20
