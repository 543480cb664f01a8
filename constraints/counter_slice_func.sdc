create_clock -name core_clk -period 969.697 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional mode: the scan enable is held low
set_case_analysis 0 [get_ports scan_enable]

set port_clock core_clk
source constraints/counter_slice_common.sdc
