include = ["signoff/counter_engine.limits.toml", "signoff/counter_engine.bumps.toml"]
design = "designs/counter_engine.json"
# the top is about ten times the slice, flat with its eight copies
patience = 3

[files]
synth = "build/counter_engine/synth.v"
odb = "build/counter_engine/9_eco.odb"
gds = "build/counter_engine/9_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/counter_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/counter_engine_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/counter_engine_capture.sdc"]

# scan ports in functional mode: held by the tester, bounded to half a period
[[timing.port]]
name = ["scan_*", "test_clk"]
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

# every port in test mode, against the 10 ns test clock
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["pcs_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the pll output is still defined in test mode, where it clocks only the
# lock synchronizer and the divider flop
[[timing.clock]]
name = ["core_clk"]
modes = ["shift", "capture"]
period_ns = 0.969697
uncertainty_ns = [0.008, 0.030]

# test mode holds the axi divider gate open, so the axi clock is the test
# clock behind it
[[timing.clock]]
name = ["axi_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128_model.v"]

[[macro]]
name = "core_pll"
lef = "views/core_pll/core_pll.lef"
lib = { slow = "views/core_pll/core_pll_ss.lib", typical = "views/core_pll/core_pll_tt.lib", fast = "views/core_pll/core_pll_ff.lib" }
model = ["views/core_pll/core_pll_model.v"]

# the slice's timing views from its last round, the round that its GDS comes
# from; the LEF is the one that the top was built with
[[macro]]
name = "counter_slice"
lef = "build/counter_slice/counter_slice.lef"
gds = "build/counter_slice/9_eco.gds"
lib = { slow = "build/counter_slice/final/counter_slice_SS.lib", typical = "build/counter_slice/final/counter_slice_TT.lib", fast = "build/counter_slice/final/counter_slice_FF.lib" }

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the ports stand in the RTL with the top's own outputs tied low"

# clock-domain crossings and asynchronous inputs of the top
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock", "u_pll_control.active_sync[*].u_sync.d", "u_pll_control.apply_request", "u_pll_control.lock_lost_reference", "u_pll_control.request_seen"]
reason = "each enters a synchronizer (rtl/synchronizer.v) of at least two stages in the receiving domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_reset_n", "axi_reset_n"]
reason = "asserted asynchronously and released through the domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_pll_control.holding_fb_div", "u_pll_control.holding_ref_div"]
to = ["u_pll_control.active_sync[*].u_sync.d"]
reason = "the holding pair stays unchanged from the apply request until ref_clk has loaded it, and the load follows from the synchronized request (Interface, divider apply)"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "the tester holds the scan inputs while scan_enable is low; the setup false path from them is proved by make check-scan-inputs"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["pll_reset_n"]
to = ["u_clock_reset.u_lock_sync.*", "u_clock_reset.lock_synced", "u_clock_reset.u_lock_hold.*", "u_clock_reset.lock_held", "u_clock_reset.u_ref_reset.delay*", "u_clock_reset.u_ref_reset.domain*", "u_clock_reset.u_core_reset.delay*", "u_clock_reset.u_core_reset.domain*"]
reason = "pll_reset_n clears these flops directly: the stages of the reference and core reset chains behind their synchronizers, and the lock synchronizer and hold stages on the PLL output. Each has its reset value at its D input when the reset rises, since the synchronizers ahead of the chains' stages are held in reset with them and the PLL comes out of reset with its output stopped and lock low, so the release changes no flop. Its release into the reference domain passes the reference chain's two-stage synchronizer (u_ref_reset.u_release)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["pll_reset_n"]
reason = "released into the reference domain through the reference chain's two-stage synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["pll_reset_n", "core_reset_n", "axi_reset_n"]
reason = "test mode takes the reset ports straight to the registers past their synchronizers, and the tester holds them around test_clk edges (input delays against test_clk in the test SDCs)"

# reserved and always-zero fields of the ports (Interface, requests,
# responses and AXI registers)
[[allow]]
what = "constant_output"
names = ["pcs_rsp_data[7]", "pcs_rsp_data[8]", "pcs_rsp_data[9]", "pcs_rsp_data[10]", "pcs_rsp_data[11]", "pcs_rsp_data[12]", "pcs_rsp_data[13]", "pcs_rsp_data[14]", "pcs_rsp_data[15]", "pcs_rsp_data[126]", "pcs_rsp_data[127]", "pcs_rsp_data[135]", "pcs_rsp_data[136]", "pcs_rsp_data[137]", "pcs_rsp_data[138]", "pcs_rsp_data[139]", "pcs_rsp_data[140]", "pcs_rsp_data[141]", "pcs_rsp_data[142]", "pcs_rsp_data[143]", "pcs_rsp_data[254]", "pcs_rsp_data[255]", "s_axi_rresp[0]", "s_axi_bresp[0]"]
reason = "the response fields that the interface defines as always 0 (bits 15:7 and 127:126 of each lane), and bit 0 of the AXI responses, which are OKAY or SLVERR"

[[allow]]
what = "unread_input"
names = ["pcs_req_data[126]", "pcs_req_data[127]", "pcs_req_data[254]", "pcs_req_data[255]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the reserved bits 127:126 of each request lane; AXI addresses are word aligned; and no register bit takes write data bits 7:6 or 31:16, nor the strobes of bytes 3 and 2"
