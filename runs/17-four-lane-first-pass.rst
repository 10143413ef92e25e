Run 17: four-lane derivative, first full pass and sign-off
==========================================================

``make lanes4 THREADS=8`` took the derivative from synthesis to GDS with the stage scripts
of commit 4ab3af9 (05:38 to 07:13 on 2026-12-21), and stopped in the timing ECO. With the
fix below (commit ba8eb41) only the ECO, final and GDS stages ran again (07:17 to 07:28).
``SIGNOFF_ARGS=--record make signoff-4lane THREADS=8`` then built the views, ran
``signoff run signoff/orbitar_wrs_4lane.toml`` in every mode and corner and the project's
own checks on the build (07:29 to 08:44; the sign-off run itself took 57 minutes, most of
it in the kit's extra DRC rules on one core).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (end)
     - Setup WNS, slow
     - Hold WNS, slow / fast
     - Notes
   * - Detailed placement (05:43)
     - -0.097 ns
     - -0.453 ns (ideal clocks)
     - run 16
   * - Clock tree (05:46)
     - +0.096 ns
     - +0.230 / +0.150 ns
     - worst ``clk_smp`` pin slew 0.145 ns at the slow corner
   * - Global route, before and after repair (06:07)
     - -0.974, then -0.503 ns
     - +0.068 / -0.040 ns
     - no overflow, 24.5% of the routing resource; 755 cells resized, 1,197 buffers
   * - Detailed route and antennas (07:08)
     - not timed
     - not timed
     - 0 violations after 17 iterations; 76 diodes in three antenna rounds, 0 left
   * - Timing ECO, extracted wires before (07:18)
     - -0.101 ns
     - +0.232 / +0.003 ns
     - a capture flop's ``Q`` 5.3% over its 300 fF limit
   * - Timing ECO, extracted wires after (07:27)
     - +0.008 ns
     - +0.276 / +0.021 ns
     - 3 drivers upsized, 4 cells sized for setup, 3 cells added, 31 nets rerouted

Global route read 0.05 ns worse than at three lanes (-0.922 ns in release 1.0's build), and
the extracted wires gave back most of it, as they did there. Three lanes entered the ECO
at +0.164 ns; four entered it at -0.101 ns on two interpolator endpoints, and sizing took
them to +0.008 ns.

The first ECO stopped after legalization:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    hold22590 (sg13g2_dlygate4sd3_1) overlaps g_bank\[5\].u_bank.capture_q\[6\]_reg (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.

The read capture flops are fixed (FIRM) at their ``A_DOUT`` pins, and the ECO's slew and
capacitance step took this one to the next drive strength, which is wider. The ECO locks
every unchanged cell for legalization, and a FIRM cell does not move either, so the new
footprint stayed on top of its neighbour. The derivative's copy of ``flow/eco.tcl`` now
legalizes a resized FIRM cell with the new cells and fixes it again after
(``lanes4/flow.patch``). Release 1.0's ECO never resized a capture flop, so its script is
unchanged. The flop then stood 25.1 um from its pin at worst, as before.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS orbitar_wrs_4lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff signoff/orbitar_wrs_4lane.toml: 11 passed, 0 failed

``record`` wrote the run's 20 main figures to ``runs/signoff.csv``, since the derivative had
none before. ``frozen`` and ``rebuilt`` have nothing to judge until the derivative has a
start database and a hand-off set. Nothing is listed in ``signoff/pending``.

.. list-table:: Timing, every mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - func
     - +0.008 / +2.826 / +3.148
     - +0.276 / +0.142 / +0.021
   * - mbist
     - +0.008 / +2.826 / +3.148
     - +0.276 / +0.142 / +0.021
   * - shift
     - +22.049 / +22.742 / +23.115
     - +0.276 / +0.142 / +0.021

The setup path is ``g_lane[2].u_interp.m_at10[9]_reg`` to ``prod1_high[13]_reg``, and the
hold path is the scan path from ``g_bank[8].u_bank.capture_q[9]_reg`` to
``din_q[9]_reg/SCD``. Port outputs have +2.862 ns of setup and +0.141 ns of hold.

.. list-table:: Other results
   :header-rows: 1

   * - Class
     - Result
   * - Slew and capacitance
     - 0 pins over in every mode and corner; worst slew ``A_BIST_REN`` of bank 15 at 0.526
       of 0.595 ns (slow), worst capacitance ``capture_q[5]`` of bank 5 at 284.1 of 300 fF
       (slow); fanout at most 7 of 8
   * - Clocks
     - clock pin slew 92.9 ps (typical, limit 150), port skew 0.187 ns (limit 0.5), latency
       3.29 ns at the slow corner
   * - Power, virus window
     - 118.9 mW at the typical corner: 35.7 mW macros, 31.7 mW clock, 30.1 mW sequential,
       21.4 mW combinational; 99.1 mA a rail
   * - IR drop at 1.0 times the virus power
     - VDD 3.07 mV (0.256%), VSS 2.98 mV (0.249%), limit 1.6%; both at clock-tree buffers
   * - Antennas
     - sign-off: 0 nets; kit's rules with drivers left out (``make check-antenna-strict``):
       0 markers
   * - DRC
     - 0 markers of 862 rules, main and extra; density not checked
   * - LVS
     - clean, 162,095 instances, 61,458 nets and 211 ports compared
   * - Equivalence, gate simulation
     - 5,338 registers and 99 outputs proved equal to the synthesized netlist; the twelve
       bench runs pass on both netlists from four start states
   * - Size and area
     - 45,311 cells, buffers and ties aside (64,000 planned, 96,000 allowed); 61,215 placed
       cells, 983,788 um2 of cells, 61.9% of the core

Project's own checks, eleven of eleven passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Skew over every ``clk_smp`` sink, SRAM clock pins included
     - 0.442 ns slow, 0.279 ns fast, limit 0.6 ns
   * - Drop at every clock-tree cell (1,838 cells)
     - VDD 3.07 mV, VSS 2.98 mV, limit 14.4 mV
   * - IR maps
     - ``doc/ir/virus_4lane_VDD.png`` and ``doc/ir/virus_4lane_VSS.png``
   * - Per-layer breakdown (vectorless, about twice the sign-off figure)
     - 4.52 and 4.13 mV per 100 mW on VDD and VSS, against release 1.0's 5.48 and 5.39; the
       Metal1 rails take 1.54 and 1.10 mV per 100 mW against a budget of 1.0, as in release
       1.0 (1.61 and 1.57)
   * - Tap currents
     - 99.1 mA a rail; stub-fed taps 16.2 to 20.9 mA, the three outer-bar taps 14.8 (VDD)
       and 15.5 mA (VSS) each as a third of their sum
   * - Scan shift on the routed netlist
     - chains 0 to 6 of 752, 753, 753, 752, 753, 753 and 753 flops, chain 7 of 69, 0
       mismatches
   * - Four-state reset on the routed netlist
     - 325 samples, none unknown
   * - Floorplan
     - every rule passed on the placed database; see below
   * - Timing models against the routed block
     - worst 1.29 ps (clock to ``smp_data[20]``), 0 failures at slow and fast

Utilization by region, on the placed database (judged, limit 60%) and the routed one
(given only, since the tree, repairs and diodes add to it):

.. list-table::
   :header-rows: 1

   * - Region
     - Placed
     - Routed
   * - Whole core (cells and macros)
     - 56.0%
     - 61.9%
   * - Centre
     - 49.5%
     - 57.9%
   * - Bands under the macros, NW / NE / SW / SE
     - 39.0 / 39.9 / 34.0 / 31.6%
     - 58.4 / 59.3 / 52.0 / 48.8%
   * - Lanes 0 / 1 / 2 / 3
     - 44.5 / 50.7 / 48.9 / 47.9%
     - 50.7 / 57.9 / 55.6 / 55.4%

``doc/layout_4lane.png`` is drawn from the final GDS.

Releases 1.0 and 1.1
--------------------

``make signoff THREADS=6`` on the workspace builds after commit af89f68 (08:22 to 09:36)
ran no flow stage of either release; only the views' extracted SPEF was written again. It
signed both off with the new tap-current step and floorplan rules:

.. code-block:: text

   SIGNOFF PASS orbitar_wrs: 31 passed; not applicable: frozen, levels, faults
   signoff signoff/orbitar_wrs.toml: 11 passed, 0 failed
   SIGNOFF PASS orbitar_wrs_eco1: 32 passed; not applicable: levels, faults
   signoff signoff/orbitar_wrs_eco1.toml: 11 passed, 0 failed

Every recorded figure of both releases equals its row in ``runs/signoff.csv`` within 0.1%
(setup +0.164 ns, hold +0.064 ns, IR drop 2.83 mV, power 101.87 and 101.88 mW).

Not checked: the hand-off views were built for the timing models but not compared with a
committed set, since the derivative has none yet. Density rules were not run. Setup slack
of 0.008 ns leaves no margin for the derivative's closure.

CI
--

``.ci/run`` on a clean clone of 7f44774 with an empty home folder and ``THREADS=4`` passed
all 14 steps in 14 min 24 s, the releases' group and the derivative's side by side, while
a clean clone built the derivative with eight more threads.

Rebuild from a clean clone
--------------------------

``make lanes4 THREADS=8`` in a clean clone of af89f68 (08:50 to 10:46, 110 minutes, with
the releases' sign-off and CI running beside it) rebuilt the derivative from committed
files. The synthesized netlist, every database from floorplan to detailed placement and
the clock tree, ``10_route.odb``, ``11_eco.odb``, ``final.odb``, ``final.def``,
``final.v`` and the scan chain report equal the workspace build's byte for byte.
``9_groute.odb`` differs, though its log matches line for line apart from run times, and
the routed database after it is the same. The GDS differs in 1,290 bytes, at offsets in
the pattern of the library's and structures' date fields (the first at bytes 18 to 90);
it was not compared further. The clone was not signed off.
