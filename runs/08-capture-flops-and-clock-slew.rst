Run 08: capture flops at their pins, the reg_clk domain together, BIST paths timed
=================================================================================

Run 06 missed setup on six SRAM read paths (-0.125 ns), hold on 18 lane-to-output paths at
the fast corner (-0.109 ns), the clock slew limit on two ``reg_clk`` pins (150.77 ps) and
the skew target (0.924 ns), and its grid had a short and 140 slit markers. This run is the
whole flow of commit 98d3440 from a clean checkout (``make route``, then ``make signoff``
with the pending list of 65182c3), on the grid of runs 07 and the clock tree of fc0a3b5.

Causes and fixes
----------------

*SRAM read path.* The macro's data arrives 6.3 ns after its clock at the slow corner, and
run 07 found the capture flops a median 984 um from their own ``A_DOUT`` pins, where the
placer had drawn them towards the lanes. Bank fences fixed the distance but took band
height from the lanes (run 07). The placement stage now fixes only the 256 capture flops,
in the first two rows outside each macro's halo, each under its own pin, before global
placement. The floorplan check holds them to the 50 um of the specification
(``capture_distance``); it was seen failing on a flop moved 225 um.

*reg_clk slew.* The domain's 69 registers sit at the north opening, but the placer had
drawn the reset synchronizer's two flops to the west pins, 1.1 mm away, and the tree's
leaf reached them over that distance (0.545 ns of slew at the slow corner on estimated
wires). After global placement, registers of the domain more than 200 um from its median
join the others. The asynchronous reset input is buffered over the distance instead.

*Stray sinks.* The tree builder also hung three ``clk_smp`` registers on inner nets of the
tree, one of them 500 um from its driver (0.174 ns of slew). They now move to the nearest
leaf with a free slot.

*BIST controls.* The sign-off SDC held ``bist_busy_reg/Q`` and ``bist_en_reg/Q`` by case
analysis, which left every path from these registers untimed. The case analysis is gone,
so ``func`` and ``mbist`` time the same paths. ``scripts/report_bist_paths.tcl`` on this
run's database and the sign-off's parasitics:

.. code-block:: text

   bist_busy_reg/Q: 29 endpoints timed for setup at the slow corner, worst slack 4.364 ns
   bist_en_reg/Q: 18 endpoints timed for setup at the slow corner, worst slack 4.869 ns
   g_bank[0].u_bank.u_cg_read.u_cell/GATE (sg13g2_slgcp_1)    9.726    5.362    4.364 (MET)
   g_bank[15].u_bank.bist_en_q_reg/D (sg13g2_sdfrbpq_1)   10.835    5.966    4.869 (MET)
   g_bank[3].u_bank.bist_en_q_reg/D (sg13g2_sdfrbpq_1)    1.262    1.526    0.264 (MET)

The same lines come out in ``mbist``. With the old SDC the script stops with "no timed
path from bist_busy_reg/Q".

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (ba1cd52)
     - Run 08 (98d3440)
   * - Capture flop to its ``A_DOUT`` pin, worst
     - 1,849 um (run 07)
     - 25.1 um
   * - Setup, slow, func and mbist
     - -0.125 ns
     - +0.164 ns
   * - Hold, fast, every mode
     - -0.109 ns
     - +0.064 ns
   * - Clock pin slew, typical
     - 150.77 ps
     - 74.5 ps
   * - ``clk_smp`` skew, slow / fast, extracted (``check-skew``)
     - 0.924 / 0.491 ns
     - 0.401 / 0.243 ns
   * - Virus power
     - 103.2 mW
     - 101.9 mW
   * - IR drop, VDD / VSS
     - 2.62 / 2.66 mV
     - 2.83 / 2.57 mV (0.24% / 0.21%)
   * - Worst clock-tree cell drop, VDD / VSS
     - 2.62 / 2.66 mV
     - 2.83 / 2.56 mV
   * - DRC markers, LVS, routing
     - 140, one short
     - 0, clean, clean
   * - Utilization, routed
     - 61.8%
     - 61.2%

The stages on the way, slow corner, estimated wires until the final line:

.. code-block:: text

   Capture flops fixed at their macro pins: 256
   reg_clk registers: 69, 2 moved to (1675, 776) um
   Registers moved from inner tree nets to leaves: 3
   Skew trim: 1 buffers removed, spread 0.297 ns
   Clock tree stage slow: setup wns 0.102 ns, hold wns 0.273 ns
   Clock tree stage fast: setup wns 2.871 ns, hold wns 0.147 ns
   Clock tree stage: worst clock pin slew of clk_smp 0.108 ns
   Clock tree stage: worst clock pin slew of reg_clk 0.036 ns
   Global route repaired slow: setup wns -0.527 ns, hold wns 0.297 ns
   Global route repaired fast: setup wns 2.914 ns, hold wns 0.132 ns

The sign-off run ended SIGNOFF FAIL with 24 checks passed. Apart from pending rows that
had nothing left under them, one item failed:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 173 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[0].u_bank.row_upper[3]_reg/Q 300.3 fF (at most 300)

That net was repaired on estimated wires at global route and ended 0.3 fF over once routed
and extracted. The timing ECO stage that followed this run repairs slew and capacitance on
the extracted wires first (commit f748bf0). The own checks on the same build passed: skew,
clock-cell drop, IR maps and breakdown, scan shift (eight chains, 0 mismatches), the
four-state reset check, the floorplan check and the views as they stood then. The hold
result came without an ECO stage, so the stage's margin is untested by this run.
