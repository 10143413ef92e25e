Run 14: release 1.1, the FORMAT ECO on release 1.0's database
=============================================================

Release 1.1 adds the ``FORMAT`` register as a functional ECO on the final database of
release 1.0. This run covers the whole ECO in the development checkout, commits 9a3d154 to
7d36bb3 on 2026-12-20 and 21: the rebuild of release 1.0 that the ECO starts from, the
ECO's development on run 12's database, the ECO build and the sign-off of both builds.

Release 1.0 rebuilt
-------------------

``flow/settings.tcl`` lost the virus power of run 06 (103.2 mW), which only the per-layer
IR breakdown read; ``make ir`` now takes the power from the sign-off run's report. The
setting file's new content stamps every stage, so ``make THREADS=8`` rebuilt release 1.0
from synthesis (23:28 to 00:35, 66.5 minutes). The synthesized netlist, ``final.odb``,
``final.def``, ``final.v`` and the scan chain report equal run 12's byte for byte. The GDS
and the SPEF differ only in the dates they carry. The sign-off of this build, with the
shared settings moved to ``signoff/orbitar_wrs.common.toml``:

.. code-block:: text

   SIGNOFF PASS orbitar_wrs: 31 passed; not applicable: frozen, levels, faults

Every figure equals run 12's (setup +0.164 ns, hold +0.269, +0.151 and +0.064 ns, power
101.87 mW, IR drop 2.828 mV). The own checks passed: skew 0.402 and 0.244 ns, clock-cell
drop 2.83 and 2.56 mV, scan shift with 0 mismatches on 8 chains, four-state reset with 325
samples, floorplan and timing models. The last four were run again by hand after the step
runner stopped: ``scripts/signoff_all.sh`` was edited while it ran, and bash read the
edited file from the middle (``unexpected EOF`` after the IR breakdown).

Development on run 12's database
--------------------------------

The first patch tool reused any old net whose simulated pattern (65,536 random patterns)
equalled the new netlist's. Its own check, a second simulation from other patterns, then
failed on ``u_csr_sync.rdata_smp_q[0]_reg/D``: the next-state mux of ``start_entry[0]_reg``
had matched the register's output, since the two differ only on a write to that address
while stopped. Reuse was then limited to sources, and cones were copied back to register
outputs and input ports. That patch added 124 cells, and its sign-off failed
``electrical`` on fanout:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst eco1_6/X 11 (at most 8), eco1_12/Y 9 (at most 8)

Copied gates keep the fanout they have in the new netlist, which is not yet buffered, and
the timing ECO repairs no fanout. The reset of the new flop also came from a copy of the
reset mux near the west edge, 1.4 mm away, which moved the ``rst_smp_n`` recovery arc of
the slow model by 312 ps. Everything else of that sign-off passed, DRC with its extra rules
included.

Two changes followed. Cones now end at any old net of the same structure (a source, or a
gate of the same function on nets of the same structure, buffers looked through), which is
exact by construction, and the patch fails if a net it changes would drive more than 8
loads (seen failing with the limit set to 4). The patch shrank to 91 cells, and the new
flop takes its reset from release 1.0's reset tree. The self-check was also seen failing
on a corrupted patch (one input of a copied gate moved to another net).

ECO build
---------

``make eco1`` (01:21 to 01:46 at 4 threads) synthesized the patched RTL (34,867 cells
against 34,747, since ABC restructures the whole netlist), patched the database and ran
the release 1.0 stages from the timing ECO on. From ``reports/patch.txt`` and the logs:

.. code-block:: text

   changed register offset_binary_reg: new
   changed register smp_data[15]_reg: D
   changed register smp_data[31]_reg: D
   changed register smp_data[47]_reg: D
   changed register u_csr.error_q_reg: D
   changed register u_csr_sync.rdata_smp_q[0]_reg: D
   scan: offset_binary_reg joins chain 3 between g_lane[2].u_interp.a_wide[5]_reg and u_gather.window[96]_reg
   check from a second start: 4659 registers and every output equal
   ECO patch: 91 cells added, 36 removed
   ECO patch: new cells legalized within 34.8 um of their targets
   ECO patch: 229 nets touched, 138 of them had wires
   ECO: 1 drivers upsized for slew or capacitance
   ECO: 0 routing violations

The one upsizing is ``g_bank[0].u_bank.row_upper[6]_reg``, whose output release 1.0 left
at 4.0% below its capacitance limit; the timing ECO takes every driver within 5% to the
next strength, as it did for one flop in release 1.0's own ECO.

Bench and mutants
-----------------

The bench gained a twelfth run, ``+test=format``, written from the interface document: the
``format`` case (several entries across segment boundaries, full-scale samples of both
signs, every word compared with the model's), a ``FORMAT`` write while waiting and while
playing (dropped, ``ERROR`` set, output unchanged), read-back, the idle bus in both
formats, each reset alone in mid-traffic with the bit set, and an access in the first
cycle after each reset ends. The ``csr`` run listed 0x07 among the unused addresses and
expected zero back; 0x07 left that list. All twelve runs take 0.95 s of CPU together.

``signoff run --only mutants`` on the patched sources with seeds 0, 2, 3 and 4 drew 36
mutants in ``rtl/wrs_csr.sv`` and ``rtl/orbitar_wrs.sv``, five of them on lines the change
touched. Every one was caught but one that the tool proved changes no output (the gather
clock gate's enable). Two survived the first bench on seed 2 (``!stop_bit`` stuck at 1 in
the ``BIST_START`` decode, ``cmd_start`` dropped from ``load_allow``); the ``format`` run
now writes ``STOP`` with ``BIST_START`` and steps ``START`` and ``BIST_START`` one edge at a
time, and catches both. No drawn mutant fell on the output register's mask, so ten
hand-made variants of the change (idle words not inverted, bit 14 inverted, the format one
edge late or early, ``FORMAT`` not reset, a write taken while playing, no ``ERROR``,
read-back stuck at 0, written from data bit 1, ``cmd_bist`` dropped from ``load_allow``)
were simulated in a scratch copy: the ``format`` run failed on each. Three survivors of
``wrs_csr_sync`` change the held address and data only if the host breaks the handshake,
which the interface document forbids, so no test written from it can catch them.

Goals
-----

The bounds were set from the patch's counts before the sign-off run. The patch adds 91
cells (the new flop, 83 copied gates and 7 buffers on sources whose nets were at the
fanout limit) and removes 36. The timing ECO may add hold buffers on the new flop's two
scan hops and the new cones, four at most. Start cells are locked, so only a cell that the
timing ECO resizes can move: one driver of release 1.0 is within the 5% margin, and two
more are allowed for drivers that the new loads bring into it. The patch changes the pins
of 229 nets and the timing ECO of 6. On run 12's database the router rerouted 542 nets for
274 such nets, about one neighbour each, so three times the changed nets is the bound.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Measured
   * - ``cells_added``
     - 95
     - 91
   * - ``cells_removed``
     - 36
     - 36
   * - ``cells_moved``
     - 3
     - 1
   * - ``nets_rerouted``
     - 705
     - 473

``cells_resized`` is 1, the flop above. ``frozen`` passed with ports, pins, pin order,
outline and placement kept, the 36 removed cells and the one moved flop listed by name.

Sign-off of release 1.1
-----------------------

``scripts/signoff_all.sh`` on the ECO build with ``--record`` (01:52 to 02:43, 6 threads):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   28 of 28 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        13 of 13 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS orbitar_wrs_eco1: 31 passed; not applicable: levels, faults, record
   signoff signoff/orbitar_wrs_eco1.toml: 10 passed, 0 failed

``equiv`` proved all 4,586 registers' next states and the 83 outputs equal to the patched
synthesis. Before and after the ECO, from the two sign-off reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, func and mbist: slow / typical / fast (ns)
     - +0.164 / +2.859 / +3.151
     - +0.164 / +2.858 / +3.150
   * - Setup, shift: slow / typical / fast (ns)
     - +21.92 / +22.67 / +23.05
     - +21.96 / +22.68 / +23.06
   * - Hold, every mode: slow / typical / fast (ns)
     - +0.269 / +0.151 / +0.064
     - +0.269 / +0.149 / +0.064
   * - Virus power (mW)
     - 101.87
     - 101.88
   * - Static IR drop, VDD / VSS (mV)
     - 2.83 / 2.57
     - 2.83 / 2.58
   * - Clock-tree cell drop, VDD / VSS (mV)
     - 2.83 / 2.56
     - 2.83 / 2.56
   * - Skew, slow / fast (ns)
     - 0.402 / 0.244
     - 0.402 / 0.243
   * - Clock pins, typical slew (ps)
     - 74.5 over 4,585
     - 74.5 over 4,586
   * - Cell area (um2), wire length (mm)
     - 799,593, 2,495.2
     - 800,185, 2,511.1
   * - Timing models against STA, worst (ps)
     - 1.45
     - 1.45

The own checks of the ECO build passed: skew with the new sink, clock-cell drop, IR maps
and breakdown, scan shift (chain 3 now 646 flops, 0 mismatches on all 8), four-state reset
(325 samples), the floorplan check on the final database (utilization given, not judged,
as a placement target) and the timing models. ``make check-antenna-strict`` on the ECO's
GDS finds release 1.0's one net, ``_01193_``, at the same 200.10 and nothing else.

The port arcs of the timing models moved by up to 45.6 ps at the slow corner
(``csr_wdata[18]`` setup), 26.1 ps typical and 14.4 ps fast (``make
compare-release-models``), because the router reroutes nets next to the changed ones. The
LEF abstract and the pin order are the same byte for byte.

Not run, and weaknesses
-----------------------

- The kit's density rules, as for release 1.0 (no fill).
- The bench does not test a ``FORMAT`` write performed in the 11 cycles after ``PLAYING``
  falls at the end of a stretch, and the model has no cycle timing to predict it.
- After a ``FORMAT`` write the bench accepts either idle value until it reads the
  register back, so an idle word between a refused write and the read is checked loosely.
- The bench runs at three lanes; the expected words of four and five lanes are checked by
  the model's own tests only.
- The structural match stops a cone only at logic that both syntheses built alike. ABC
  rebuilt the address decode and read mux differently, so most of the two changed cones
  of the register file were copied whole, and 36 old gates were removed for them.
