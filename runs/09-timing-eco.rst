Run 09: the timing ECO stage
============================

Run 06 missed hold at the fast corner by 0.109 ns on 18 lane-to-output paths, all found
only after extraction: the flow repairs hold on estimated wires with a 0.15 ns margin, and
the extracted wires took more than that. A scripted ECO stage now runs on the routed
database (``make eco``, ``10_route.odb`` to ``11_eco.odb``). It was first tried on a copy
of the build of commit 6e3412d, which still had the run 06 placement, and then judged by
``signoff run --only slack`` on the result.

The stage extracts the routed block in a session of its own, the way the sign-off does it:
the platform's nominal rules, the technology LEF's via resistance (the platform's RC
script leaves a tenth of it in the database), and wire capacitance 12% higher at the slow
corner and 12% lower at the fast one. Its own slack before the repair then matched the
sign-off's within 1 ps. The repair session reads those parasitics with ``scan_en`` and
``test_mode`` free, so the shift paths are repaired with the functional ones. It sizes for
setup (buffering on a routed database stopped with RSZ-0074, where stored guides miss a
pin), inserts hold buffers with a 0.05 ns margin, legalizes only new and resized cells,
removes the wires of every net whose pins changed, and routes incrementally with the
antenna rounds of the route stage. A third session extracts again, and the stage stops if
the router left a violation (seen stopping on 279 violations in a scratch session).

.. list-table::
   :header-rows: 1

   * - Commit 6e3412d build
     - Sign-off before
     - ECO, before
     - ECO, after
     - Sign-off after
   * - Setup, slow, func and mbist
     - -0.0847 ns (3 endpoints)
     - -0.085 ns
     - -0.050 ns
     - -0.0503 ns (1 endpoint)
   * - Hold, fast, every mode
     - -0.0243 ns (17 endpoints)
     - -0.024 ns
     - +0.052 ns
     - +0.0523 ns
   * - Hold, slow
     - +0.1485 ns
     - +0.165 ns
     - +0.218 ns
     - +0.2184 ns

The stage took 23 minutes at four threads and added 43 hold buffers and 5 antenna diodes,
with 9 cells resized and 102 nets rerouted. The router ended with 0 violations. The setup
miss left on this build is a lane path of the old placement. Run 08, with the capture
flops fixed at their pins, has +0.164 ns of setup before any ECO.

A second trial, on run 08's database, added ``repair_design`` ahead of the timing repair
to catch the one net that run 08 left 0.3 fF over its capacitance limit. It buffered 19
nets for fanout, because it counts antenna diodes as loads (the sign-off does not), and
four of the new nets broke the capacitance limit at up to 329.5 fF (``signoff run --only
electrical``). The stage now upsizes instead, one driver at a time from the pin nearest
its slew or capacitance limit, while any is within 5% of it. On run 08's database that
took one flop (``g_bank[0].u_bank.row_upper[3]_reg``) to ``sg13g2_sdfrbpq_2`` and left
6.6% of margin. The extraction after the ECO stops the stage if a pin is still over a
limit. OpenSTA's list of violators omitted this pin, which was over by 0.3 fF, so the
stage reads the worst pin from the verbose report instead.
