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
