Runs
====

One row per run that decided something. Timing is at the slow corner in func mode; hold
is the worst hold slack at the stage reached. Area is cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`01-lanes-synthesis`
     - 805377d
     - synthesis, three to five lanes
     -
     -
     -
     -
     -
     - 1,268,284 at three lanes
   * - :doc:`02-placement`
     - 4f13fec
     - detailed placement
     - -0.127
     - -0.676
     - -0.430 (ideal clocks)
     - not routed
     - not run
     - 1,289,650 (synthesis)
   * - :doc:`03-virus-fraction`
     - 13e5c2e
     - interpolator netlist, power per start fraction
     -
     -
     -
     -
     -
     - 119,739 (one interpolator)
   * - :doc:`04-verification-checks`
     - f236acc
     - RTL and stitched placement: mutants, reset, scan
     -
     -
     -
     -
     -
     -
   * - :doc:`05-first-full-pass`
     - a5c9d54 and back-end scripts
     - GDS, full sign-off
     - -0.025
     - -0.025
     - -0.117 (fast)
     - 0
     - 0
     - 1,521,944
   * - :doc:`06-second-full-pass`
     - ba1cd52
     - GDS, full sign-off
     - -0.125
     - -0.384 (6 endpoints)
     - -0.109 (fast)
     - 0
     - 140
     - 1,538,453
   * - :doc:`07-clock-tree-and-fences`
     - b41646d, then fc0a3b5
     - clock tree
     - +0.060
     - 0
     - +0.146 (fast)
     - not routed
     - not run
     - 1,519,863 (design area)
   * - :doc:`08-capture-flops-and-clock-slew`
     - 98d3440
     - GDS, full sign-off
     - +0.164
     - 0
     - +0.064 (fast)
     - 0
     - 0
     - 1,524,541
   * - :doc:`09-timing-eco`
     - 6e3412d build, then f748bf0 and b82d0d4
     - ECO on a routed database
     - -0.050
     - -0.050
     - +0.052 (fast)
     - 0
     - 0 (router)
     - not measured
   * - :doc:`10-closing-run`
     - f748bf0 to 44ba8e3
     - GDS, full sign-off, SIGNOFF PASS
     - +0.164
     - 0
     - +0.064 (fast)
     - 0
     - 0
     - 1,524,542
   * - :doc:`11-release-run`
     - 44ba8e3, clean checkout
     - GDS, sign-off stopped with its session before DRC and own checks, no verdict
     - +0.164
     - 0
     - +0.064 (fast)
     - 0
     - not run to the end
     - 1,524,542
   * - :doc:`12-release-run`
     - 1f0cf40 (release 1.0), clean checkout
     - GDS, full sign-off, SIGNOFF PASS
     - +0.164
     - 0
     - +0.064 (fast)
     - 0
     - 0
     - 1,524,542
   * - :doc:`13-script-refactor`
     - 5a7288d, on run 12's build
     - views, full sign-off and own checks, SIGNOFF PASS
     - +0.164
     - 0
     - +0.064 (fast)
     - 0
     - 0
     - 1,524,542
   * - :doc:`14-release-1.1-eco`
     - 9a3d154 to 7d36bb3
     - release 1.0 rebuilt and signed off, SIGNOFF PASS; release 1.1 ECO to GDS, SIGNOFF PASS (figures: 1.0 / 1.1)
     - +0.164 / +0.164
     - 0 / 0
     - +0.064 / +0.064 (fast)
     - 0 / 0
     - 0 / 0
     - 1,524,542 / 1,525,134
   * - :doc:`15-release-run`
     - c45dea6 brought forward to cd79417, clean checkout
     - both releases to GDS, full sign-off of each, SIGNOFF PASS (figures: 1.0 / 1.1)
     - +0.164 / +0.164
     - 0 / 0
     - +0.064 / +0.064 (fast)
     - 0 / 0
     - 0 / 0
     - 1,524,542 / 1,525,134
   * - :doc:`16-four-lane-placement`
     - 590d75d with the derivative's changes, then 4ab3af9
     - four-lane derivative: bench, synthesis, floorplan, detailed placement
     - -0.097
     - -0.881
     - -0.453 (ideal clocks)
     - not routed
     - not run
     - 1,432,453 (synthesis)
   * - :doc:`17-four-lane-first-pass`
     - 4ab3af9, ECO again at ba8eb41
     - four-lane derivative to GDS, full sign-off, SIGNOFF PASS, own checks 11 of 11
     - +0.008
     - 0
     - +0.021 (fast)
     - 0
     - 0
     - 1,708,737
   * - :doc:`18-four-lane-setup-margin`
     - 09afd18
     - four-lane derivative: buffer chains removed before detailed routing, to GDS; sign-off slack, placement, routing, power and IR
     - +0.359
     - 0
     - +0.025 (fast)
     - 0
     - not run (router 0)
     - 1,706,870
   * - :doc:`19-release-2.0-run`
     - 9120154, clean checkout, derivative signed off at c0c7993
     - all three configurations to GDS, full sign-off of each; releases 1.0 and 1.1 SIGNOFF PASS, release 2.0 SIGNOFF PASS with ``--release`` (figures: 1.0 / 1.1 / 2.0)
     - +0.164 / +0.164 / +0.359
     - 0 / 0 / 0
     - +0.064 / +0.064 / +0.025 (fast)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 1,524,542 / 1,525,134 / 1,706,870
   * - :doc:`20-release-2.1-antenna-eco`
     - 2b9e614 and 5898afb, on run 19's database of release 2.0
     - release 2.1: 31 SRAM input nets rerouted on Metal2 and Metal3, final and GDS; stricter antenna deck 0 markers (release 2.0: 2); sign-off's ``routing``, ``lvs``, ``frozen`` and ``antenna`` pass
     - +0.359
     - 0
     - +0.025 (fast)
     - 0
     - 0 (router), ``routing`` 0
     - 1,706,870
   * - :doc:`21-release-2.1-run`
     - 2b9e614, clean checkout, brought forward to 5898afb, dcee677, 7366caa and 063637c
     - all four configurations to GDS, full sign-off of each; releases 1.0, 1.1 and 2.0 SIGNOFF PASS, release 2.1 SIGNOFF PASS with ``--release`` in a run of its own, then all four in a second ``make signoff`` (figures: 1.0 / 1.1 / 2.0 / 2.1)
     - +0.164 / +0.164 / +0.359 / +0.359
     - 0 / 0 / 0 / 0
     - +0.064 / +0.064 / +0.025 / +0.025 (fast)
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
     - 1,524,542 / 1,525,134 / 1,706,870 / 1,706,870
   * - :doc:`22-release-2.2-reset-eco`
     - 74f8dfb to 7831101, on a build of release 2.1 made from an empty folder
     - release 2.2: the register port crossing takes the reset through ``run_q``, one flop, five buffers and three hold buffers added, final and GDS; race bench 14 of 14 (release 2.1: 12 failed); reset order +0.278 / +0.108 ns (release 2.1: -3.807 / -1.421); SIGNOFF PASS with ``--record``
     - +0.358
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 1,707,055
   * - :doc:`23-release-2.2-run`
     - ddaff0a, clean checkout, brought forward to 7831101
     - releases 2.0, 2.1 and 2.2 to GDS, byte for byte as run 22; release 2.2 SIGNOFF PASS with ``--release`` (32 checks), own steps 20 of 20; CI 11 of 11
     - +0.358
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 1,707,055
   * - :doc:`24-release-2.3-hold-eco`
     - ce6946b to 5c5c356, on release 2.2's development build of run 22
     - release 2.3: the holding registers load only at the rising request, from an enable of flops without reset, once ``seen_sync`` is low; four flops, four tie cells, three gates and one hold buffer added, final and GDS; holding bench 246 of 246 (release 2.2: 114 failed); SIGNOFF PASS with ``--record``, own steps 23 of 23
     - +0.359
     - 0
     - +0.055 (fast)
     - 0
     - 0
     - 1,707,387
   * - :doc:`25-release-2.3-run`
     - 00f6728, clean checkout, brought forward to 7ca631b
     - releases 2.0 to 2.3 to GDS, DEFs and netlists byte for byte as runs 22 and 24; release 2.3 SIGNOFF PASS with ``--release`` (32 checks), own steps 23 of 23; CI 14 of 14
     - +0.359
     - 0
     - +0.055 (fast)
     - 0
     - 0
     - 1,707,387
