# Sign-off configuration of the four-lane derivative: release 1.1's function
# at LANES = 4, laid out afresh in an outline of its own

include = ["signoff/orbitar_wrs_4lane.limits.toml", "signoff/orbitar_wrs.common.toml"]
design = "$build/src/design.json"
patience = 5

# The build folder; make passes its own with -D build=...
[vars]
build = "build/orbitar_wrs_4lane"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Supply taps from the chip's TopMetal2 straps: three per rail on each long
# edge, at the centres of the TopMetal1 tap pins of the outline below. They
# move to the locked limits at the derivative's RTL freeze.
[power]
sources.VDD = [
    ["TopMetal1", 591.28, 5.00], ["TopMetal1", 1785.88, 5.00], ["TopMetal1", 2980.48, 5.00],
    ["TopMetal1", 591.28, 890.86], ["TopMetal1", 1785.88, 890.86], ["TopMetal1", 2980.48, 890.86],
]
sources.VSS = [
    ["TopMetal1", 603.28, 5.00], ["TopMetal1", 1797.88, 5.00], ["TopMetal1", 2992.48, 5.00],
    ["TopMetal1", 603.28, 890.86], ["TopMetal1", 1797.88, 890.86], ["TopMetal1", 2992.48, 890.86],
]

# Outline: a 4:1 strip at 52% starting utilization of the synthesized
# four-lane netlist (707,567 um2 of cells and 724,949 um2 of macros),
# 3,583.68 x 895.86 um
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
