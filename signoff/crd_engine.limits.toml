# Chase re-decoder engine partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000                       # twice the engine estimate of 22,000 cells

[limits]
ir_drop_pct = 0.4                   # the engine share of 2.4% at the peak workload

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, 1.0625 GHz; scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Seven 64x64 and three 128x64 register-file macros
[[goal]]
figure = "macro_area_um2"
min = 2481
