# capture mode: the test clock drives the root and the flops take their functional inputs
set_case_analysis 0 [get_ports scan_enable]

source constraints/counter_engine_test.sdc
