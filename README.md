# Orbitar-WRS

Orbitar-WRS is a direct-digital waveform resampler for one channel of a two-channel
arbitrary waveform generator, built in IHP SG13G2. It plays 16-bit samples out of sixteen
512x16 SRAM banks at a programmable fractional step, interpolates each output sample with
a cubic Lagrange Farrow filter, and hands three samples per 115 MHz cycle (345 MS/s) to the
DAC serializer on its south edge. It is one flat hardened block, `orbitar_wrs`, in a 4:1
strip of 3.42 x 0.85 mm.

![Layout of orbitar_wrs](doc/layout.png)

The routed block of run 10, drawn by `scripts/layout_image.py` from its GDS: the sixteen
SRAM banks in four groups along the long edges, the logic band between them, the
TopMetal1 straps and the edge bars. The virus IR maps of both rails are in `handoff/`.

Release 1.1 adds a `FORMAT` register that switches the sample bus to offset binary. It
was made as a functional ECO on release 1.0's signed-off database: the RTL change is the
patch `eco/format.patch`, and the ECO stage brings only the changed logic into the final
database of release 1.0, so that its placement, clock tree and routing stay as they were.

The four-lane derivative is release 1.1's function at four lanes, 460 MS/s on a 64-bit
sample bus, laid out afresh in a strip of its own, 3.58 x 0.90 mm. It is a new slot for
the chip, not a drop-in replacement for release 1.0. Its sources are release 1.1's with
`lanes4/lanes.patch`, and its stage scripts are `flow/` with `lanes4/flow.patch`.

![Layout of the four-lane derivative](doc/layout_4lane.png)

The routed derivative of run 17, drawn from its GDS. Its placement, with the lanes, the
rotator and the capture flops coloured, is `doc/placement_4lane.png`, and its virus IR
maps are `doc/ir/virus_4lane_VDD.png` and `doc/ir/virus_4lane_VSS.png`.

**Status: both releases signed off.** Run 15, `make signoff` from a clean checkout with
an empty build folder and a Python without the project's packages (built at c45dea6 and
brought forward to cd79417, which changed no input of the flow's stages), ended in
SIGNOFF PASS for release 1.0 (30 checks) and for release 1.1 (31 checks, `frozen`
against release 1.0's final database included), and the project's own ten checks passed
on each build (`runs/15-release-run.rst`). The lock check cannot run in a clone outside
the workspace; it passed for both configurations in run 14. After the four-lane
derivative's changes, `make signoff` in the workspace signed both off again in run 17
(31 and 32 checks, lock included, and eleven own checks each, tap currents now among
them), with every recorded figure unchanged. `signoff/pending` lists nothing.

| Release | Commit | Sign-off |
|---|---|---|
| 1.0 | 1f0cf40 | SIGNOFF PASS in runs 10 and 12, and again in runs 14, 15 and 17 (`signoff/orbitar_wrs.toml`) |
| 1.1 | cd79417 | SIGNOFF PASS in runs 14, 15 and 17 (`signoff/orbitar_wrs_eco1.toml`) |
| Four-lane derivative, first full pass | ba8eb41 | SIGNOFF PASS in run 17 (`signoff/orbitar_wrs_4lane.toml`); not a release |

Each release is marked by its commit; no file here rests on a tag. Release 1.0's RTL,
flow, constraints and hand-off files are those of run 10 (commit 44ba8e3), and runs 12
(`runs/12-release-run.rst`) and 15 rebuilt them byte for byte from clean checkouts. Its
hand-off set is in `handoff/`, that of release 1.1 in `handoff/release_1.1/`, both
described in the integration notes. `make signoff` builds release 1.0, then the ECO of
release 1.1 on it, and signs off both. The one edit to release 1.0's flow files since
the release removed a setting that no stage reads (run 14).

## Targets and results

Release 1.0's figures are from run 14 (`runs/14-release-1.1-eco.rst`), equal to runs 10
and 12; release 1.1's are from run 14's sign-off of the ECO build. Run 15, `make signoff`
from a clean checkout, gave each of them again (`runs/15-release-run.rst`). The
throughput, latency and cell rows come from the same runs' bench and synthesis.

| Target | Limit | Release 1.0 | Release 1.1 | Status |
|---|---|---|---|---|
| Static IR drop per rail, 1.25 times virus power | 2% (1.6% at 1.0 times) | VDD 0.24%, VSS 0.21% (2.83, 2.57 mV) at 101.9 mW | VDD 0.24%, VSS 0.21% (2.83, 2.58 mV) at 101.9 mW | met |
| Drop at any clock-tree cell, same load | 1.5% (1.2%, 14.4 mV at 1.0 times) | 2.83 mV VDD, 2.56 mV VSS | 2.83 mV VDD, 2.56 mV VSS | met |
| Setup, 1.08 V 125 C with OCV, func and mbist | slack >= 0 | +0.164 ns | +0.164 ns | met |
| Setup, shift | slack >= 0 | +21.92 ns | +21.96 ns | met |
| Hold, every mode, slow / typical / fast | slack >= 0 | +0.269 / +0.151 / +0.064 ns | +0.269 / +0.149 / +0.064 ns | met |
| Clock pin slew, typical | 150 ps | 74.5 ps | 74.5 ps | met |
| Skew within `clk_smp`, SRAM clock pins included | 0.6 ns | 0.402 ns slow, 0.244 ns fast | 0.402 ns slow, 0.243 ns fast | met |
| SRAM capture flop to its `A_DOUT` pin | 50 um | 25.1 um worst | 25.1 um worst | met |
| Port budgets, uncertainty, derates, drivers, loads | the specification's | `sdc`, `constrained`, `exceptions` pass | the same | met |
| Throughput | one sample per lane per cycle | 3.0 samples per cycle at 3 lanes | the same | met |
| Trigger to first sample | at most 18 cycles, the same every time | 14 cycles at every trigger | the same, in both formats | met |
| Cells | about 32,000 (ceiling 64,000) | 34,747 after synthesis | 34,867 after synthesis of the patched RTL; the ECO adds 91 cells to release 1.0's layout and removes 36 | met |
| Starting utilization | 52% | 52% at the floorplan, 61.2% routed | 61.2% routed | met |
| DRC, LVS | clean | 0 markers (main and extra rules), clean | the same | met |
| Scan shift, four-state reset, on the routed netlist | no mismatch, no unknown output | 8 chains, 0 mismatches; 325 samples, none unknown | 8 chains (the new flop on chain 3), 0 mismatches; 325 samples, none unknown | met |
| Timing models against the routed block | 2% or 10 ps | worst 1.45 ps | worst 1.45 ps | met |
| Bench, gate simulation, coverage, mutants, equivalence | pass | pass; lines 99.5%, branches 98.0%, mutants 29 of 30 and 18 of 20 | pass with the `format` run; lines 99.5%, branches 98.0%, mutants 29 of 30 and 18 of 20 | met |

The ECO's own goals, with bounds derived from the patch before the sign-off run (run 14):

| Goal | Bound | Release 1.1 |
|---|---|---|
| Cells added | 95 | 91 |
| Cells removed | 36 | 36 |
| Cells moved | 3 | 1 (resized by the timing ECO) |
| Nets rerouted | 705 | 473 |
| Start cells kept in place (`frozen`: ports, pins, pin order, outline, placement) | every one but the 37 listed | passed |

## Four-lane derivative

**Status: first full pass signed off, RTL frozen, not closed.** Run 17
(`runs/17-four-lane-first-pass.rst`), `make signoff-4lane` on the build of commit 4ab3af9
with the ECO stage of ba8eb41, ended in SIGNOFF PASS with 29 checks in every mode and
corner, and the project's own eleven checks passed on its build. Nothing stands in
`signoff/pending`. A clean clone rebuilt the same final database, DEF and netlist byte for
byte with `make lanes4` (run 17); it was not signed off. The bench, coverage and mutants at four lanes, the synthesis, the
outline and the placement are in run 16 (`runs/16-four-lane-placement.rst`). The
derivative's closure, hand-off set (`handoff/4lane/`) and release follow once its outline
and taps are in its locked limits; until then `signoff/orbitar_wrs_4lane.toml` carries
them as goals and `[power]` sources.

| Target | Limit | Derivative | Run | Status |
|---|---|---|---|---|
| Static IR drop per rail, 1.25 times virus power | 2% (1.6% at 1.0 times) | VDD 0.32%, VSS 0.31% (3.07, 2.98 mV at 1.0 times) at 118.9 mW | 17 | met |
| Drop at any clock-tree cell, same load | 1.5% (1.2%, 14.4 mV at 1.0 times) | 3.07 mV VDD, 2.98 mV VSS | 17 | met |
| Setup, slow corner with OCV, func and mbist | slack >= 0 | +0.008 ns | 17 | met, no margin |
| Setup, shift | slack >= 0 | +22.05 ns | 17 | met |
| Hold, every mode, slow / typical / fast | slack >= 0 | +0.276 / +0.142 / +0.021 ns | 17 | met |
| Placed setup, slow corner, before the clock tree | within 5% of the period (-0.43 ns) | -0.097 ns | 16 | met |
| Clock pin slew, typical | 150 ps | 92.9 ps | 17 | met |
| Skew within `clk_smp`, SRAM clock pins included | 0.6 ns | 0.442 ns slow, 0.279 ns fast | 17 | met |
| SRAM capture flop to its `A_DOUT` pin | 50 um | 25.1 um worst | 17 | met |
| Throughput | four lanes, one sample per lane per cycle | 4 lanes, 4.0 samples per cycle | 16, 17 | met |
| Trigger to first sample | at most 18 cycles, the same every time | 14 cycles at every trigger | 16, 17 | met |
| Cells | ceiling 64,000 (96,000 allowed after synthesis) | 45,342 after synthesis, 45,311 in the layout without buffers and ties | 16, 17 | met |
| Starting utilization | 52% | 51.87% at the floorplan, 61.9% routed | 16, 17 | met |
| Regions after scan, tree and repair | about 60% | lanes 44.5 to 50.7%, centre 49.5%, macro bands 31.6 to 39.9% placed | 16 | met |
| Lane order | lanes 0 and 1 west of the rotator, 2 and 3 east | 895, 1,367 / rotator 1,792 / 2,179, 2,545 um | 16, 17 | met |
| DRC, LVS, antennas | clean | 0 markers, clean, 0 nets (and 0 with drivers left out) | 17 | met |
| Scan shift, four-state reset, on the routed netlist | no mismatch, no unknown output | chains of 752 or 753 and 69, 0 mismatches; 325 samples, none unknown | 17 | met |
| Timing models against the routed block | 2% or 10 ps | worst 1.29 ps | 17 | met |
| Bench, gate simulation, coverage, mutants, equivalence | pass | pass; lines 99.5%, branches 98.0%, mutants 28 of 30 and 18 of 20 | 16, 17 | met |

Open for the derivative:

- Setup slack is +0.008 ns at the slow corner (`g_lane[2].u_interp` product path), against
  +0.164 ns at three lanes. Closure must widen it before the outline is locked.
- Mutant 7 of the `all` sample survives: `u_gather.g_lane[2].index_b[3]` stuck at 0. Lane
  2's tap offset is at most 4 for every `STEP` that the write check accepts (at most
  0x100000), so the bit is never set; this is reasoning on the RTL, not a proof, and the
  bench, which is locked, was not changed (run 16).
- The outline and the twelve taps stand as goals and `[power]` sources of the derivative's
  own configuration, not yet in its locked limits.
- The floorplan's lane order rests on the window registers fixed by `lanes4/flow.patch`;
  without them lane 1 placed east of the rotator (run 16).
- No hand-off set and no views compared with a committed set; density rules not run.

## Open items of releases 1.0 and 1.1

- Density: the kit's density rules were not run, since the block carries no metal fill;
  the chip's fill covers it (integration notes, Fill and density).
- Tap currents: the sign-off's current files hold magnitudes only, so the three taps on
  each rail's own outer bar are given as one sum (`make tap-currents`); the stub-fed taps
  are given one by one.
- The flow does not run repair_design after routing: it counts antenna diodes as fanout
  (19 nets over 8), which the sign-off does not. The ECO upsizes the worst driver instead.
- OpenSTA's list of capacitance violators left out a pin 0.3 fF over its limit; the ECO
  reads the worst pin from the verbose report.
- Antennas with drivers left out (`make check-antenna-strict`, outside `make signoff`):
  one net, `_01193_` into `g_lane[2].u_interp.diff1[15]_reg/D`, stands at a cumulative
  ratio of 200.10 against 200 in the GDS of release 1.0 (runs 11 and 12) and of release
  1.1 (run 14), which did not touch it. Its driver joins it on the same metals, so the
  kit's deck and the sign-off pass it; it was not repaired (integration notes, Antennas).
- Repeated code: the detailed-route and antenna loop stands in both `flow/route.tcl` and
  `flow/eco.tcl` (seven lines), and the lock-and-legalize loop of `eco/patch.tcl` repeats
  that of `flow/eco.tcl` (nine lines), left so that release 1.0's flow stays unchanged.
  `scripts/compare_liberty.py` and `eco/patch_netlist.py` each carry a small
  brace-matching helper.
- Release 1.0's flow files were to stay untouched for the ECO. One setting that no stage
  reads (run 06's virus power) left `flow/settings.tcl`, so that the IR breakdown follows
  the sign-off run; the rebuilt databases are the same byte for byte (runs 14 and 15).
- Release 1.1's bench does not test a `FORMAT` write in the 11 cycles after `PLAYING`
  falls at the end of a stretch, and it checks idle words loosely between a refused
  `FORMAT` write and the next read of the register (run 14 lists these).

## RTL freeze of the derivative

The derivative's RTL is frozen at commit 4ab3af9: release 1.0's `rtl/` with
`eco/format.patch` and `lanes4/lanes.patch`, as `make lanes4-source` writes it. The first
full pass (run 17) called for no RTL change. The outline follows from 52% of the frozen
four-lane netlist's cell and macro area (1,432,453 um2) at 4:1: die 3,583.68 x 895.86 um,
core from (10.08, 60.48) to (3,573.60, 835.38) um. The twelve supply taps are TopMetal1
pins of 8 x 10 um, centred at:

| Rail | South edge, y = 5.00 um | North edge, y = 890.86 um |
|---|---|---|
| VDD | x = 591.28, 1,785.88, 2,980.48 | x = 591.28, 1,785.88, 2,980.48 |
| VSS | x = 603.28, 1,797.88, 2,992.48 | x = 603.28, 1,797.88, 2,992.48 |

## RTL freeze of release 1.0

The RTL is frozen at commit 088a8e6 (the last RTL change; later commits touch only the
bench, model, flow and documents). The outline follows from 52% of the frozen netlist's
cell and macro area at 4:1: die 3,417.12 x 854.28 um, core from (10.08, 60.48) to
(3,407.04, 793.80) um. The twelve supply taps are TopMetal1 pins of 8 x 10 um, centred at:

| Rail | South edge, y = 5.00 um | North edge, y = 849.28 um |
|---|---|---|
| VDD | x = 563.52, 1,702.56, 2,841.60 | x = 563.52, 1,702.56, 2,841.60 |
| VSS | x = 575.52, 1,714.56, 2,853.60 | x = 575.52, 1,714.56, 2,853.60 |

## Using it

The tools are those of the machine: Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, GNU patch, Python 3 with its venv module, and the installed sign-off
command `signoff`, which judges every check of the design. The Python packages that the
scripts and model tests use (matplotlib, NumPy, pytest and what they pull in) are installed
by `make venv` into `build/venv` at the versions of `requirements.txt`; every target that
needs them does this first. Only a run of `signoff` that ends in SIGNOFF PASS
is a sign-off. The kit is IHP SG13G2 in `$PDK_ROOT` (default `/opt/pdk`), and the flow uses
the OpenROAD flow scripts' platform files in `$FLOW_HOME` (default `/opt/orfs/flow`) in
place.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`. Two groups run side by side, each with its own log in `build/`. The releases: model tests, case files against their generator, `signoff --only lock,design,bench,coverage,mutants` for release 1.0 and for the patched copy of release 1.1 (with its model tests and case files), release 1.0's flow through placement with its constraint checks, the floorplan check, and `signoff --early` on the placed database. The derivative: its source copy, `signoff --only lock,design,bench,coverage,mutants` at four lanes, its flow through placement with the constraint checks, timing per mode and the floorplan check, and `signoff --early` on its placed database |
| `make flow` | Synthesis through detailed placement, timing per mode, the floorplan check |
| `make signoff` | The whole flow to GDS and the ECO of release 1.1 on it, then for each release the hand-off views, `signoff run` in every mode and corner, and the project's own checks: skew, clock-cell drop, IR maps and per-layer breakdown, tap currents, scan shift and four-state reset on the routed netlist, floorplan, and the timing models against the routed block |
| `make eco1` | Release 1.1: the patched copy of the sources (`make eco1-source`), its synthesis, the ECO patch of release 1.0's final database, and the timing ECO, final and GDS stages on it, in `build/orbitar_wrs_eco1` |
| `make eco1-views`, `make eco1-handoff`, `make eco1-handoff-maps` | Release 1.1's views, and its hand-off set in `handoff/release_1.1/` |
| `make compare-release-models` | Port arcs of release 1.1's timing models against release 1.0's |
| `make lanes4-source` | The four-lane derivative's sources (release 1.1's copy with `lanes4/lanes.patch`) and stage scripts (`flow/` with `lanes4/flow.patch`) in `build/orbitar_wrs_4lane` |
| `make lanes4-place`, `make lanes4` | The derivative's flow through placement with its checks, or to GDS |
| `make signoff-4lane` | The derivative to GDS, its views, `signoff run signoff/orbitar_wrs_4lane.toml` in every mode and corner, and the project's own checks on its build |
| `make lanes4-pictures` | The derivative's placed picture (`doc/placement_4lane.png`) and layout picture (`doc/layout_4lane.png`) |
| `make views` | LEF abstract with antenna values, Liberty for the slow, typical and fast corners, SPEF per corner, netlists, GDS, SDC of each mode and the pin order, of the final block |
| `make handoff`, `make handoff-maps` | Copy the views and the virus IR maps that the chip team receives into `handoff/` |
| `make eco` | The timing ECO stage on the routed database, part of the flow |
| `make check-antenna-strict` | The kit's antenna rules with drivers left out, on the final GDS: a probe outside `make signoff` (about ten minutes) |
| `python3 model/gen_cases.py` | Regenerates the testbench's command scripts and expected words |

`build/` holds every result. Point it at a large disk by hand (it is a link on the
development machines) or let `make` create it.

## Documents

- `doc/specification.rst`: how the block works, its floorplan, clocks and grid, with the
  main sizes and margins derived
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover
  them
- `runs/`: the run table and a record of each run that decided something

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench; `tb/cells/` a simulation model of the clock gate cell for the project's own runs |
| `model/` | Bit-exact reference model, case generator and its tests |
| `tests/cases/` | Generated command scripts and expected output words |
| `tests/floorplan/` | A bad input for the floorplan check's lane-order rule |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings by stage, SDC by mode |
| `scripts/` | Content stamps for make, floorplan and constraint checks, CI steps |
| `eco/` | Release 1.1: the RTL and bench patch, the script that applies it to a copy of the sources, and the ECO stage |
| `lanes4/` | The four-lane derivative: the patch that sets `LANES` to 4 in its copy of the sources, and the patch of its copy of the stage scripts |
| `signoff/` | Sign-off configurations of both releases and the derivative, their shared settings, the locked limits and the pending list |
| `handoff/` | Generated hand-off set of release 1.0: LEF abstract, Liberty models, pin order, virus IR maps; `handoff/release_1.1/` that of release 1.1 |
