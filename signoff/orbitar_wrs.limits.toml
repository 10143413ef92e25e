# Orbitar-WRS waveform resampler: the specification's limits.
# Static IR drop is judged at the virus workload's own power. The specification
# holds each rail to 2% at 1.25 times that power, which is 1.6% at 1.0 times.

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                 # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Supply taps from the chip's TopMetal2 straps: three per rail on each long
# edge, at the centres of the frozen outline's TopMetal1 tap pins
sources.VDD = [
    ["TopMetal1", 563.52, 5.00], ["TopMetal1", 1702.56, 5.00], ["TopMetal1", 2841.60, 5.00],
    ["TopMetal1", 563.52, 849.28], ["TopMetal1", 1702.56, 849.28], ["TopMetal1", 2841.60, 849.28],
]
sources.VSS = [
    ["TopMetal1", 575.52, 5.00], ["TopMetal1", 1714.56, 5.00], ["TopMetal1", 2853.60, 5.00],
    ["TopMetal1", 575.52, 849.28], ["TopMetal1", 1714.56, 849.28], ["TopMetal1", 2853.60, 849.28],
]

# Clocks by mode
[[timing.clock]]
name = "clk_smp"
modes = ["func", "mbist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Port budgets by interface
[[timing.port]]
name = "smp_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "load_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "trig"
modes = ["func", "mbist"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "csr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Neighbouring blocks drive and load every port alike
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: one output sample per lane in every cycle of the virus run
[[goal]]
figure = "samples_per_lane_cycle"
value = "bench_samples_per_cycle / bench_lanes"
min = 1.0

# Trigger to first valid sample
[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 18

[[goal]]
figure = "trigger_latency_spread_cycles"
value = "bench_max_trigger_latency_cycles - bench_min_trigger_latency_cycles"
max = 0

# Sixteen 512x16 banks
[[goal]]
figure = "macro_area_um2"
min = 724900

# Frozen outline: a 4:1 strip at 52% starting utilization of the frozen
# netlist, 3,417.12 x 854.28 um, between fixed neighbours
[[goal]]
figure = "die_area_um2"
max = 2919178

[[goal]]
figure = "die_width_um"
min = 3417.11
max = 3417.13

[[goal]]
figure = "die_height_um"
min = 854.27
max = 854.29
