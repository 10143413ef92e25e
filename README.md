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

Release 2.0, the four-lane derivative, is release 1.1's function at four lanes, 460 MS/s
on a 64-bit sample bus, laid out afresh in a strip of its own, 3.58 x 0.90 mm. It is a new
slot for the chip, not a drop-in replacement for release 1.0. Its sources are release 1.1's with
`lanes4/lanes.patch`, and its stage scripts are `flow/` with `lanes4/flow.patch`.

![Layout of the four-lane derivative](doc/layout_4lane.png)

The routed derivative of run 18, drawn from its GDS. Its placement, with the lanes, the
rotator and the capture flops coloured, is `doc/placement_4lane.png`, and its virus IR
maps are in `handoff/4lane/`.

**Status: releases 1.0, 1.1 and 2.0 signed off.** Run 15, `make signoff` from a clean checkout with
an empty build folder and a Python without the project's packages (built at c45dea6 and
brought forward to cd79417, which changed no input of the flow's stages), ended in
SIGNOFF PASS for release 1.0 (30 checks) and for release 1.1 (31 checks, `frozen`
against release 1.0's final database included), and the project's own ten checks passed
on each build (`runs/15-release-run.rst`). The lock check cannot run in a clone outside
the workspace; it passed for both configurations in run 14. After the four-lane
derivative's changes, `make signoff` in the workspace signed both off again in run 17
(31 and 32 checks, lock included, and eleven own checks each, tap currents now among
them), with every recorded figure unchanged. Run 19, `make signoff` from a clean checkout
of 9120154, signed off both releases again with the same counts (lock included), every
recorded figure unchanged, and built the four-lane derivative (release 2.0) beside them; the derivative's
sign-off passed on the same build once its record was renewed (see Four-lane derivative:
release 2.0). `signoff/pending` lists nothing.

| Release | Commit | Sign-off |
|---|---|---|
| 1.0 | 1f0cf40 | SIGNOFF PASS in runs 10 and 12, and again in runs 14, 15, 17 and 19 (`signoff/orbitar_wrs.toml`) |
| 1.1 | cd79417 | SIGNOFF PASS in runs 14, 15, 17 and 19 (`signoff/orbitar_wrs_eco1.toml`) |
| 2.0, four-lane derivative | c0c7993 | SIGNOFF PASS with `--release` in run 19 (`signoff/orbitar_wrs_4lane.toml`); its first full pass, ba8eb41, passed in run 17 |

Each release is marked by its commit; no file here rests on a tag. Release 1.0's RTL,
flow, constraints and hand-off files are those of run 10 (commit 44ba8e3), and runs 12
(`runs/12-release-run.rst`) and 15 rebuilt them byte for byte from clean checkouts. Its
hand-off set is in `handoff/`, that of release 1.1 in `handoff/release_1.1/` and that of
release 2.0 in `handoff/4lane/`, all described in the integration notes. `make signoff`
builds release 1.0, then the ECO of release 1.1 on it, and beside them the derivative, and
signs off all three. The one edit to release 1.0's flow files since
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

## Four-lane derivative: release 2.0

**Status: release 2.0, signed off.** Release 2.0 is the four-lane derivative at commit
c0c7993. Run 19 (`runs/19-release-2.0-run.rst`), `make signoff THREADS=8` in a clean
checkout of 9120154 with an empty build folder, built release 1.0, release 1.1 on it and
the derivative side by side. Both releases signed off. The derivative's run, with the
release bars (`--release`), failed one check, `record`: two endpoint counts stood in
`runs/signoff.csv` at run 17's values, since run 18 had renewed only the figures of the
checks it ran. Every other check and every own check passed. Commit c0c7993 renews the two
counts from that build and changes no input of the flow's stages. The clone was brought
forward to it, and `make signoff-4lane` ran no flow stage and signed the same build off:
SIGNOFF PASS with `--release`, and the project's own checks passed. Its hand-off set is in `handoff/4lane/`, and the integration notes describe it
(Orbitar-WRS integration notes, Four-lane derivative). Nothing stands in `signoff/pending`.

The first full pass (run 17) closed with +0.008 ns of setup slack at the slow corner. The
path carried a string of 28 buffers of fanout 1 that the setup repair at global route had
left, and the derivative's route stage now removes such chains before detailed routing
(run 18). Run 19 rebuilt that build from the clean checkout with the same figures.

The figures come from run 19's build of commit 9120154, signed off at c0c7993, unless the
run column names another; runs 16 and 17 are commits 4ab3af9 and ba8eb41, whose RTL is the
same, and run 18 is commit 09afd18, whose flow is that of 9120154 and c0c7993.

| Target | Limit | Derivative | Run | Status |
|---|---|---|---|---|
| Static IR drop per rail, 1.25 times virus power | 2% (1.6% at 1.0 times) | VDD 0.32%, VSS 0.31% (3.07, 2.96 mV at 1.0 times) at 118.8 mW | 18, 19 | met |
| Drop at any clock-tree cell, same load | 1.5% (1.2%, 14.4 mV at 1.0 times) | 3.07 mV VDD, 2.96 mV VSS | 18, 19 | met |
| Setup, slow corner with OCV, func and mbist | slack >= 0 (+0.10 ns aimed for the chip's changes) | +0.359 ns | 18, 19 | met |
| Setup, typical and fast corners | slack >= 0 | +2.787, +3.120 ns | 18, 19 | met |
| Setup, shift | slack >= 0 | +22.13 ns | 18, 19 | met |
| Hold, every mode, slow / typical / fast | slack >= 0 (+0.02 ns aimed) | +0.278 / +0.151 / +0.025 ns | 18, 19 | met |
| Placed setup, slow corner, before the clock tree | within 5% of the period (-0.43 ns) | -0.097 ns | 16 | met |
| Clock pin slew, typical | 150 ps | 91.2 ps | 19 | met |
| Skew within `clk_smp`, SRAM clock pins included | 0.6 ns | 0.442 ns slow, 0.279 ns fast | 18, 19 | met |
| SRAM capture flop to its `A_DOUT` pin | 50 um | 25.1 um worst | 19 | met |
| Port budgets, uncertainty, derates, drivers, loads | the specification's | `sdc`, `constrained`, `exceptions` pass | 19 | met |
| Throughput | four lanes, one sample per lane per cycle | 4 lanes, 4.0 samples per cycle | 19 | met |
| Trigger to first sample | at most 18 cycles, the same every time | 14 cycles at every trigger | 19 | met |
| Cells | ceiling 64,000 (96,000 allowed after synthesis) | 45,342 after synthesis | 19 | met |
| Starting utilization | 52% | 51.87% at the floorplan | 19 | met |
| Regions after scan, tree and repair | about 60% | lanes 44.5 to 50.7%, centre 49.5%, macro bands 31.6 to 39.9% placed | 16, 19 | met |
| Lane order | lanes 0 and 1 west of the rotator, 2 and 3 east | 895, 1,367 / rotator 1,792 / 2,179, 2,545 um | 19 | met |
| Outline and taps | the locked die and twelve tap centres | 3,583.68 x 895.86 um, taps as locked | 19 | met |
| DRC, LVS, antennas | clean | 0 markers, clean, 0 nets; the stricter antenna copy with drivers left out marks one net at 210.73 against 200 (open item) | 19 | met by the kit's rules |
| Scan shift, four-state reset, on the routed netlist | no mismatch, no unknown output | 8 chains, 0 mismatches; 325 samples, none unknown | 19 | met |
| Timing models against the routed block | 2% or 10 ps | worst 1.37 ps | 18, 19 | met |
| Bench, gate simulation, coverage, mutants, equivalence | pass | pass; lines 99.5%, branches 98.0%, mutants 28 of 30 and 18 of 20 | 19 | met |
| Hand-off set against its build | equal (Liberty within 1% or 0.5 ps) | `rebuilt` passes for the LEF, three models, pin order and both maps | 19 | met |

Open for the derivative:

- Hold slack at the fast corner is +0.025 ns, on the shift path from
  `g_bank[8].u_bank.capture_q[9]_reg` to `din_q[9]_reg`, which meets the +0.02 ns aimed
  for with 5 ps to spare.
- Mutant 7 of the `all` sample, `u_gather.g_lane[2].index_b[3]` stuck at 0, survives the
  locked bench and is listed as equivalent. `make formal-gather` proves that the bit stays
  0 once the gather's control stages hold an offset formed after reset, with `STEP`
  bounded only by the CSR's write check (lane 2's tap offset is then at most 4). Those
  stages have no reset, so the proof leaves out the few cycles after reset before they
  are loaded. By reasoning, the taps taken then belong to no valid word; that part is
  not proved.
- The other three survivors of the derivative's mutant samples are release 1.0's, with
  their reasons in run 04 (`runs/04-verification-checks.rst`): the `RISE` case match of
  `u_mbist.data_q` was proved equivalent there; `men_q` of bank 13 stuck at 1 (power only)
  and `u_load.empty` stuck at 1 (one cycle less of `load_ready` low, which the interface
  does not fix) stay weaknesses of the bench, since no port shows them.
- The floorplan's lane order rests on the window registers fixed by `lanes4/flow.patch`;
  without them lane 1 placed east of the rotator (run 16).
- Antennas with drivers left out (`make check-antenna-strict`, outside `make signoff`): on
  release 2.0's GDS (run 19) the stricter deck marks two gate polygons inside bank 14's
  SRAM, at (3,180.2, 206.1 to 208.7) um under its `A_ADDR[6]` and `A_ADDR[7]` pins, at a
  cumulative ratio of 210.73 against 200 (rules Ant.b on Metal4 to TopMetal2). Run 17's
  GDS had no marker; run 18's second global route moved these nets. The net was not traced
  in the GDS. By the routes in the DEF it is most likely `A_ADDR[7]`'s, which runs 123 um on
  Metal3 and 20 um on Metal4 from the SRAM pin before its driver joins it on Metal5, so the
  gate lacks the driver's diffusion while Metal3 and Metal4 are etched. The kit's deck,
  which counts that driver, and the sign-off's antenna check pass it. It was not repaired;
  a diode on that net by the ECO stage is the repair, with a new sign-off run.
- The kit's density rules were not run, as for the releases (no metal fill in the block).
- The sign-off's comparison of the RTL with the routed netlist proves 17,708 of its 18,393
  compare points; 685, bits of the interpolators' cube products, rest on 20,000 random
  cycles (run 19; release 1.0 leaves 514 of 16,118 so, and release 1.1 519 of 16,121).
- Repeated code: the proof's wrapper, `formal/gather_offset.sv`, repeats the top's
  instances and wiring of the CSR, phase, lane-address and gather units (14 lines and a
  few shorter runs), since it holds only those units of `orbitar_wrs`.
- The per-layer IR breakdown shows the Metal1 rails over their own 1.0 mV share of the
  grid budget, as release 1.0's does, while the whole drop stays at a quarter of it.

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
- Release 1.0's routed database carries 198 buffers in strings of fanout 1 that the setup
  repair at global route left, up to 48 in a row (counted in run 18). None lies on a path
  near its worst (+0.164 ns). The derivative's route stage removes such strings before
  detailed routing; release 1.0's flow was left as released, so its build keeps them.
- Release 1.0's flow files were to stay untouched for the ECO. One setting that no stage
  reads (run 06's virus power) left `flow/settings.tcl`, so that the IR breakdown follows
  the sign-off run; the rebuilt databases are the same byte for byte (runs 14 and 15).
- Release 1.1's bench does not test a `FORMAT` write in the 11 cycles after `PLAYING`
  falls at the end of a stretch, and it checks idle words loosely between a refused
  `FORMAT` write and the next read of the register (run 14 lists these).

## RTL freeze of the derivative

The derivative's RTL is frozen at commit 4ab3af9: release 1.0's `rtl/` with
`eco/format.patch` and `lanes4/lanes.patch`, as `make lanes4-source` writes it. The first
full pass (run 17) and the closure (run 18) called for no RTL change. The die and the
tap centres below are in the derivative's locked limits, `signoff/orbitar_wrs_4lane.limits.toml`,
and the tap-current step reads them through the configuration's includes. The outline
follows from 52% of the frozen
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
| `make ci` | The test command, run by `.ci/run`. Two groups run side by side, each with its own log in `build/`; 16 steps in 12 minutes 42 seconds at `THREADS=4` from a clean clone (run 19). The releases: model tests, case files against their generator, `signoff --only lock,design,bench,coverage,mutants` for release 1.0 and for the patched copy of release 1.1 (with its model tests and case files), release 1.0's flow through placement with its constraint checks, the floorplan check, and `signoff --early` on the placed database. The derivative: its source copy, `signoff --only lock,design,bench,coverage,mutants` at four lanes, the gather proof and its failing run, its flow through placement with the constraint checks, timing per mode and the floorplan check, and `signoff --early` on its placed database |
| `make flow` | Synthesis through detailed placement, timing per mode, the floorplan check |
| `make signoff` | Release 1.0 to GDS and the ECO of release 1.1 on it, and beside them the derivative to GDS (`make signoff-releases` and `make signoff-4lane`, each at `THREADS`, logs in `build/signoff/`). Then for each configuration the hand-off views, `signoff run` in every mode and corner (the derivative's with `--release`), and the project's own checks: skew, clock-cell drop, IR maps and per-layer breakdown, tap currents, scan shift and four-state reset on the routed netlist, floorplan, and the timing models against the routed block. About three hours at `THREADS=8` |
| `make eco1` | Release 1.1: the patched copy of the sources (`make eco1-source`), its synthesis, the ECO patch of release 1.0's final database, and the timing ECO, final and GDS stages on it, in `build/orbitar_wrs_eco1` |
| `make eco1-views`, `make eco1-handoff`, `make eco1-handoff-maps` | Release 1.1's views, and its hand-off set in `handoff/release_1.1/` |
| `make compare-release-models` | Port arcs of release 1.1's timing models against release 1.0's |
| `make lanes4-source` | The four-lane derivative's sources (release 1.1's copy with `lanes4/lanes.patch`) and stage scripts (`flow/` with `lanes4/flow.patch`) in `build/orbitar_wrs_4lane` |
| `make lanes4-place`, `make lanes4` | The derivative's flow through placement with its checks, or to GDS |
| `make signoff-4lane` | The derivative to GDS, its views, a run of the `ir` check alone for the IR maps that its hand-off set is held to, `signoff run signoff/orbitar_wrs_4lane.toml --release` in every mode and corner, and the project's own checks on its build, the maps compared again |
| `make lanes4-views`, `make lanes4-handoff`, `make lanes4-handoff-maps` | The derivative's views, and its hand-off set in `handoff/4lane/` |
| `make formal-gather`, `make formal-gather-bad` | The k-induction proof that lane 2's tap offset keeps `index_b[3]` at 0 in the derivative, and the same proof with `STEP_MAX` widened, which must fail |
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
| `handoff/` | Generated hand-off set of release 1.0: LEF abstract, Liberty models, pin order, virus IR maps; `handoff/release_1.1/` that of release 1.1, `handoff/4lane/` that of release 2.0 |
| `formal/` | Property check of the derivative's gather against the `STEP` bound, with the patch that widens the bound for the failing run |
