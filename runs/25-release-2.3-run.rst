Run 25: make signoff of release 2.3 from a clean checkout
=========================================================

This run is the build and sign-off of release 2.3 in a fresh clone with an empty build
folder, on 2026-12-23. Since ce6946b, ``make signoff`` builds release 2.0, the antenna ECO
of release 2.1, the reset ECO of release 2.2 and the holding ECO of release 2.3 to GDS and
signs off release 2.3 alone, with the release bars (``--release``) and the project's own
checks. The clone was made at 00f6728. ``make venv`` and ``make lanes4-eco3 THREADS=8``
ran there from 00:56 to 02:45, beside run 24's sign-off. The clone was then brought
forward to 7ca631b, which changes no input of the flows (release 2.3's first record in
``runs/signoff.csv``, its hand-off set and documents), and ``make signoff THREADS=8`` ran
from 02:59 to 03:31: its flow step found every stage up to date, and its sign-off step ran
in full.

Flows
-----

Release 2.0 reached GDS at 02:15, release 2.1 at 02:17, release 2.2 at 02:29 and release
2.3 at 02:45. Each final DEF, each netlist and each scan chain report equal those of the
development builds (runs 22 and 24) byte for byte; the GDS files differ from them, as the
files carry their date. Release 2.3's stage logs give run 24's lines:

.. code-block:: text

   ECO patch: 11 cells added, 0 removed
   ECO patch: new cells legalized within 79.3 um of their targets
   ECO after slow: setup wns 0.359 ns, hold wns 0.245 ns
   ECO after fast: setup wns 3.101 ns, hold wns 0.055 ns

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  crossings    11 of 11 items passed, 206 s
   PASS  frozen       7 of 7 items passed, 207 s
   PASS  drc          3 of 3 items passed, 707 s
           note: not a full proof: 691 of 18408 compare points rest on 20000 random cycles
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS orbitar_wrs_4lane_eco3: 32 passed; not applicable: levels, faults
   signoff signoff/orbitar_wrs_4lane_eco3.toml: 23 passed, 0 failed

Of the report's 118 figures, all but the RTL simulation time equal run 24's. The own steps
gave run 24's lines:

.. code-block:: text

   PASS clk_smp skew 0.445 ns at the slow corner, limit 0.6 ns (5302 sinks, 0 without an arrival)
   PASS clk_smp skew 0.280 ns at the fast corner, limit 0.6 ns (5302 sinks, 0 without an arrival)
   SCAN chain 7 length 73: first bit out after 73 edges, 0 mismatches
   RESET-X PASS 325 samples
   worst clock to output: -1.37 ps over 208 arcs (rising_edge smp_data[52] from clk_smp rise)
   CSR RESET 14 races: 2 before the reset, 12 after it, 0 failures
   CSR HOLD 246 rounds, 496 changes of the holding registers checked, 0 failures
   CSR HOLD 246 rounds, 982 changes of the holding registers checked, 114 failures   (release 2.2)
   CSR HOLD 246 rounds, 631 changes of the holding registers checked, 82 failures    (busy_q stuck at 0)
   PASS rst_smp_n order at the slow corner: acknowledge 2.259 ns, read data 2.542 ns, margin 0.282 ns
   PASS rst_smp_n order at the fast corner: acknowledge 0.866 ns, read data 0.975 ns, margin 0.110 ns
   In the class: 0 nets; join layer not seen and route above Metal4: 0
   Markers: 0 on 0 gate polygons

The IR maps drawn from the ``ir`` check alone equal ``handoff/release_2.3/`` by ``cmp``,
and ``rebuilt`` passed for release 2.0's LEF abstract and pin order and release 2.3's
timing models and maps.

CI
--

``.ci/run`` in a clean clone of 7ca631b, with an empty ``HOME``, a bare environment and
``THREADS=4``, passed both jobs (``ci function: 9 passed, 0 failed``, ``ci layout: 5
passed, 0 failed``) in 420 s, from 02:59 to 03:06, beside this run's sign-off step.

Not run
-------

Releases 1.0 to 2.2 were not signed off again in this run. Release 2.2's last sign-off is
run 23 at 7831101 (``make signoff-4lane-eco2``), and that of releases 1.0 to 2.1 is run 21
at 32dc07f (``make signoff-earlier``). Neither target was run at this commit.
