kind = "block"
kit = "ihp-sg13g2"
cells = 64000                       # twice the first estimate of 32,000 cells

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "Metal5"                # signal routing on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# Clocks: core 120 MHz, AHB-Lite 50 MHz, scan shift 25 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets by interface; outside delays do not change with the mode
[[timing.port]]
name = "fe_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "fft_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "dm_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "ahb_*"
modes = ["func", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Boundary drive and load of every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput: one frame per 75,000 core cycles with two iterations
[[goal]]
figure = "bench_frame_cycles"
max = 75000

# Equalizer latency, accepted subcarrier to its output
[[goal]]
figure = "bench_max_eq_latency_cycles"
max = 12

# Outline fixed at RTL freeze: 1.4:1 at 56% utilization of the routed cell area, spares included
[[goal]]
figure = "die_area_um2"
max = 3626600
