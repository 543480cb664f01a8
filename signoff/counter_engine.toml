include = ["signoff/counter_engine.limits.toml", "signoff/counter_engine.bumps.toml"]
design = "designs/counter_engine.json"
# the top is about ten times the slice, flat with its eight copies
patience = 3

[files]
synth = "build/counter_engine/synth.v"
odb = "build/counter_engine/7_eco.odb"
gds = "build/counter_engine/7_eco.gds"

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

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128_model.v"]

[[macro]]
name = "core_pll"
lef = "views/core_pll/core_pll.lef"
lib = { slow = "views/core_pll/core_pll_ss.lib", typical = "views/core_pll/core_pll_tt.lib", fast = "views/core_pll/core_pll_ff.lib" }
model = ["views/core_pll/core_pll_model.v"]

[[macro]]
name = "counter_slice"
lef = "build/counter_slice/counter_slice.lef"
gds = "build/counter_slice/9_eco.gds"
lib = { slow = "build/counter_slice/counter_slice_SS.lib", typical = "build/counter_slice/counter_slice_TT.lib", fast = "build/counter_slice/counter_slice_FF.lib" }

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
reason = "the power-up reset: it clears the lock synchronizer and the reference-domain registers directly while the core and AXI clocks are gated, and its release is bounded by set_max_delay; the release into the reference domain is not synchronized (listed as open)"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["pll_reset_n", "core_reset_n", "axi_reset_n"]
reason = "test mode takes the reset ports straight to the registers past their synchronizers, and the tester holds them around test_clk edges (input delays against test_clk in the test SDCs)"
