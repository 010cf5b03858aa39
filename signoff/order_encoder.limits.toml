# Stitchwort-ENC sign-off limits, from the block's specification

kind = "block"
kit = "asap7"

# The requirements give about 48,000 instances; this is a ceiling at twice that.
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# Macro power for the static IR analysis
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# Clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mac_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.025]

# Clocks in scan shift mode, 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mac_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets in functional mode
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ts_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]

# Every other port, and every port in shift mode
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput and latency from the bench
[[goal]]
figure = "bench_lane_cycles_per_message"
max = 8.0

[[goal]]
figure = "bench_max_ungrouped_latency_cycles"
max = 9

[[goal]]
figure = "bench_max_group_header_latency_cycles"
max = 8

# Outline fixed at RTL freeze: 48% starting utilization at 1.4:1 gives a die of 305.424 x 218.160 um
[[goal]]
figure = "die_area_um2"
max = 66632

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.39
max = 1.41
