# Counter slice (hardened partition, eight placements): limits from the
# Beccles-AMO requirements. Port budgets of the partition follow the top's
# budgeting and live in the project's own configuration.
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the planned 22,000 cells of one slice

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static IR limit; the top's grid takes 2.0

[routing]
top_layer = "M6"               # slices route M1 to M6

[power]
corner = "SS"                  # static IR at SS, 0.63 V, 100 C, as the targets are set
macro_mw = { fakeram_256x128 = 6.0 }   # 6 mW per SRAM for IR

[[timing.clock]]
name = ["test_clk"]            # scan shift and capture at 100 MHz from the test clock
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]            # 1.03125 GHz core clock
modes = ["func"]
period_ns = 0.969697
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]
