include = "signoff/counter_slice.limits.toml"
design = "designs/counter_slice.json"

[files]
synth = "build/counter_slice/synth.v"
odb = "build/counter_slice/9_eco.odb"
gds = "build/counter_slice/9_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/counter_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/counter_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/counter_slice_capture.sdc"]

# port budgets of the partition, one for all eight placements, in every mode
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128_model.v"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the ports stand in the RTL with outputs tied low"

[[macro]]
name = "core_pll"
model = ["views/core_pll/core_pll_model.v"]
