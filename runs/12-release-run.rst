Run 12: make signoff from a clean checkout of release 1.0
========================================================

Release 1.0 is commit 1f0cf40. This run is ``make signoff THREADS=8`` in
a fresh clone of that commit, with ``build/`` a link to an empty folder, so that every
result comes from committed files alone. It ran from 16:04 to 17:54 on 2026-12-20, on
the same machine as run 10, beside other jobs of six threads at most.

Flow and views
--------------

Synthesis through detailed routing took 50 minutes (detailed routing 39 of them), the ECO
stage 9, the GDS and the views 3. The ECO stage found the same single capacitance miss as
runs 10 and 11 and made the same change:

.. code-block:: text

   ECO before: worst capacitance slack -0.1% of its limit
   ECO: 1 drivers upsized for slew or capacitance
   ECO: 0 cells added, 1 resized
   ECO: 0 routing violations
   ECO after slow: setup wns 0.164 ns, hold wns 0.269 ns
   ECO after fast: setup wns 3.123 ns, hold wns 0.064 ns
   ECO after: worst capacitance slack 4.0% of its limit

The LEF abstract, the three Liberty models and the pin order that it built are equal byte
for byte to the committed files in ``handoff/``. The two virus IR maps, drawn from this
run's voltage files with ``scripts/ir_map.py --power-mw 101.9`` (the power that their
titles give), are equal byte for byte to the committed maps; ``make signoff`` itself draws
them without the power in the title. ``scripts/tap_currents.py`` on this run's current
files gives the tap currents of the integration notes (VDD stubs 14.36, 18.14 and 14.79
mA; VSS stubs 14.32, 16.80 and 13.84 mA; the outer bars 37.6 and 39.9 mA, the rail's
84.9 mA less its stubs).

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  placement    3 of 3 items passed, 24 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  crossings    9 of 9 items passed, 124 s
   PASS  bench        15 of 15 items passed, 156 s
   PASS  macros       7 of 7 items passed, 220 s
   PASS  parasitics   3 of 3 items passed, 230 s
   PASS  electrical   28 of 28 items passed, 234 s
   PASS  slack        60 of 60 items passed, 236 s
   PASS  corners      15 of 15 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  gatesim      22 of 22 items passed, 266 s
   PASS  routing      6 of 6 items passed, 269 s
   PASS  power        4 of 4 items passed, 302 s
   PASS  constrained  26 of 26 items passed, 309 s
   PASS  clocks       24 of 24 items passed, 309 s
   PASS  exceptions   3 of 3 items passed, 309 s
   PASS  sdc          30 of 30 items passed, 309 s
   PASS  mutants      2 of 2 items passed, 330 s
   PASS  ir           2 of 2 items passed, 382 s
   PASS  lvs          10 of 10 items passed, 487 s
   PASS  rtl          7 of 7 items passed, 527 s
   PASS  drc          3 of 3 items passed, 2392 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS orbitar_wrs: 30 passed; not applicable: lock, frozen, levels, faults

The lock check is not applicable in a clone outside the project's workspace; run 10
passed it. The record check compared this run's figures with ``runs/signoff.csv`` (written
from run 10) and found all 22 equal within their tolerances.

The project's own ten steps (views, sign-off, skew, clock-cell drop, IR maps, per-layer
IR breakdown, scan shift, four-state reset, floorplan, timing models) all passed.

Figures against the README
--------------------------

Every figure of the README's table of targets was measured again and is equal to run
10's at the precision that the README gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - README (run 10)
     - Run 12
   * - Setup slack, slow, func and mbist / shift
     - +0.164 / +21.92 ns
     - +0.164027 / +21.922617 ns
   * - Hold slack, slow / typical / fast
     - +0.269 / +0.151 / +0.064 ns
     - +0.268937 / +0.150988 / +0.064186 ns (worst over the modes)
   * - Virus power
     - 101.9 mW
     - 101.87 mW
   * - Static drop, VDD / VSS
     - 2.83 / 2.57 mV
     - 2.828 mV (sign-off); the maps of both rails equal run 10's
   * - Clock-tree cell drop, VDD / VSS
     - 2.83 / 2.56 mV
     - 2.83 / 2.56 mV
   * - Clock pin slew, typical
     - 74.5 ps
     - 74.46 ps
   * - Skew within ``clk_smp``, slow / fast
     - 0.402 / 0.244 ns
     - 0.402 / 0.244 ns
   * - Capture flop to ``A_DOUT``
     - 25.1 um
     - 25.1 um
   * - Scan shift; four-state reset
     - 8 chains, 0 mismatches; 325 samples
     - 8 chains, 0 mismatches; 325 samples, none unknown
   * - Timing models against the routed block
     - worst 1.45 ps
     - worst 1.45 ps (slow), 1.34 ps (fast), 546 arcs each
   * - DRC, LVS
     - 0 markers (main and extra rules), clean
     - 0 markers over 862 KLayout rules (main and extra, as run 10); lvs passes
   * - Cells after synthesis
     - 34,747
     - 34,747

Other runs on this build
------------------------

- ``signoff run signoff/orbitar_wrs.toml --release`` on this build, in its own output
  folder: SIGNOFF PASS, 30 checks passed (lock, frozen, levels and faults not
  applicable). A release of over 10,000 cells leaves out the kit's extra DRC rules, which
  the ordinary run above ran clean.

- ``make check-antenna-strict`` (the kit's antenna rules with drivers left out) on this
  run's GDS: one net over its ratio, ``_01193_`` into
  ``g_lane[2].u_interp.diff1[15]_reg/D``, at 200.10 against 200, as on run 11's GDS. The
  kit's own antenna deck found no marker on run 11's GDS.
- The test command (``.ci/run``) on a clean clone of commit 882bedb (the record's first
  commit after the release, with the antenna probe added), the usual Python first on the path
  and an empty home folder: 6 steps passed.
- The test command on a clean clone of commit 9f162fb, whose ``.ci/run``
  and flow equal the release's, with a system Python 3.13 that refuses user packages
  first on the path and an empty home folder: 6 steps passed.
