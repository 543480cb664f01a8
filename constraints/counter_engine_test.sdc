# test clock
create_clock -name test_clk -period 10000 [get_ports test_clk]

# pll output
# The pll keeps running in test mode and clocks the lock synchronizer and the
# divider flop, which test_mode keeps away from the root.
create_clock -name core_clk -period 969.697 [get_pins u_pll/clk_out]
set_clock_latency -source 45 [get_clocks core_clk]

# axi clock
# test_mode holds the divider gate open, so the axi registers take every test
# clock pulse behind it. The clock keeps its functional name, and the axi
# ports count from its own mean, as in functional mode. Their short branch
# clocks the axi registers about 330 ps ahead of the test clock's mean, and
# counted from that mean their output hold missed by 217.8 ps on tree 10.
set divider_gate u_clock_reset.u_axi_divider_gate.u_icg
create_generated_clock -name axi_clk -source [get_ports test_clk] -master_clock test_clk -divide_by 1 -combinational \
    [get_pins $divider_gate/GCLK]

# forwarded clocks
# In test mode both ports carry the test clock.
create_generated_clock -name clk_out -source [get_ports test_clk] -master_clock test_clk -divide_by 1 [get_ports clk_out]
create_generated_clock -name axi_clk_out -source [get_pins $divider_gate/GCLK] -master_clock axi_clk -divide_by 1 \
    [get_ports axi_clk_out]

# test mode: the root takes the test clock and the resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
# OpenSTA does not see that a high select closes the pll input of the
# AND-OR clock mux, so the arc is disabled by name.
set_disable_timing -from A1 -to Y [get_cells u_clock_reset.u_test_clock_mux.u_mux]

set sampling_clocks {test_clk axi_clk core_clk}
source constraints/counter_engine_common.sdc

# ports
# Every port is timed against the test clock or the axi clock behind it,
# resets included, since test mode takes the reset ports straight to the
# registers.
set outside [at_mean_arrival test_clk]
set test_inputs [get_ports -filter "direction == input" {pcs_* scan_in* core_reset_n axi_reset_n}]
set test_outputs [get_ports -filter "direction == output" {pcs_* scan_out*}]
set_input_delay {*}$outside -max 3000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 3000 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 3000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 3000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# forwarded clock ports
# OpenSTA ends data paths at a pin that defines a clock, so these delays time
# nothing and only mark the ports as constrained.
set_output_delay -clock test_clk 0 [get_ports {clk_out axi_clk_out}]
