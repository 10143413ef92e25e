# Sign-off configuration of release 2.3: the register port's holding
# registers mended as a functional ECO on the final database of release 2.2

include = ["signoff/orbitar_wrs_4lane.limits.toml", "signoff/orbitar_wrs.common.toml"]
design = "$build/src/design.json"
patience = 5

# make passes its own folders with -D build=... -D start=...
[vars]
build = "build/orbitar_wrs_4lane_eco3"
start = "build/orbitar_wrs_4lane_eco2"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # Added: the copies of the request pin and of req_q without reset, and
    # the synchronizer of the clk_smp side's request copy, on reg_clk leaves
    "u_csr_sync.pin_q_reg",
    "u_csr_sync.busy_q_reg",
    "u_csr_sync.u_seen_sync.meta_q_reg",
    "u_csr_sync.seen_sync_reg",
]
reason = "the ECO adds four flops on clock leaves, as listed"

# The reset pin also clears the crossing's run flag, whose D is the
# synchronized reset. That is still low when the pin releases the flop, so
# the release cannot upset it (the race bench asserts this at every release).
[[crossing]]
scheme = "other"
from = ["rst_smp_n"]
to = ["u_csr_sync.run_q_reg"]
modes = ["func", "mbist"]
reason = "outside reset pin clearing run_q, whose D (the synchronized reset) is low whenever the pin is released"

# The clk_smp side's copy of the request, sent back to the reg_clk side
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_sync.req_sync"]
reason = "the clk_smp side's request copy, back through a two-flop synchronizer so that the holding registers wait for it to fall"

# Goals of the ECO, bounded from its own counts before the sign-off run: the
# edits add four flops, four tie cells and three gates and the timing ECO one
# hold buffer, nothing is removed, resized or moved, and the router rewired
# 70 nets besides the 12 new ones (release 2.2's final DEF against release
# 2.3's)
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 85

# Hand-off views of release 2.3
[[rebuilt]]
committed = "handoff/4lane/orbitar_wrs.lef"
built = "$build/views/orbitar_wrs.lef"

[[rebuilt]]
committed = "handoff/4lane/orbitar_wrs_pins.csv"
built = "$build/views/orbitar_wrs_pins.csv"

[[rebuilt]]
committed = "handoff/release_2.3/orbitar_wrs_slow_1p08V_125C.lib"
built = "$build/views/orbitar_wrs_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/release_2.3/orbitar_wrs_typ_1p20V_25C.lib"
built = "$build/views/orbitar_wrs_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "handoff/release_2.3/orbitar_wrs_fast_1p32V_m40C.lib"
built = "$build/views/orbitar_wrs_fast_1p32V_m40C.lib"

# Drawn from a sign-off run's voltage files before the full run
[[rebuilt]]
committed = "handoff/release_2.3/orbitar_wrs_ir_virus_VDD.png"
built = "$build/reports/ir_VDD.png"

[[rebuilt]]
committed = "handoff/release_2.3/orbitar_wrs_ir_virus_VSS.png"
built = "$build/reports/ir_VSS.png"
