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

**Status: signed off.** Run 10, `make signoff` on the closing build at commit 44ba8e3,
ended in SIGNOFF PASS with 30 checks passed in every mode and corner, and the project's
own ten checks passed on the same build. That build began as a clean clone of f748bf0 and
was brought forward before its ECO stage ran; no flow file changed after that (the run
record gives the detail). `signoff/pending` lists nothing. The hand-off set for the chip
team is in `handoff/`, described in the integration notes.

Release 1.0 is commit 1f0cf40, tagged `v1.0`. Its RTL, flow, constraints and hand-off
files are those of run 10 (commit 44ba8e3); the commits between the two add only
documents, run records, the layout picture and virus IR maps drawn from run 10, and a
virtual environment for the test command's Python packages in `.ci/run`. Run 12, `make
signoff` from a clean checkout of `v1.0` with an empty build folder, ended in SIGNOFF PASS
with 30 checks, and the own ten checks passed; it rebuilt the hand-off files byte for byte
and measured every figure of the table below again with the same result
(`runs/12-release-run.rst`). `signoff run signoff/orbitar_wrs.toml --release` passed with
30 checks on run 10's build and again on run 12's (a release of this size leaves out the
kit's extra DRC rules, which the ordinary sign-off of runs 10 and 12 ran clean). Run 11,
the same as run 12 from a clean checkout of 44ba8e3, was stopped with its session before
its DRC and own checks ended and has no verdict. Commits after the tag add the antenna
probe below, documents, and a shared step runner and CSV reader for the scripts, which run
13 ran through `make signoff` on run 12's build with the same figures
(`runs/13-script-refactor.rst`).

## Targets and results

Every figure below is from run 10 (`runs/10-closing-run.rst`): `make signoff` on the
closing build at commit 44ba8e3, whose flow files equal those of `v1.0`. Run 12 at
1f0cf40 (`v1.0`) gave each of them again. The throughput, latency and cell rows come from
the same runs' bench and synthesis.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Static IR drop per rail, 1.25 times virus power | 2% (1.6% at 1.0 times) | VDD 0.24%, VSS 0.21% (2.83, 2.57 mV) at 101.9 mW | met |
| Drop at any clock-tree cell, same load | 1.5% (1.2%, 14.4 mV at 1.0 times) | 2.83 mV VDD, 2.56 mV VSS (`make check-clock-drop`) | met |
| Setup, 1.08 V 125 C with OCV, func and mbist | slack >= 0 | +0.164 ns | met |
| Setup, shift | slack >= 0 | +21.92 ns | met |
| Hold, every mode, slow / typical / fast | slack >= 0 | +0.269 / +0.151 / +0.064 ns | met |
| Clock pin slew, typical | 150 ps | 74.5 ps | met |
| Skew within `clk_smp`, SRAM clock pins included | 0.6 ns | 0.402 ns slow, 0.244 ns fast (`make check-skew`) | met |
| SRAM capture flop to its `A_DOUT` pin | 50 um | 25.1 um worst (`make check-floorplan`) | met |
| Port budgets, uncertainty, derates, drivers, loads | the specification's | `sdc`, `constrained`, `exceptions` pass | met |
| Throughput | one sample per lane per cycle | 3.0 samples per cycle at 3 lanes | met |
| Trigger to first sample | at most 18 cycles, the same every time | 14 cycles at every trigger | met |
| Cells | about 32,000 (ceiling 64,000) | 34,747 after synthesis | met |
| Starting utilization | 52% | 52% at the floorplan, 61.2% routed | met |
| DRC, LVS | clean | 0 markers (main and extra rules), clean | met |
| Scan shift, four-state reset, on the routed netlist | no mismatch, no unknown output | 8 chains, 0 mismatches; 325 samples, none unknown | met |
| Timing models against the routed block | 2% or 10 ps | worst 1.45 ps (`make check-timing-model`) | met |
| Bench, gate simulation, coverage, mutants, equivalence | pass | pass; lines 99.5%, branches 98.0%, mutants 29 of 30 and 18 of 20 | met |

## Open items

- Density: the kit's density rules were not run, since the block carries no metal fill;
  the chip's fill covers it (integration notes, Fill and density).
- Tap currents: the sign-off's current files hold magnitudes only, so the three taps on
  each rail's own outer bar are given as one sum (`make tap-currents`); the stub-fed taps
  are given one by one.
- The flow does not run repair_design after routing: it counts antenna diodes as fanout
  (19 nets over 8), which the sign-off does not. The ECO upsizes the worst driver instead.
- OpenSTA's list of capacitance violators left out a pin 0.3 fF over its limit; the ECO
  reads the worst pin from the verbose report.
- Antennas with drivers left out (`make check-antenna-strict`, outside `make signoff`): one
  net, `_01193_` into `g_lane[2].u_interp.diff1[15]_reg/D`, stands at a cumulative ratio
  of 200.10 against 200 in the GDS of runs 11 and 12. Its driver joins it on the same
  metals, so the kit's deck and the sign-off pass it; it was not repaired (integration
  notes, Antennas).
- Repeated code: the detailed-route and antenna loop stands in both `flow/route.tcl` and
  `flow/eco.tcl` (seven lines), left as it is so that the flow of `v1.0` stays unchanged.

## RTL freeze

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
Verilog, KLayout, Python 3 with pytest (and matplotlib for the IR maps), and the installed
sign-off command `signoff`,
which judges every check of the design. Only a run of `signoff` that ends in SIGNOFF PASS
is a sign-off. The kit is IHP SG13G2 in `$PDK_ROOT` (default `/opt/pdk`), and the flow uses
the OpenROAD flow scripts' platform files in `$FLOW_HOME` (default `/opt/orfs/flow`) in
place.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: model tests, case files against their generator, `signoff --only lock,design,bench,coverage,mutants`, the flow through placement with its constraint checks, the floorplan check, and `signoff --early` on the placed database |
| `make flow` | Synthesis through detailed placement, timing per mode, the floorplan check |
| `make signoff` | The whole flow to GDS, the hand-off views, `signoff run` in every mode and corner, then the project's own checks: skew, clock-cell drop, IR maps and per-layer breakdown, scan shift and four-state reset on the routed netlist, floorplan, and the timing models against the routed block |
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
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings by stage, SDC by mode |
| `scripts/` | Content stamps for make, floorplan and constraint checks, CI steps |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `handoff/` | Generated hand-off set: LEF abstract, Liberty models, pin order, virus IR maps |
