set divider_gate u_clock_reset.u_axi_divider_gate.u_icg

# core clock
# It is created on the pll output, where the macro's 45 ps of internal
# latency become the clock's source latency.
create_clock -name core_clk -period 969.697 [get_pins u_pll/clk_out]
set_clock_latency -source 45 [get_clocks core_clk]

# axi clock
# The divider gate passes every other core pulse (edges 1, 2 and 5). Its
# source is the pll pin, since with the gate's own clock pin as the source
# check_setup never ends.
create_generated_clock -name axi_clk -source [get_pins u_pll/clk_out] -master_clock core_clk -edges {1 2 5} \
    [get_pins $divider_gate/GCLK]

# forwarded clocks
# The tree builder stops on a generated clock at a port (CTS-0114), so the
# flow reads these only once the tree stands.
if {![info exists ::building_tree]} {
    create_generated_clock -name clk_out -source [get_pins u_pll/clk_out] -master_clock core_clk -divide_by 1 [get_ports clk_out]
    create_generated_clock -name axi_clk_out -source [get_pins $divider_gate/GCLK] -master_clock axi_clk -divide_by 1 \
        [get_ports axi_clk_out]
}

# functional mode: the pll clocks the root and scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
# OpenSTA does not see that a low select closes the test input of the
# AND-OR clock mux, so the arc is disabled by name.
set_disable_timing -from B1 -to Y [get_cells u_clock_reset.u_test_clock_mux.u_mux]

set sampling_clocks {core_clk axi_clk}
source constraints/counter_engine_common.sdc

# pcs ports
set outside [at_mean_arrival core_clk]
set pcs_inputs [get_ports {pcs_req_valid* pcs_req_data* pcs_rsp_credit*}]
set pcs_outputs [get_ports {pcs_ready pcs_req_credit* pcs_rsp_valid* pcs_rsp_data*}]
set_input_delay {*}$outside -max 390 $pcs_inputs
set_input_delay {*}$outside -min 0 $pcs_inputs
set_output_delay {*}$outside -max 390 $pcs_outputs
set_output_delay {*}$outside -min 0 $pcs_outputs

# axi ports
# The master is clocked from axi_clk_out, whose tree is balanced to the
# mean arrival at the axi registers, so the budget counts from that mean.
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_*valid s_axi_*ready s_axi_*addr* s_axi_wdata* s_axi_wstrb*} -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 970 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 970 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# core and axi resets
# Both are asserted asynchronously and released through their domain's
# synchronizer, so they are bounded and have no hold check. The bound is one
# core period of wire and cells from the port, so the delays count from the
# clock's ideal edge: counted from the registers' mean arrival, they took that
# arrival (947.6 ps on tree 7) out of the bound.
set_input_delay -clock core_clk 0 [get_ports core_reset_n]
set_input_delay -clock axi_clk 0 [get_ports axi_reset_n]
set_max_delay 969.697 -ignore_clock_latency -from [get_ports {core_reset_n axi_reset_n}]
set_false_path -hold -from [get_ports {core_reset_n axi_reset_n}]

# scan ports
# The tester holds them while scan_enable is low, so half a period only
# bounds the paths from scan_in to the first flop of each chain and to
# scan_out. scan_enable gets the same budget for the flow, which frees it to
# buffer its net. test_clk is data here and reaches nothing past the mux.
set outside [at_mean_arrival core_clk]
set scan_inputs [get_ports {scan_in* scan_enable test_clk}]
set_input_delay {*}$outside -max 485 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 485 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# With scan_enable held low, a scan input reaches only SI pins of scan flops,
# through repeaters, which ignore SI while SE is low, and the slices' scan_in
# pins, behind which the same holds; every such SE comes from scan_enable or a
# tie. scripts/scan_input_cone.py proves this on the final netlists of both
# levels (make check-scan-inputs). The setup paths from the scan inputs are
# therefore false in this mode, and those into the eastern slices, which cross
# the die from the west edge, are left to shift mode. Hold stays checked.
set_false_path -setup -from [get_ports scan_in*]

# forwarded clock ports
# OpenSTA ends data paths at a pin that defines a clock, so these delays time
# nothing and only mark the ports as constrained. Their insertion is set by
# the clock tree.
set_output_delay -clock core_clk 0 [get_ports clk_out]
set_output_delay -clock axi_clk 0 [get_ports axi_clk_out]
