# shift mode: the test clock drives the root and every chain shifts
set_case_analysis 1 [get_ports scan_enable]

source constraints/counter_engine_test.sdc
