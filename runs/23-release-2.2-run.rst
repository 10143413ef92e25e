Run 23: make signoff of release 2.2 from a clean checkout
=========================================================

This run is ``make signoff THREADS=8`` in a fresh clone of commit ddaff0a with an empty
build folder, on 2026-12-22 from 21:40 to 23:27. Since 74f8dfb, ``make signoff`` builds
release 2.0, the antenna ECO of release 2.1 and the reset ECO of release 2.2 to GDS and
signs off release 2.2 alone, with the release bars (``--release``) and the project's own
checks. The clone began at e44a526 and was brought forward twice while its flows ran: to
ddaff0a before the ECO stages, and to 7831101, which adds only release 2.2's first record
to ``runs/signoff.csv``, after its sign-off step had started and before that step read the
record.

Flows
-----

Release 2.0 reached GDS at 22:47, and releases 2.1 and 2.2 at 22:58, 78 minutes in. Each
final DEF, release 2.2's netlist and its scan chain report equal those of the development
build of run 22 byte for byte, and release 2.2's stage logs give run 22's lines:

.. code-block:: text

   ECO patch: 6 cells added, 0 removed
   ECO patch: new cells legalized within 15.1 um of their targets
   ECO: 3 cells added, 0 resized
   ECO after slow: setup wns 0.358 ns, hold wns 0.245 ns
   ECO after fast: setup wns 3.101 ns, hold wns 0.050 ns

Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 594 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS orbitar_wrs_4lane_eco2: 32 passed; not applicable: levels, faults
   signoff signoff/orbitar_wrs_4lane_eco2.toml: 20 passed, 0 failed

``record`` passed, so every figure of the record written in run 22 was met again. The
project's own steps:

.. code-block:: text

   PASS clk_smp skew 0.445 ns at the slow corner, limit 0.6 ns (5302 sinks, 0 without an arrival)
   PASS clk_smp skew 0.280 ns at the fast corner, limit 0.6 ns (5302 sinks, 0 without an arrival)
   PASS VDD: worst clock-tree cell clkbuf_2_0_0_g_lane\[2\].lane_clk (sg13g2_buf_16) 3.07 mV, 0 over the limit, 0 missing
   SCAN chain 0 length 753: first bit out after 753 edges, 0 mismatches
   RESET-X PASS 325 samples
   PASS scan_coverage                5339 of 5339 scan flops on chains, 0 flops without scan, 0 scan enables off scan_en
   worst clock to output: -1.37 ps over 208 arcs (rising_edge smp_data[52] from clk_smp rise: model 4.4942 ns, STA 4.4956 ns)
   CSR RESET 14 races: 2 before the reset, 12 after it, 0 failures
   PASS rst_smp_n order at the slow corner: acknowledge 2.261 ns, read data 2.539 ns, margin 0.278 ns
   PASS rst_smp_n order at the fast corner: acknowledge 0.866 ns, read data 0.974 ns, margin 0.108 ns
   In the class: 0 nets; join layer not seen and route above Metal4: 0
   Markers: 0 on 0 gate polygons

The IR maps drawn from the ``ir`` check alone equal ``handoff/release_2.2/`` by ``cmp``,
and ``rebuilt`` passed for release 2.0's LEF abstract and pin order and release 2.2's
timing models and maps. The reset order on the sign-off run's parasitics equals run 22's
on the flow's extraction to the picosecond.

CI
--

``.ci/run`` in a clean clone of 7831101, with an empty ``HOME``, a bare environment and
``THREADS=4``, passed both jobs (``ci function: 6 passed, 0 failed``, ``ci layout: 5
passed, 0 failed``) in 369 s, while this run's sign-off step ran beside it.

Not run
-------

Releases 1.0 to 2.1 were not signed off again in this run. Their last sign-off is run 21,
at 32dc07f. ``make signoff-earlier`` is the target that ran it there, renamed, and was not
run at this commit.
