create_clock -name test_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# capture mode: the scan enable is held low
set_case_analysis 0 [get_ports scan_enable]

set port_clock test_clk
source constraints/counter_slice_common.sdc
