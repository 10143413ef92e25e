# Orbitar-WRS

Orbitar-WRS is a direct-digital waveform resampler for one channel of a two-channel
arbitrary waveform generator, built in IHP SG13G2. The chip receives release 2.3, the
four-lane block, which is `orbitar_wrs` with `LANES` = 4 hardened flat in a 4:1 strip of
3.58 x 0.90 mm (die 3,583.68 x 895.86 um). It plays 16-bit samples out of sixteen 512x16
SRAM banks at a programmable fractional step, interpolates each output sample with a cubic
Lagrange Farrow filter, and hands four samples per 115 MHz cycle (460 MS/s) to the DAC
serializer over a 64-bit sample bus. It has release 1.1's function, with the `FORMAT`
register that switches the bus to offset binary. Its sources are release 1.0's `rtl/` with
`eco/format.patch`, `lanes4/lanes.patch`, `eco/csr_reset.patch` and `eco/csr_hold.patch`,
and its stage scripts are `flow/` with `lanes4/flow.patch`. It needs a slot of its own at
the chip (Orbitar-WRS integration notes, Four-lane derivative).

Release 2.3 mends the register port's holding registers, by a functional ECO on release
2.2's final database (`eco/csr_hold.patch`, `eco/csr_hold_edits.tcl`). In releases 1.0,
1.1, 2.0, 2.1 and 2.2 an access that waits through a `clk_smp` reset can be performed with
the address and data that the host drives during its own reset, because the holding
registers loaded whenever the `reg_clk` side was idle and `rst_reg_n` made it idle at
once. Release 2.3 loads them only at the edge where the request rises, from an enable
without a reset path, and only once the `clk_smp` side's copy of the request has fallen.
Release 2.2, in turn, mended a race of the `rst_smp_n` assertion at the crossing that
releases 1.0 to 2.1 carry (`eco/csr_reset.patch`), and release 2.1 rerouted 31 SRAM input
nets against an antenna ratio of 210.73 in release 2.0 (`antenna/`). Release 2.3's
hand-off set is `handoff/4lane/` for the LEF abstract and pin order, with the timing
models and IR maps of `handoff/release_2.3/` (Orbitar-WRS integration notes, Release 2.3).

![Layout of the four-lane block](doc/layout_4lane.png)

The routed block of run 18 (release 2.0), drawn from its GDS by `scripts/layout_image.py`,
with the sixteen SRAM banks in four groups along the long edges and the logic band between
them. Releases 2.1 to 2.3 differ from it in the wiring of about 250 nets and in 21 cells.

**Status: release 2.3 signed off.** Run 25 (`runs/25-release-2.3-run.rst`) built
releases 2.0 to 2.3 to GDS in a clean checkout of 00f6728 with an empty build folder, each
DEF and netlist byte for byte as the development builds of runs 22 and 24, and, brought
forward to 7ca631b (which changes no flow input), `make signoff THREADS=8` signed release
2.3 off with `--release`: SIGNOFF PASS with 32 checks, and all 23 of the project's own
steps passing. Release 2.2 (commit 7831101) was last signed off in run 23, and releases
1.0 to 2.1 at 32dc07f (run 21). `signoff/pending` lists nothing.

## Targets and results

The figures are release 2.3's, from the sign-off of its development build (run 24); run
25's clean `make signoff` gave the same figures (all but the RTL simulation time). Where
the run column names run 16 or 19, the figure comes from release 2.0's placement or
synthesis, which the three ECOs kept (runs 16 and 19 are commits 4ab3af9 and 9120154).

| Target | Limit | Release 2.3 | Run | Status |
|---|---|---|---|---|
| Static IR drop per rail, 1.25 times virus power | 2% (1.6% at 1.0 times) | VDD 0.32%, VSS 0.31% (3.07, 2.96 mV at 1.0 times) at 118.8 mW | 24 | met |
| Drop at any clock-tree cell, same load | 1.5% (1.2%, 14.4 mV at 1.0 times) | 3.07 mV VDD, 2.96 mV VSS | 24 | met |
| Setup, slow corner with OCV, func and mbist | slack >= 0 (+0.10 ns aimed for the chip's changes) | +0.359 ns | 24 | met |
| Setup, typical and fast corners | slack >= 0 | +2.788, +3.120 ns | 24 | met |
| Setup, shift | slack >= 0 | +22.13 ns | 24 | met |
| Hold, every mode, slow / typical / fast | slack >= 0 (+0.02 ns aimed) | +0.245 / +0.129 / +0.055 ns | 24 | met |
| Placed setup, slow corner, before the clock tree | within 5% of the period (-0.43 ns) | -0.097 ns | 16 | met |
| Clock pin slew, typical | 150 ps | 91.2 ps | 24 | met |
| Skew within `clk_smp`, SRAM clock pins included | 0.6 ns | 0.445 ns slow, 0.280 ns fast | 24 | met |
| SRAM capture flop to its `A_DOUT` pin | 50 um | 25.1 um worst | 24 | met |
| Port budgets, uncertainty, derates, drivers, loads | the specification's | `sdc`, `constrained`, `exceptions` pass | 24 | met |
| Throughput | four lanes, one sample per lane per cycle | 4 lanes, 4.0 samples per cycle | 24 | met |
| Trigger to first sample | at most 18 cycles, the same every time | 14 cycles at every trigger | 24 | met |
| Register read racing `rst_smp_n` | the data before the reset, or none until it ends | 14 races, none failed | 24 | met |
| Reset order at the register port crossing | the acknowledge first, by its setup and the read data's hold | +0.282 ns slow, +0.110 ns fast | 24 | met |
| Holding registers against `rst_reg_n` | only the host's own access performed; no change while the `clk_smp` side's request copy is high | 246 rounds, none failed (release 2.2: 114 failed) | 24 | met |
| Cells | ceiling 64,000 (96,000 allowed after synthesis) | 45,192 after synthesis | 24 | met |
| Starting utilization | 52% | 51.82%, release 2.3's synthesis in release 2.0's core | 24 | met |
| Regions after scan, tree and repair | about 60% | lanes 44.5 to 50.7%, centre 49.5%, macro bands 31.6 to 39.9% placed | 16, 19 | met |
| Lane order | lanes 0 and 1 west of the rotator, 2 and 3 east | 899, 1,369 / rotator 1,777 / 2,184, 2,551 um, medians on the routed database | 24 | met |
| Outline and taps | the locked die and twelve tap centres | 3,583.68 x 895.86 um, taps as locked | 24 | met |
| DRC, LVS, antennas | clean | 0 markers, clean, 0 nets; 0 markers under the kit's deck with drivers left out | 24 | met |
| Scan shift, four-state reset, on the routed netlist | no mismatch, no unknown output | 8 chains, 0 mismatches; 325 samples, none unknown | 24 | met |
| Timing models against the routed block | 2% or 10 ps | worst 1.37 ps | 24 | met |
| Bench, gate simulation, coverage, mutants, equivalence | pass | pass; lines 99.5%, branches 98.0%, mutants 27 of 30 and 18 of 20 | 24 | met |
| Hand-off set against its build | equal (Liberty within 1% or 0.5 ps) | `rebuilt` passes for release 2.0's LEF and pin order and release 2.3's models and maps | 24 | met |
| The ECO's own goals | at most 12 cells added, none removed, resized or moved, at most 85 nets rerouted | 12 cells added; 79 nets; outline, pins, placement and clock tree as release 2.2's but the four new flops (`frozen`) | 24 | met |

Release 2.2 (commit 7831101, run 23) had the same figures, to within 1 ps, but for fast
hold (+0.050 ns), the reset order (+0.278, +0.108 ns), the count after synthesis
(45,447), its 9 ECO cells, mutants 28 of 30 and the holding registers. Its table stands in the
Orbitar-WRS integration notes, Release 2.2.

## Earlier releases

Releases 1.0 (commit 1f0cf40) and 1.1 (commit cd79417) are the three-lane block, 345 MS/s on
a 48-bit sample bus, in a slot of their own with a die of 3.42 x 0.85 mm. Release 1.1 adds
the `FORMAT` register by a functional ECO on release 1.0's database. Releases 2.0 (c0c7993),
2.1 (7366caa) and 2.2 (7831101) are the four-lane block before the holding ECO. All five
carry the holding registers' fault, and all but release 2.2 the reset race. `make
signoff` at commit 32dc07f built releases 1.0 to 2.1 to GDS and signed each off (run 21);
that target is now `make signoff-earlier`, which was not run after the change. Release
2.2's sign-off is `make signoff-4lane-eco2`, which ran at 7831101 (run 23) and not since.
Release 2.3 builds on the databases of releases 2.0 to 2.2, so their flow and edits stay
in `make signoff`. It needs none of the three-lane flow, release 1.1's patch tool
(`eco/patch_netlist.py`) or their sign-off configurations, so they stay in the tree
outside `make signoff` and CI. The hand-off sets are in `handoff/`, `handoff/release_1.1/`
and `handoff/4lane/` with `handoff/release_2.1/` and `handoff/release_2.2/`, and the
targets tables in the Orbitar-WRS integration notes.

## Open items

The kit's density rules were not run on any release, because the block carries no metal
fill and the chip's fill covers it (Orbitar-WRS integration notes, Fill and density).

Release 2.3, which keeps the items of releases 2.0 and 2.1 below but the first:

- `seen_sync` shows the `clk_smp` side's copy of the request as it was two `reg_clk` edges
  earlier. With a `clk_smp` slower than about two edges in three `reg_clk` cycles, or
  stopped, a request that reached only the first synchronizer flop before `rst_reg_n` can
  rise at the `clk_smp` side after the holding registers took the next access (found by
  reasoning; specification, Register port crossing). At the rated clocks it cannot.
- The holding bench does not tell the mend from a variant that loads the holding
  registers on `idle` alone, without `pin_q`, at the clock phases it runs (run 24).
- The sign-off's mutant draw leaves `u_csr_sync.busy_q` stuck at 0 (survivor 16), since
  the locked top-level testbench has no `rst_reg_n` in mid-access. The holding bench
  fails on it (`make check-csr-hold-mutant`), but the draw counts only the locked bench.
- The holding bench and the race bench were written with their mends, not from the
  specification by another hand as the top-level testbench was.
- The reset ECO of release 2.2 rests on a timing relation of the layout, which the
  sign-off command does not judge (it leaves reset-domain crossings out). `make
  check-reset-order` holds it, by 0.282 ns at the slow corner and 0.110 ns at the fast
  corner (run 24). The race bench models a late reset tree at the crossing by forcing the
  crossing's copy of the synchronized reset, and leaves the pin's own path to `run_q` to
  that check.
- Release 2.2's timing ECO rewired one of release 2.1's 31 antenna nets (`net20853`). It
  still joins its driver on Metal3 (`check-antenna-sram`).
- `eco/csr_hold_edits.tcl` repeats the scan chain and scan enable code of
  `eco/csr_reset_edits.tcl` (about 35 lines), and the Makefile's release 2.3 section
  repeats the shape of release 2.2's, so that release 2.2's edits and build stay as run.
  The holding bench repeats the race bench's clock and access code (about 11 lines); the
  two share the block's instance and their runner (`tests/csr_common/`).

Releases 2.0 and 2.1 (release 2.1 keeps every item of release 2.0 but the antenna
marker):

- Hold slack at the fast corner is +0.025 ns, 5 ps above the +0.02 ns aimed for, on the
  shift path from `g_bank[8].u_bank.capture_q[9]_reg` to `din_q[9]_reg`. Release 2.2's
  timing ECO put three hold buffers on it (+0.050 ns).
- Mutant 7 (`u_gather.g_lane[2].index_b[3]` stuck at 0) survives and is listed as
  equivalent. `make formal-gather` proves the bit stays 0 for every `STEP` the register's
  write check allows (lane 2's tap offset at most 4), but not in the cycles after reset
  before the gather's unreset control stages are loaded.
- The other three surviving mutants are release 1.0's (`runs/04-verification-checks.rst`;
  numbers 30, 97 and 104 in release 2.3's draw).
  The `RISE` case match of `u_mbist.data_q` was proved equivalent, and `men_q` of bank 13
  and `u_load.empty` stuck at 1 stay weaknesses of the bench because no port shows them.
- The lane order rests on the window registers that `lanes4/flow.patch` fixes. Without them
  lane 1 was placed east of the rotator (run 16).
- Release 2.0's GDS carries the antenna marker that release 2.1 repairs (bank 14's
  `A_ADDR[7]` at 210.73 against 200 under the kit's deck with drivers left out, run 20).
- Release 2.1's list of SRAM input nets reads their ratios from `check_antennas` and the
  SRAM's LEF, about 1 under the deck's figure on the traced net. The worst net outside the
  rerouted 31, bank 7's `A_ADDR[6]` at about 152, joins its driver on Metal4 and was left
  as it is. The rerouted `A_ADDR[6]` of bank 14 now sets the hold slack at the slow and
  typical corners (+0.245 and +0.129 ns), since its slower input slew raises the SRAM's
  hold time. The reroute stage holds every other wire as special boxes, a copy of the
  router's view that is exact only for wires, vias and patches (run 20).
- The RTL-to-netlist comparison leaves some compare points (cube-product bits) to 20,000
  random cycles, and their count varies from run to run. Release 2.3 left 691 of 18,408
  in run 24, release 2.2 694 of 18,396 in run 22, releases 2.0 and 2.1 685 of 18,393 in runs 19 and 21, release 1.1 519 of 16,121, and
  release 1.0 514 of 16,118 in runs 19 and 21 and 645 in a clean `make signoff` of d9df739
  on another machine, which is not recorded under `runs/`.
- `formal/gather_offset.sv` repeats the top's wiring of the CSR, phase, lane-address and
  gather units (14 lines and a few shorter runs), since it holds only those units.
- The per-layer IR breakdown shows the Metal1 rails over their 1.0 mV share of the grid
  budget, as in release 1.0, while the whole drop stays at a quarter of the budget.

Releases 1.0 and 1.1:

- The current files hold magnitudes only, so `make tap-currents` gives the three taps on
  each rail's outer bar as one sum.
- The flow runs no repair_design after routing, because unlike the sign-off it counts
  antenna diodes as fanout (19 nets over 8). The ECO upsizes the worst driver instead.
- OpenSTA's list of capacitance violators left out a pin 0.3 fF over its limit, so the ECO
  reads the worst pin from the verbose report.
- `make check-antenna-strict` marks `_01193_` into `g_lane[2].u_interp.diff1[15]_reg/D` at
  200.10 against 200 in both releases (runs 11, 12 and 14). Its driver joins it on the same
  metals, so the kit's deck and the sign-off pass it. It was not repaired.
- `flow/route.tcl` and `flow/eco.tcl` share a detailed-route and antenna loop (seven lines),
  and `eco/patch.tcl` repeats the lock-and-legalize loop of `flow/eco.tcl` (nine lines), to
  leave release 1.0's flow unchanged. `scripts/compare_liberty.py` and
  `eco/patch_netlist.py` each carry a small brace-matching function.
- Release 1.0's routed database carries 198 buffers in strings of fanout 1, up to 48 in a
  row (run 18), none near its worst path (+0.164 ns). Its flow was left as released.
- One setting that no stage reads (run 06's virus power) left `flow/settings.tcl`, and the
  rebuilt databases are the same byte for byte (runs 14 and 15).
- Release 1.1's bench does not test a `FORMAT` write in the 11 cycles after `PLAYING` falls,
  and checks idle words loosely between a refused `FORMAT` write and the next read (run 14).

## Using it

The flow needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, GNU
patch, Python 3 with its venv module, the sign-off command `signoff`, the kit in `$PDK_ROOT`
(default `/opt/pdk`) and the OpenROAD flow scripts' platform in `$FLOW_HOME` (default
`/opt/orfs/flow`). Only a run of `signoff` that ends in SIGNOFF PASS is a sign-off. `make
venv` installs the Python packages of `requirements.txt` into `build/venv` for every target
that needs them, and `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`. Two jobs run side by side, each with its own log in `build/`: on release 2.3's copy of the sources the model tests and case files, `signoff --only lock,design,bench,coverage,mutants`, the race bench (`check-csr-reset-eco3`, with `check-csr-reset-bad` on release 2.1's copy) and the holding bench (`check-csr-hold`, with `check-csr-hold-bad` on release 2.2's copy and `check-csr-hold-mutant`); and the gather proof and its failing run, the antenna ECO's DEF check on its small bad inputs, the four-lane flow through placement with its checks, and `signoff --early` on the placed database. 14 steps in 7 minutes at `THREADS=4` from a clean clone of 7ca631b (run 25) |
| `make signoff` | Release 2.3 to GDS (release 2.0's flow, the antenna ECO of release 2.1, the reset ECO of release 2.2 and the holding ECO), its views, the IR maps that its hand-off set is held to, `signoff run --release` in every mode and corner and the project's own checks, with logs in `build/signoff/`. Its sign-off step took 32 minutes at `THREADS=8` (run 25), after a flow of 109 minutes beside another sign-off run |
| `make lanes4-eco3`, `make signoff-4lane-eco3` | Release 2.3 in `build/orbitar_wrs_4lane_eco3`: its sources (`make lanes4-eco3-source`), their synthesis, the edits of release 2.2's final database, and the timing ECO, final and GDS stages; and its sign-off |
| `make lanes4-eco3-views`, `make lanes4-eco3-handoff`, `make lanes4-eco3-handoff-maps` | Release 2.3's views, and its timing models and IR maps in `handoff/release_2.3/` |
| `make check-csr-hold`, `make check-csr-hold-bad`, `make check-csr-hold-mutant` | The holding registers against `rst_reg_n` while an access waits through the `clk_smp` release, and with a slow `clk_smp` (`tests/csr_hold/`), on release 2.3's sources, on a copy of release 2.2's and on a copy with `busy_q` stuck at 0, the last two of which must fail |
| `make lanes4-eco2`, `make signoff-4lane-eco2` | Release 2.2 in `build/orbitar_wrs_4lane_eco2`, and its sign-off (views and hand-off: `make lanes4-eco2-views`, `-handoff`, `-handoff-maps`) |
| `make check-csr-reset`, `make check-csr-reset-eco3`, `make check-csr-reset-bad` | The register read racing `rst_smp_n` with the reset tree late at the crossing (`tests/csr_reset/`), on release 2.2's and release 2.3's sources, and on a copy of release 2.1's, which must fail |
| `make check-reset-order` | The order of the reset's assertion at the crossing on a final database, at the slow and fast corners |
| `make lanes4-eco1`, `make signoff-4lane-eco1` | Release 2.1 in `build/orbitar_wrs_4lane_eco1`: the SRAM input nets that join their driver only above Metal4, rerouted on Metal2 and Metal3 with every other wire held; and its sign-off |
| `make lanes4-source`, `make lanes4-place`, `make lanes4` | Release 2.0's sources and stage scripts in `build/orbitar_wrs_4lane`, and its flow through placement with its checks, or to GDS |
| `make lanes4-views`, `make lanes4-handoff`, `make lanes4-pictures` | Release 2.0's views, its hand-off set in `handoff/4lane/`, and `doc/placement_4lane.png` and `doc/layout_4lane.png` |
| `make formal-gather`, `make formal-gather-bad` | The k-induction proof that lane 2's tap offset keeps `index_b[3]` at 0, and the same proof with `STEP_MAX` widened, which must fail |
| `make signoff-earlier` | Releases 1.0 to 2.1 to GDS and their sign-off, as `make signoff` ran them at 32dc07f (not run since); the three-lane flow is `make flow`, `make eco1` and their views |
| `make check-antenna-strict` | The kit's antenna rules with drivers left out, on the final GDS (about 15 minutes); part of the sign-off of releases 2.1 to 2.3 |
| `python3 model/gen_cases.py` | Regenerates the testbench's command scripts and expected words |

## Documents

- Orbitar-WRS specification (`doc/specification.rst`): how the block works, with the main sizes and margins derived
- Orbitar-WRS interface (`doc/interface.rst`): ports, registers and behaviour, enough to verify from
- Orbitar-WRS integration notes (`doc/integration.rst`): notes for the chip team, the targets of releases 1.0 and 1.1 included
- Orbitar-WRS design review (`doc/design_review.rst`): faults found in the plan, their fixes and the tests that cover them
- `runs/`: the run table and a record of each run that decided something

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.0) |
| `tb/` | Top-level testbench, and in `tb/cells/` a simulation model of the clock gate cell |
| `model/` | Bit-exact reference model, case generator and its tests |
| `tests/` | Generated command scripts and expected words (`tests/cases/`), the scan and reset checks, the register port's race and holding benches with their shared runner, a bad input for the floorplan check's lane-order rule, small DEFs for the antenna ECO's DEF check |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings by stage, SDC by mode |
| `scripts/` | Content stamps for make, floorplan, constraint and reset order checks, CI steps |
| `eco/` | The source patches of releases 1.1, 2.2 and 2.3, the script that applies them to a copy of the sources, release 1.1's patch tool, the edits scripts of releases 2.2 and 2.3 and the stage that applies the edits |
| `lanes4/` | Release 2.0: the patch that sets `LANES` to 4 in its copy of the sources, and the patch of its copy of the stage scripts |
| `antenna/` | Release 2.1: the list of SRAM input nets by their join layer, the reroute session, the wire copy into the released database, the DEF check and a GDS trace of a gate's net |
| `formal/` | Property check of the four-lane gather against the `STEP` bound, with the patch that widens the bound for the failing run |
| `signoff/` | Sign-off configurations of the six releases, their common settings, the locked limits and the pending list |
| `handoff/` | Hand-off set of release 1.0, with that of release 1.1 in `handoff/release_1.1/`, that of release 2.0 in `handoff/4lane/`, and the models and maps of releases 2.1, 2.2 and 2.3 in `handoff/release_2.1/`, `handoff/release_2.2/` and `handoff/release_2.3/` |
