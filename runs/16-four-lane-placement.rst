Run 16: four-lane derivative, synthesis to placement
====================================================

The derivative's sources are release 1.1's patched copy with the default of ``LANES`` set
to 4 (``lanes4/lanes.patch``), written by ``make lanes4-source`` into
``build/orbitar_wrs_4lane/src``. Everything ran with the flow scripts of releases 1.0 and
1.1 at first (working tree on 590d75d, 05:18 to 05:24 on 2026-12-21), then with the
derivative's copy of them (commit 4ab3af9). Timing is at the slow corner with OCV,
uncertainty, scan flops and clock gates, on ideal clocks and placement parasitics.

Bench at four lanes
-------------------

``signoff run signoff/orbitar_wrs_4lane.toml --only lock,design,bench,coverage,mutants``
passed, with the virus run at four lanes and four samples a cycle:

.. code-block:: text

   figures: bench_samples_per_cycle=4 bench_lanes=4 bench_virus_start_ns=52650 bench_virus_end_ns=70277 bench_trigger_latency_cycles=14
   SIGNOFF PARTIAL orbitar_wrs_4lane (not signed off): 5 passed; not run: gatesim, size, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 14)
     - Release 1.1 (run 14)
     - Derivative
   * - Bench runs
     - 11 of 11
     - 12 of 12
     - 12 of 12
   * - Lines, branches
     - 99.49%, 97.97%
     - 99.50%, 97.99%
     - 99.50%, 97.99%
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The lines and branches left uncovered are release 1.0's: a bank's BIST miscompare
(``wrs_bank.sv`` lines 136 and 137), the BIST's idle branch (``wrs_mbist.sv:92``) and the
reset synchronizer's test-mode bypass (``wrs_reset_sync.sv:23``). The mutant sample differs with the netlist. The
survivors at four lanes are ``men_q`` of bank 13 stuck at 1 and the two control
survivors, all three also survivors of release 1.0, and one new one:

.. code-block:: text

   survivor 7 (all): wrs_gather.sv:91: u_gather.g_lane[2].index_b[3] stuck at 0 as the condition of 'window[index_b]'

Lane 2's offset is the whole part of ``frac + 2 * STEP``, and ``STEP`` is refused above
0x100000 (2.0 samples), so the offset is at most 4 and ``index_b`` at most 5. Bit 3 of
``index_b`` is then never set, and the mutant cannot change an output for any accepted
``STEP``. This is reasoning on the RTL; the sign-off's equivalence step did not prove it,
and the bench, which is locked, was not changed. It is listed as open in the README.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01, four lanes
     - Estimate
     - Derivative
     - Release 1.0
   * - Cells (macros left out)
     - 45,092
     - about 46,000
     - 45,342
     - 34,747
   * - Flops, clock gates
     -
     -
     - 5,338, 58
     - 4,585, 57
   * - Cell area (um2)
     - 686,336
     - about 708,000
     - 707,567
     - 564,750
   * - Die (um)
     -
     - about 3,580 x 895
     - 3,583.68 x 895.86
     - 3,417.12 x 854.28
   * - Core (um)
     -
     - about 3,560 x 774
     - 3,563.52 x 774.90
     - 3,396.96 x 733.32

The floorplan stage put 1,432,453 um2 of cells and macros in 2,761,372 um2 of core, 51.87%
at the start. The twelve tap pins came out at x = 591.28, 1,785.88 and 2,980.48 um (VDD)
and 603.28, 1,797.88 and 2,992.48 um (VSS), at y = 5.00 and 890.86 um. The strap pitch is
rounded to 0.01 um, so the pairs at W/2 and 5W/6 sit 0.04 and 0.08 um east of the exact
fractions. The derivative's configuration carries these taps and the outline until its RTL
freeze.

Placement and the rotator
-------------------------

With release 1.0's scripts the placement met the goal (-0.092 ns after repair), but the
new lane-order rule of the floorplan check failed. Global placement had put the rotator's
window registers between lanes 0 and 1:

.. code-block:: text

   FAIL lane_order                   median x: rotator 1432.3 um, lane 0 811.2 um (west), lane 1 1718.4 um (west), lane 2 2245.4 um (east), lane 3 2620.8 um (east), 1 on the wrong side

The window registers feed every lane's tap muxes, and nothing held them at the middle. The
derivative's copy of the stage scripts (``lanes4/flow.patch``) now fixes the 160 window
registers at the middle of the core before global placement, one column of 16 bits per
word in playback order, two flop widths apart, as release 1.0 fixes the capture flops at
their pins. The run with the patched scripts:

.. code-block:: text

   Rotator window: 10 words fixed from x = 1623.8 um
   PASS lane_order                   median x: rotator 1791.8 um, lane 0 895.2 um (west), lane 1 1366.6 um (west), lane 2 2179.2 um (east), lane 3 2545.4 um (east), 0 on the wrong side
   Floorplan check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (current build)
     - Derivative, release scripts
     - Derivative, patched scripts (kept)
   * - Setup WNS / TNS after global placement
     - -0.320 / -0.911 ns
     - -0.304 / -0.755 ns
     - -0.214 / -0.260 ns
   * - Setup WNS / TNS after repair, func and mbist
     - -0.126 / -0.707 ns
     - -0.092 / -0.687 ns
     - -0.097 / -0.881 ns
   * - Setup WNS, shift
     -
     -
     - +22.144 ns
   * - Hold WNS (ideal clocks, before hold repair)
     -
     - -0.449 ns
     - -0.453 ns
   * - Utilization, overall / centre
     - 55.7% / 49.7%
     - 56.1% / 49.1%
     - 56.0% / 49.5%
   * - Utilization, lanes / macro bands
     - 46.7 to 49.6% / 31.5 to 33.4%
     - 45.7 to 50.4% / 33.3 to 39.5%
     - 44.5 to 50.7% / 31.6 to 39.9%
   * - Scan chains
     - 645 or 646, and 69
     -
     - 752 or 753, and 69

The goal was -0.43 ns (5% of the period) or better; the worst paths are inside the
interpolators, as at three lanes, and none runs through the phase loop, the gather or the
read bus:

.. code-block:: text

   path slack -0.097 levels 32 from g_lane[1].u_interp.m2_at10[3]_reg/Q to g_lane[1].u_interp.prod2_low[24]_reg/D
   path slack -0.094 levels 32 from g_lane[2].u_interp.m_at10[6]_reg/Q to g_lane[2].u_interp.prod1_high[24]_reg/D
   path slack -0.092 levels 29 from g_lane[0].u_interp.diff2[2]_reg/Q to g_lane[0].u_interp.coef2[16]_reg/D

The repaired database is the same byte for byte at four, six and eight threads (CI's clean
clone, ``build/l4_try`` and the build folder). ``doc/placement_4lane.png`` shows it, from
``make lanes4-pictures``.

Floorplan check
---------------

The check gained rules for the outline (margins, site and row grid, the 4:1 ratio within
one site, the starting utilization from the synthesis report), the lane order and the
count of sample-bus pins. On release 1.0's placed and routed databases every rule passes,
with lane 1 of three free. Each new rule was seen to fail on a bad input:

.. code-block:: text

   lane 0 moved east (tests/floorplan/misplace_lane.tcl)
   FAIL lane_order                   median x: rotator 1577.3 um, lane 0 3370.2 um (west), ...
   synthesis report missing
   FAIL outline_utilization          cannot read .../empty_build/reports/synth_stat.txt
   die one site narrower
   FAIL outline_margins              west, south, east, north 10.08, 60.48, 9.6, 60.48 um, target 10.08 and 60.48 um
   FAIL outline_aspect               3.99944 to 1, target 4.00000 to 4.00056 (one site over the die height)

The first line is from the rule's first form, which placed the rotator by every named
gather register; the control delay line pulled that median west, so the rule now reads
the window registers alone.

Releases 1.0 and 1.1
--------------------

After the derivative's changes, ``make build/orbitar_wrs/1_synth.v final gds`` and ``make
eco1`` ran no stage. The only stamp that changed was release 1.1's source copy, because
``eco/make_source.py`` now takes several patches; the copy it wrote is the same, and no
stamp after it moved:

.. code-block:: text

   build/venv/bin/python eco/make_source.py --patch eco/format.patch --out build/orbitar_wrs_eco1/src
   < build/orbitar_wrs_eco1/stamps/source.hash 1797814609 8b4043594c3c
   > build/orbitar_wrs_eco1/stamps/source.hash 1797830918 1a2c5ff2c7a5

The Makefile now names the stage scripts through ``FLOW``, which is ``flow`` for the
releases, so their stamps read the same paths and contents as before.

CI
--

``.ci/run`` on a clean clone of 4ab3af9 with an empty home folder and ``THREADS=4`` passed
in 13 min 2 s, with the releases' ten steps and the derivative's four (source copy, bench,
coverage and mutants, placement with the constraint and floorplan checks, early sign-off)
side by side, while the derivative's full pass used eight more threads.

Not checked in this run: the clock tree, hold after repair, routing, IR drop and the
sign-off of the layout (run 17).
