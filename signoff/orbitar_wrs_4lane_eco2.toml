# Sign-off configuration of release 2.2: the register port's reset race
# mended as a functional ECO on the final database of release 2.1

include = ["signoff/orbitar_wrs_4lane.limits.toml", "signoff/orbitar_wrs.common.toml"]
design = "$build/src/design.json"
patience = 5

# make passes its own folders with -D build=... -D start=...
[vars]
build = "build/orbitar_wrs_4lane_eco2"
start = "build/orbitar_wrs_4lane_eco1"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # Added: the flop that the reset pin clears, on a leaf of the clk_smp tree
    "u_csr_sync.run_q_reg",
]
reason = "the ECO adds one flop on a clock leaf, as listed"

# Hand-off views of release 2.2
[[rebuilt]]
committed = "handoff/4lane/orbitar_wrs.lef"
built = "$build/views/orbitar_wrs.lef"

[[rebuilt]]
committed = "handoff/4lane/orbitar_wrs_pins.csv"
built = "$build/views/orbitar_wrs_pins.csv"

[[rebuilt]]
committed = "handoff/release_2.2/orbitar_wrs_slow_1p08V_125C.lib"
built = "$build/views/orbitar_wrs_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/release_2.2/orbitar_wrs_typ_1p20V_25C.lib"
built = "$build/views/orbitar_wrs_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "handoff/release_2.2/orbitar_wrs_fast_1p32V_m40C.lib"
built = "$build/views/orbitar_wrs_fast_1p32V_m40C.lib"

# Drawn from a sign-off run's voltage files before the full run
[[rebuilt]]
committed = "handoff/release_2.2/orbitar_wrs_ir_virus_VDD.png"
built = "$build/reports/ir_VDD.png"

[[rebuilt]]
committed = "handoff/release_2.2/orbitar_wrs_ir_virus_VSS.png"
built = "$build/reports/ir_VSS.png"
