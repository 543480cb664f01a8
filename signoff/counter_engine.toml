include = ["signoff/counter_engine.limits.toml", "signoff/counter_engine.bumps.toml"]
design = "designs/counter_engine.json"

[files]
synth = "build/counter_engine/synth.v"
odb = "build/counter_engine/6_final.odb"
gds = "build/counter_engine/6_final.gds"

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
