Run 10: the closing run, SIGNOFF PASS
=====================================

This run is the flow of run 08 with the timing ECO stage of run 09 and the upsizing that
replaced its ``repair_design``. It was built in a clean clone of commit f748bf0 through
detailed routing, the clone was then brought forward to b82d0d4 (the ECO's upsizing)
before the ECO stage ran, and the views, the hand-off set and the sign-off record were made
on it. The stages up to routing gave exactly the figures of run 08. ``make signoff`` then
ran on the clone at commit 44ba8e3, where the committed hand-off set and ``runs/signoff.csv``
are this build's. Between f748bf0 and 44ba8e3 the flow changed only in ``flow/eco.tcl``,
before its stage ran. The other changes were outside the flow's stages: the four-state
reset check's netlist option and the make targets that copy the hand-off set.

The ECO stage found one pin over a limit on the extracted wires, the flop that run 08 had
left at 300.3 fF, and took that flop to ``sg13g2_sdfrbpq_2``:

.. code-block:: text

   ECO before: worst capacitance slack -0.1% of its limit
   ECO: worst capacitance slack 6.6% of its limit after upsizing
   ECO: 0 cells added, 1 resized
   ECO: 0 routing violations
   ECO after slow: setup wns 0.164 ns, hold wns 0.269 ns
   ECO after fast: setup wns 3.123 ns, hold wns 0.064 ns
   ECO after: worst capacitance slack 4.0% of its limit

Hold at the fast corner was +0.064 ns before the ECO, above its 0.05 ns margin, so the stage
inserted no hold buffer.

Sign-off
--------

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 194 s
   PASS  slack        60 of 60 items passed, 270 s
   PASS  clocks       24 of 24 items passed, 381 s
   PASS  ir           2 of 2 items passed, 448 s
   PASS  lvs          10 of 10 items passed, 594 s
   PASS  drc          3 of 3 items passed, 2900 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS orbitar_wrs: 30 passed; not applicable: lock, frozen, levels, faults

The lock check reads ``N/A`` in a clone outside the project's folder, which has no locked
copy beside it. ``signoff run --only lock`` passes in the project's folder. The project's
own checks on the same build, in ``make signoff``, passed all ten steps:

.. code-block:: text

   PASS clk_smp skew 0.402 ns at the slow corner, limit 0.6 ns (4548 sinks, 0 without an arrival)
   PASS clk_smp skew 0.244 ns at the fast corner, limit 0.6 ns (4548 sinks, 0 without an arrival)
   PASS VDD: worst clock-tree cell clkbuf_0_g_bank\[15\].u_bank.read_clk (sg13g2_buf_16) 2.83 mV, 0 over the limit, 0 missing
   PASS VSS: worst clock-tree cell delaybuf_18_clk_smp (sg13g2_buf_16) 2.56 mV, 0 over the limit, 0 missing
   SCAN PASS
   RESET-X PASS 325 samples
   PASS capture_distance             256 capture flops, worst 25.1 um from the A_DOUT pin, 0 over the target of 50 um
   worst clock to output: -1.45 ps over 176 arcs (rising_edge smp_data[24] from clk_smp rise: model 4.1176 ns, STA 4.1190 ns)
   PASS timing model against STA, 0 failures
   signoff: 10 passed, 0 failed

The scan shift and the four-state reset check ran on this run's routed netlist. The IR
maps were drawn again with the virus power in their titles (``make ir-map
IR_POWER_MW=101.9``) for the hand-off set.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 10
   * - Setup, slow, func and mbist
     - +0.164 ns
     - +0.164 ns
   * - Hold, fast, every mode
     - +0.064 ns
     - +0.064 ns
   * - Capacitance limit
     - 300.3 fF against 300 (one pin)
     - met, 4.0% of margin
   * - Virus power
     - 101.9 mW
     - 101.9 mW
   * - IR drop, VDD / VSS
     - 2.83 / 2.57 mV
     - 2.83 / 2.57 mV (0.24% / 0.21%)
   * - ``clk_smp`` skew, slow / fast
     - 0.401 / 0.243 ns
     - 0.402 / 0.244 ns
   * - Clock pin slew, typical
     - 74.5 ps
     - 74.5 ps
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Not run on this build: the kit's density rules, since the block carries no metal fill.
This run was not one clean checkout from start to end, as described above. Run 11 is
``make signoff`` from a clean checkout of commit 44ba8e3.
