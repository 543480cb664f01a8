create_clock -name test_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# shift mode: the scan enable is held high
set_case_analysis 1 [get_ports scan_enable]

set port_clock test_clk
source constraints/counter_slice_common.sdc
