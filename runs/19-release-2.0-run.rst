Run 19: make signoff of all three configurations from a clean checkout, release 2.0
===================================================================================

This run is ``make signoff THREADS=8`` in a fresh clone of commit 9120154 with an empty
build folder, on 2026-12-21 from 14:00. It built release 1.0 to GDS and the ECO of release
1.1 on it (``make signoff-releases``), and beside them the four-lane derivative
(``make signoff-4lane``), each at eight threads, then signed each build off with the
``signoff`` command and the project's own checks. The derivative's sign-off run carries
the release bars (``--release``). An earlier start of the same run was cut off in detailed
routing when its machine stopped; it left nothing that this run read.

Flows
-----

All three flows reached GDS by 15:24, 84 minutes in. The derivative's route stage gave the
lines of run 18 again:

.. code-block:: text

   Global route slow: setup wns -0.974 ns, hold wns 0.010 ns
   Global route repaired slow: setup wns -0.503 ns, hold wns 0.068 ns
   Buffer chains: 295 buffers removed
   Global route without chains slow: setup wns -0.361 ns, hold wns 0.254 ns
   Global route without chains: setup tns -1.274 ns
   ECO before fast: setup wns 3.100 ns, hold wns -0.003 ns
   ECO: 8 cells added, 0 resized
   ECO: 0 routing violations
   ECO after slow: setup wns 0.359 ns, hold wns 0.278 ns
   ECO after fast: setup wns 3.101 ns, hold wns 0.025 ns

Releases 1.0 and 1.1
--------------------

.. code-block:: text

   SIGNOFF PASS orbitar_wrs: 31 passed; not applicable: frozen, levels, faults
   signoff signoff/orbitar_wrs.toml: 11 passed, 0 failed
   SIGNOFF PASS orbitar_wrs_eco1: 32 passed; not applicable: levels, faults
   signoff signoff/orbitar_wrs_eco1.toml: 11 passed, 0 failed

``lock`` passed for both. Each of the 20 figures that ``runs/signoff.csv`` records for each
release equals this run's within 0.1%: setup +0.164 ns, hold +0.064 ns (release 1.1:
+0.0635), IR drop 2.828 mV, power 101.87 and 101.88 mW. Clock pin slew is 74.5 ps, skew
0.402 ns. Both hand-off sets passed ``rebuilt``.

The derivative
--------------

The first sign-off run of the derivative (15:29 to 16:10) failed one check:

.. code-block:: text

   FAIL  record       21 of 22 items passed, 0 s
           fail excepted_endpoints: 6796, recorded as 6792 (within 0.02)
   SIGNOFF FAIL orbitar_wrs_4lane (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
   signoff signoff/orbitar_wrs_4lane.toml: 15 passed, 1 failed

Run 18 had renewed the derivative's record with ``--only slack,placement,routing,power,ir
--record``, which renews only the figures of those checks. The endpoint counts of the
``exceptions`` and ``constrained`` checks therefore stood at run 17's values (6,792
excepted, 37,921 timed), while run 18's build, rebuilt here, has 6,796 and 37,923. Which
four endpoints changed between the builds of runs 17 and 18 was not traced. Counts are
held exactly, so the check failed; the timed count lay within its 2%.

Every other check passed, and so did the fifteen own steps that ran:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        60 of 60 items passed, 404 s
   PASS  ir           2 of 2 items passed, 750 s
   PASS  drc          3 of 3 items passed, 808 s
   PASS  lvs          10 of 10 items passed, 847 s
   PASS clk_smp skew 0.442 ns at the slow corner, limit 0.6 ns (5301 sinks, 0 without an arrival)
   PASS clk_smp skew 0.279 ns at the fast corner, limit 0.6 ns (5301 sinks, 0 without an arrival)
   PASS VDD: worst clock-tree cell clkbuf_2_0_0_g_lane\[2\].lane_clk (sg13g2_buf_16) 3.07 mV, 0 over the limit, 0 missing
   PASS VSS: worst clock-tree cell clkbuf_leaf_31_g_lane\[2\].lane_clk (sg13g2_buf_16) 2.96 mV, 0 over the limit, 0 missing
   === maps-equal-VDD: passed
   === maps-equal-VSS: passed
   SCAN PASS
   RESET-X PASS 325 samples
   PASS capture_distance             256 capture flops, worst 25.1 um from the A_DOUT pin, 0 over the target of 50 um
   PASS lane_order                   median x: rotator 1791.8 um, lane 0 895.2 um (west), lane 1 1366.6 um (west), lane 2 2179.2 um (east), lane 3 2545.4 um (east), 0 on the wrong side
   worst clock to output: -1.37 ps over 208 arcs (rising_edge smp_data[52] from clk_smp rise: model 4.4945 ns, STA 4.4959 ns)
   worst clock to output: -1.30 ps over 208 arcs (rising_edge smp_data[52] from clk_smp rise: model 1.9889 ns, STA 1.9902 ns)

The other 21 recorded figures equal run 18's: setup +0.358602 ns, hold +0.025098 ns, cell
area 981,921 um2, wire 3,041,505 um, power 118.787 mW, IR drop 3.075 mV. The committed
hand-off set, made from the build of run 18, passed ``rebuilt``: the LEF and the pin order
byte for byte, the three timing models within their tolerance, and both IR maps, which
``cmp`` also found equal byte for byte to the maps of this run's ``--only ir`` pass. Clock
pin slew is 91.2 ps at the typical corner, and the mean arrival at the port registers is
3.31, 2.10 and 1.44 ns for ``clk_smp`` at the slow, typical and fast corners.

``signoff run signoff/orbitar_wrs_4lane.toml --only exceptions,constrained --record`` on
this build renewed the two counts (16:10 to 16:16), and commit c0c7993 holds them. It
changes ``runs/signoff.csv`` and documents only, no input of a flow stage. The clone was
brought forward to c0c7993, and ``make signoff-4lane THREADS=8`` ran again (16:17 to
16:48). It ran no flow stage and built no view again:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS orbitar_wrs_4lane: 31 passed; not applicable: frozen, levels, faults
   signoff signoff/orbitar_wrs_4lane.toml: 16 passed, 0 failed

The sixteen steps are the views, the ``--only ir`` pass and its maps, the sign-off run, the
skew, clock-cell drop, IR maps, the two map comparisons, the IR breakdown, tap currents,
scan shift, four-state reset, floorplan and timing-model checks. Every figure equals that
of the first sign-off run of this build. The sign-off's comparison of the RTL with the
routed netlist notes that 685 of its 18,393 compare points, bits of the interpolators'
cube products, rest on 20,000 random cycles rather than a proof.

Release 2.0 is commit c0c7993, signed off on this build.

CI
--

``.ci/run`` on a clean clone of c0c7993 with an empty home folder, a bare environment and
``THREADS=4`` passed all 16 steps (the releases' 10 and the derivative's 6, the gather
proof and its failing run among them) in 762 s, while the derivative's second sign-off
ran beside it.

``make doc/layout_4lane.png`` on this build drew the committed picture again, byte for
byte.

Antennas with drivers left out
------------------------------

``make check-antenna-strict BUILD=build/orbitar_wrs_4lane THREADS=8`` on the derivative's
GDS (16:48 to 17:19) failed:

.. code-block:: text

   Markers: 8 on 2 gate polygons
     gate ((3180.165,206.11;3180.165,206.67;3180.295,206.67;3180.295,206.11)): cumulative ratio 210.73; rules Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
     gate ((3180.165,207.71;3180.165,208.695;3180.295,208.695;3180.295,207.71)): cumulative ratio 210.73; rules Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   FAIL

Both gates lie inside the SRAM of bank 14 (placed MX at 3,079.68, 60.48 um), about 44 um
below its pins ``A_ADDR[6]`` (x 3,182.04 to 3,182.30 um) and ``A_ADDR[7]`` (3,183.06 to
3,183.32 um). ``A_ADDR[6]``'s net joins the pin by 4 um of Metal2 to Metal4 and runs to its
driver on Metal5. ``A_ADDR[7]``'s net runs 123 um on Metal3 and 20 um on Metal4 from the
pin and reaches its driver, ``place13698``, only through Metal5. The marker is therefore
most likely on ``A_ADDR[7]``'s net; it was not traced in the GDS. Run 17's GDS had no
marker, so the second global route of run 18 moved the net. The kit's deck and the
sign-off's antenna check count the driver and pass. The net was not repaired in release
2.0.

Not run here
------------

The kit's density rules (no fill). The build of run 18 was not kept, so the databases of this
run were compared with it only through the recorded figures, the hand-off set and the IR
maps, not byte for byte.
