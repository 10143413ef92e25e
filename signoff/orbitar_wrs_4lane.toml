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

# The derivative's hand-off set, held to its build
[[rebuilt]]
committed = "handoff/4lane/orbitar_wrs.lef"
built = "$build/views/orbitar_wrs.lef"

[[rebuilt]]
committed = "handoff/4lane/orbitar_wrs_slow_1p08V_125C.lib"
built = "$build/views/orbitar_wrs_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/4lane/orbitar_wrs_typ_1p20V_25C.lib"
built = "$build/views/orbitar_wrs_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "handoff/4lane/orbitar_wrs_fast_1p32V_m40C.lib"
built = "$build/views/orbitar_wrs_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "handoff/4lane/orbitar_wrs_pins.csv"
built = "$build/views/orbitar_wrs_pins.csv"

# Drawn from a sign-off run's voltage files before the full run
[[rebuilt]]
committed = "handoff/4lane/orbitar_wrs_ir_virus_VDD.png"
built = "$build/reports/ir_VDD.png"

[[rebuilt]]
committed = "handoff/4lane/orbitar_wrs_ir_virus_VSS.png"
built = "$build/reports/ir_VSS.png"
