# Four-beam frequency-domain pre-equalizer (fde_top), portrait derivative, speed grade 1.1 GHz: the sample clock at 0.909 ns, every other limit as at 1.0 GHz
kind = "block"
kit = "asap7"
cells = 18000   # ceiling: twice the planned 9,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sample clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# AHB-Lite fabric clock, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

# Scan shift, both clock pins driven at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# Beam streams, west edge, against the abutting router
[[timing.port]]
name = "bin*"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bout*"
modes = ["func"]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Loop-back capture and its beam select, west edge
[[timing.port]]
name = "lpbk_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# AHB-Lite, east edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports during shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput, latency and adaptation rate, from the top-level workload
[[goal]]
figure = "bench_block_cycles"
max = 768

[[goal]]
figure = "bench_latency_cycles"
max = 1600

[[goal]]
figure = "bench_update_blocks"
max = 8

[[goal]]
figure = "bench_output_interval_cycles"
max = 4

# Outline: partitions at 52% utilization, channels of at most 12 um, 1.6 times
# as high as wide
[[goal]]
figure = "die_area_um2"
max = 72000

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 0.6212
max = 0.6289
