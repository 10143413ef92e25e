# Orbitar-WRS four-lane derivative: the specification's limits.
# The same limits as the three-lane block, at the planned four lanes.
# Static IR drop is judged at the virus workload's own power. The specification
# holds each rail to 2% at 1.25 times that power, which is 1.6% at 1.0 times.

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                 # ceiling: twice the planned 32,000, which describes four lanes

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
    ["TopMetal1", 591.28, 5.00], ["TopMetal1", 1785.88, 5.00], ["TopMetal1", 2980.48, 5.00],
    ["TopMetal1", 591.28, 890.86], ["TopMetal1", 1785.88, 890.86], ["TopMetal1", 2980.48, 890.86],
]
sources.VSS = [
    ["TopMetal1", 603.28, 5.00], ["TopMetal1", 1797.88, 5.00], ["TopMetal1", 2992.48, 5.00],
    ["TopMetal1", 603.28, 890.86], ["TopMetal1", 1797.88, 890.86], ["TopMetal1", 2992.48, 890.86],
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

# Four lanes, 460 MS/s: four output samples in every cycle of the virus run
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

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
# four-lane netlist, 3,583.68 x 895.86 um, in the chip's slot for it
[[goal]]
figure = "die_area_um2"
max = 3210476

[[goal]]
figure = "die_width_um"
min = 3583.67
max = 3583.69

[[goal]]
figure = "die_height_um"
min = 895.85
max = 895.87
