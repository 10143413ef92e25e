Run 18: four-lane derivative, setup margin
==========================================

Run 17 closed the derivative at +0.008 ns of setup slack at the slow corner, on
``g_lane[2].u_interp.m_at10[9]_reg`` to ``prod1_high[13]_reg``. That path was read on the
routed database with the sign-off run's extracted parasitics before anything was changed.

Cause
-----

The path is short in distance. Every cell on it lies within about 100 x 50 um of lane 2's
interpolator (x 2,361 to 2,464 um, y 329 to 382 um), so neither the spread of lane 2 nor
its interleaving with lane 3 east of the rotator is the cause. Its last 3.0 ns are a
string of 28 ``rebuffer`` cells, each driving only the next:

.. code-block:: text

     2    9.9608    0.1818    0.2755    7.9274 v _66104_/Y (sg13g2_nand3_1)
     1    6.4819    0.0519    0.1805    8.1078 v rebuffer22968/X (sg13g2_buf_1)
     1    4.1682    0.0324    0.1209    8.2288 v rebuffer22942/X (sg13g2_buf_2)
   ...  26 more buffers of fanout 1, about 0.11 ns each ...
     1    4.2355    0.0375    0.1034   11.1102 v rebuffer22909/X (sg13g2_buf_1)
     1    3.2895    0.0445    0.1806   11.2908 v _77634_/X (sg13g2_a21o_1)
                                        0.0084   slack (MET)

A count of buffer chains in each stage's database (buffers that drive exactly one other
buffer) found none of five or more in ``7_repair.odb`` or ``8_cts.odb``, and 293 buffers in
such chains in ``9_groute.odb``, the longest 33 in a row. They come from the setup repair
at global route, which took the estimate from -0.974 to -0.503 ns with 1,197 buffers. The
clock tree stage already removes such chains after its repair, but in the global-route
stage that removal runs inside the router's incremental session, which crashed it
(``GlobalRouter::removeNet``). Only four endpoints were below +0.40 ns after sign-off
extraction in run 17, all of them ``g_lane[2].u_interp.prod1_high`` bits. Only the chain on
the worst of them was traced.
Release 1.0's build carries such chains too (198 buffers, up to 48 in a row), but none on
a path near its worst.

Fix
---

The derivative's ``route.tcl`` (``lanes4/flow.patch``) now opens the global-route database
in a session of its own, removes every ``rebuffer`` cell that drives only another one
(``remove_buffer_chains``, as the clock tree stage does), legalizes, routes the block
globally again and repeats the antenna repair before detailed routing. The first try put
the same removal at the end of ``groute.tcl``, after ``global_route -end_incremental``; it
crashed in ``odb::dbNet::destroy`` from ``remove_buffers``. A trial in a fresh session that
first estimated parasitics from the stored routes and then removed the chains inside an
incremental session grew past 39 GB and was stopped.

``make lanes4 THREADS=8`` at commit 09afd18 reran the route, ECO, final and GDS stages
(11:55 to 12:55 on 2026-12-21). The stages before it are those of run 17. The failed
first try had cleared the global-route database, so the one that run 17's clean clone had
built from the same inputs, with the same log, was put back before the route stage ran.

.. code-block:: text

   Buffer chains: 295 buffers removed
   Global route without chains slow: setup wns -0.361 ns, hold wns 0.254 ns
   Global route without chains fast: setup wns 2.923 ns, hold wns 0.108 ns
   [INFO GRT-0018] Total wirelength: 4064097 um
   ECO before slow: setup wns 0.359 ns, hold wns 0.226 ns
   ECO before fast: setup wns 3.100 ns, hold wns -0.003 ns
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO after slow: setup wns 0.359 ns, hold wns 0.278 ns
   ECO after fast: setup wns 3.101 ns, hold wns 0.025 ns

The global route had no overflow (24.6% of the routing resource), detailed routing ended
with 0 violations, and the antenna rounds left 0 nets. With setup met, the ECO's hold
repair inserted three buffers, where in run 17 it had inserted none.

``signoff run signoff/orbitar_wrs_4lane.toml --only slack,placement,routing,power,ir
--record`` on that build passed its five checks and renewed the derivative's recorded
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - Setup, slow corner, func and mbist
     - +0.008 ns
     - +0.359 ns (``g_lane[2].u_interp.prod1_high[24]_reg``)
   * - Setup, typical / fast
     - +2.826 / +3.148 ns
     - +2.787 / +3.120 ns
   * - Hold, slow / typical / fast
     - +0.276 / +0.142 / +0.021 ns
     - +0.278 / +0.151 / +0.025 ns
   * - Setup at global route, after repair
     - -0.503 ns
     - -0.361 ns, chains removed
   * - Cell area
     - 983,788 um2
     - 981,921 um2
   * - Wire length
     - 3,043,117 um
     - 3,041,505 um
   * - Virus power
     - 118.87 mW
     - 118.79 mW
   * - IR drop, worst rail
     - 3.07 mV
     - 3.07 mV (0.256%)

The aim of +0.10 ns at the slow corner was met by this first attempt. The worst path is
now the next bit of the same product, 27 cells of logic and no chain. The worst hold
path is still the shift path from ``g_bank[8].u_bank.capture_q[9]_reg`` to its
``din_q[9]_reg`` at the fast corner, +0.025 ns against the aim of +0.02 ns.

The other checks of the sign-off command and the project's own checks were not run on
this build; the clean run (run 19) runs them all.
