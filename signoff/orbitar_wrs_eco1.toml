# Sign-off configuration of release 1.1: the FORMAT register, made as a
# functional ECO on the final database of release 1.0

include = ["signoff/orbitar_wrs.limits.toml", "signoff/orbitar_wrs.common.toml"]
design = "$build/src/design.json"
patience = 4

# make passes its own folders with -D build=... -D start=...
[vars]
build = "build/orbitar_wrs_eco1"
start = "build/orbitar_wrs"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    # Removed: the gates of the old cones of u_csr.error_q_reg,
    # u_csr_sync.rdata_smp_q[0]_reg and the three sign-bit flops, which drive
    # nothing once those registers take the new cones, with the hold buffer
    # hold16919 and the fanout buffer place7905 on those cones
    "_55946_", "_55962_", "_57469_", "_59197_", "_59198_", "_59199_", "_59200_",
    "_59202_", "_59203_", "_59205_", "_59206_", "_59208_", "_59209_", "_59211_",
    "_59212_", "_59213_", "_59214_", "_59216_", "_59217_", "_59219_", "_59220_",
    "_59222_", "_59223_", "_59225_", "_59226_", "_59227_", "_59228_", "_59229_",
    "_59230_", "_59616_", "_60050_", "_60051_", "_60052_", "_60053_", "hold16919",
    "place7905",
    # Moved: the timing ECO takes every driver within 5% of its capacitance
    # limit to the next drive strength. Release 1.0's final database has one
    # (this flop's Q at 4.0%), and the larger flop was legalized 9.1 um west
    # and 7.6 um south of its place.
    "g_bank[0].u_bank.row_upper[6]_reg",
]
reason = "cells of the old logic cones that the new ones replace are removed, and one flop resized by the timing ECO is moved, as listed"

# Goals of the ECO, bounded from the patch's own counts before the sign-off
# run: 91 cells added and 36 removed by the patch, at most four hold buffers
# more, only cells that the timing ECO resizes can move, and the router
# reroutes about one neighbour for each of the 235 nets whose pins change
# (the run record of release 1.1 derives each bound)
[[goal]]
figure = "cells_added"
max = 95

[[goal]]
figure = "cells_removed"
max = 36

[[goal]]
figure = "cells_moved"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 705

# Hand-off views of release 1.1
[[rebuilt]]
committed = "handoff/release_1.1/orbitar_wrs.lef"
built = "$build/views/orbitar_wrs.lef"

[[rebuilt]]
committed = "handoff/release_1.1/orbitar_wrs_slow_1p08V_125C.lib"
built = "$build/views/orbitar_wrs_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/release_1.1/orbitar_wrs_typ_1p20V_25C.lib"
built = "$build/views/orbitar_wrs_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "handoff/release_1.1/orbitar_wrs_fast_1p32V_m40C.lib"
built = "$build/views/orbitar_wrs_fast_1p32V_m40C.lib"
