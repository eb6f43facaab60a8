# Chase re-decoder, top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000                       # twice the top's own estimate of 15,000 cells

[limits]
ir_drop_pct = 2.0                   # 3% at 1.25 x peak is 2.4% at the peak workload, 2.0% of it for the top grid

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.941                # crossings and asynchronous inputs, one core period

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

# Fabric clock, 400 MHz; scan shift at 100 MHz
[[timing.clock]]
name = "ahb_hclk"
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "ahb_hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Test clock, 50 MHz in every mode
[[timing.clock]]
name = "tap_tck"
modes = ["func", "shift", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

# Main-decoder link: 65% of the core period outside the block
[[timing.port]]
name = ["snap_*", "res_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

[[timing.port]]
name = ["tap_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every port in scan shift, scan ports included
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput at the iteration cap and result latency, from the testbench
[[goal]]
figure = "bench_frame_interval_cycles"
max = 448

[[goal]]
figure = "bench_max_result_latency_cycles"
max = 512
