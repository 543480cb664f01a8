# reference clock
create_clock -name ref_clk -period 6400 [get_ports pll_ref_clk]

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
# views of the hardened block are written without the driver, which
# write_timing_model would otherwise fold into every arc
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [get_ports {pcs_ready pcs_req_credit* pcs_rsp_valid* pcs_rsp_data*}]
set_load 10 [get_ports {s_axi_*ready s_axi_bvalid s_axi_bresp* s_axi_rvalid s_axi_rdata* s_axi_rresp* scan_out* clk_out axi_clk_out}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# In a flat run the slices' SRAMs are present, and their views are typical
# only, so they get twice the margin.
set srams [get_lib_cells -quiet */fakeram_256x128]
if {[llength $srams]} {
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
}

source /opt/signoff/sdc.tcl

# pll reset
# pll_reset_n is a power-on reset, asserted without a clock and released
# through the reference domain's synchronizer, so it is bounded and has no
# hold check.
set_input_delay -clock ref_clk 0 [get_ports pll_reset_n]
set_max_delay 969.697 -ignore_clock_latency -from [get_ports pll_reset_n]
set_false_path -hold -from [get_ports pll_reset_n]

# pll lock
# lock is asynchronous to every clock that samples it, so each path to its
# three synchronizers is bounded to one core period and has no hold check.
set_max_delay 969.697 -ignore_clock_latency -through [get_pins u_pll/lock]
set_false_path -hold -through [get_pins u_pll/lock]

# reference domain crossings
# The divider apply handshake, the holding pair and the PLL_ACTIVE readback
# cross between ref_clk and the clocks of the other domains through
# synchronizers or a qualified load. Each path is bounded to one core period,
# well inside the two reference cycles that a load waits for its request.
set_max_delay 969.697 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks $sampling_clocks]
set_max_delay 969.697 -ignore_clock_latency -from [get_clocks $sampling_clocks] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks $sampling_clocks]
set_false_path -hold -from [get_clocks $sampling_clocks] -to [get_clocks ref_clk]
