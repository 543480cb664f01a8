# Counter-update engine top level: limits from the Beccles-AMO requirements.
# The eight counter slices are hardened partitions with limits of their own.
kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the planned 18,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top grid's share of the 3% static IR limit, on VDD and on VDD_PLL; a slice takes 1.0

[routing]
top_layer = "M7"               # the top routes M1 to M7

[power]
corner = "SS"                  # static IR at SS, 0.63 V, 100 C, as the targets are set
macro_mw = { core_pll = 5.0 }  # 5 mW on the PLL's quiet supply for IR

[[timing.clock]]
name = ["test_clk"]            # scan shift and capture at 100 MHz, muxed at the clock root
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]             # AXI4-Lite clock, the core clock divided by two
modes = ["func"]
period_ns = 1.939394
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]            # 1.03125 GHz from the PLL output
modes = ["func"]
period_ns = 0.969697
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["pcs_*"]               # adjacent Look-Aside PCS, request and response buses
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["s_axi_*"]             # AXI4-Lite, timed against the divided clock
modes = ["func"]
input_ns = [0.0, 0.970]
output_ns = [0.0, 0.970]

[[goal]]
figure = "bench_updates_per_cycle"   # FIGURE updates_per_cycle from the sustained workload run
min = 2.0
