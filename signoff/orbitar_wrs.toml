# Sign-off configuration of orbitar_wrs, the one hardened level

include = ["signoff/orbitar_wrs.limits.toml", "signoff/orbitar_wrs.common.toml"]
design = "design.json"
patience = 4

# The build folder; make passes its own with -D build=...
[vars]
build = "build/orbitar_wrs"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# The twelve TopMetal1 supply taps are stated once, as [power] sources of
# the limits file.

# Hand-off views: each committed copy must equal the one that make views
# has just built
[[rebuilt]]
committed = "handoff/orbitar_wrs.lef"
built = "$build/views/orbitar_wrs.lef"

[[rebuilt]]
committed = "handoff/orbitar_wrs_slow_1p08V_125C.lib"
built = "$build/views/orbitar_wrs_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/orbitar_wrs_typ_1p20V_25C.lib"
built = "$build/views/orbitar_wrs_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "handoff/orbitar_wrs_fast_1p32V_m40C.lib"
built = "$build/views/orbitar_wrs_fast_1p32V_m40C.lib"
