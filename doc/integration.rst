Orbitar-WRS integration notes
=============================

These notes are for the chip team that places ``orbitar_wrs`` between the channel's host
DMA block (north) and the DAC serializer (south). The ports and registers are described in
the interface document; the floorplan, clocks and grid in the specification. Figures come
from run 10, the closing run (``runs/``), unless a line names another run.

Hand-off set
------------

The committed files in ``handoff/`` are generated from the final database by ``make
views`` and ``make handoff``, and each says so in its header (the two maps in their PNG
description). A sign-off run compares the committed LEF and Liberty files with the ones it
has just built.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``orbitar_wrs.lef``
     - Abstract: outline, signal pins with their antenna gate or diffusion area, the twelve
       TopMetal1 supply taps, obstructions on Metal1 to TopMetal1
   * - ``orbitar_wrs_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - Timing models of the ``func`` mode, one corner each
   * - ``orbitar_wrs_pins.csv``
     - Every pin with its edge, layer, centre and index along the edge, for the block and
       for the mirrored copy
   * - ``orbitar_wrs_ir_virus_VDD.png``, ``orbitar_wrs_ir_virus_VSS.png``
     - Static IR drop of each rail on the virus workload, with the worst point and the
       worst clock-tree cell

The GDS, netlists (with and without supply pins), SPEF of each corner and the SDC of each
mode are built by ``make views`` into the build folder and are not committed.

The Liberty models carry no clock uncertainty and no on-chip variation derate, so the chip
applies its own. They were written from the ``func`` constraints without the clock ports'
driving cells, because ``write_timing_model`` would count those cells into every arc. The
project's timing-model check compares their port arcs with STA on the routed block and
the same parasitics (``make check-timing-model``, within 2% or 10 ps).

Release 1.1
-----------

Release 1.1 adds the ``FORMAT`` register and offset-binary samples (interface document,
Sample format). It was made as a functional ECO on the final database of release 1.0, so
the outline, pins, supply taps and every cell of release 1.0 but the replaced logic stay
where they were. Its hand-off set is in ``handoff/release_1.1/``, beside that of release
1.0, and is built and checked in the same way (``make eco1-views``, ``make
eco1-handoff``).

At the ports nothing changes: the LEF abstract and the pin order of release 1.1 equal
those of release 1.0 byte for byte, antenna areas included. The only change visible at
the pins is in behaviour: with ``OFFSET_BINARY`` set, bit 15 of every lane is inverted and
the idle bus is 0x8000 per lane. A serializer that takes two's complement leaves the
register at its reset value and sees release 1.0's behaviour.

The timing models change because the ECO reroutes nets near the new cells, ports nets
among them. ``make compare-release-models`` compared release 1.1's committed models with
release 1.0's (run 14):

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest change of a port arc
     - Port and arc
   * - slow, 1.08 V, 125 C
     - 45.6 ps
     - ``csr_wdata[18]`` setup to ``reg_clk``
   * - typical, 1.20 V, 25 C
     - 26.1 ps
     - ``csr_wdata[18]`` setup to ``reg_clk``
   * - fast, 1.32 V, -40 C
     - 14.4 ps
     - ``csr_wdata[18]`` setup to ``reg_clk``

The sample bus moved by up to 32.9 ps at the slow corner (``smp_data[5]``), the load
stream by up to 44.4 ps (``load_data[25]`` hold), both well inside their budgets. The chip
should be timed again with the release 1.1 models.

Placement of the two copies
---------------------------

The block is a 4:1 strip, 3,417.12 x 854.28 um. The outline is frozen, because both
neighbours are fixed. The first channel's copy is placed as drawn (R0). The second
channel's copy is mirrored at the chip about its vertical axis (MY).

Mirroring changes the pins, and nothing inside the block:

- The west-edge pins (clocks, resets, trigger, scan) move to the east edge, still on
  Metal3 and at the same heights.
- The south pin order is reversed. The DAC serializer of the mirrored copy takes
  ``smp_valid`` at the east end of the bus and ``smp_data[0]`` next to it, and so on
  towards the west. ``orbitar_wrs_pins.csv`` lists each pin's position and index for
  both copies.
- The supply taps swap rails. The block's VDD tap centres are 12 um west of their VSS
  partners, so in the mirrored copy each VDD tap lies where the drawn copy has a VSS tap.

.. list-table:: Tap centres on TopMetal1 (um from the copy's own lower left corner)
   :header-rows: 1

   * - Copy
     - VDD, x
     - VSS, x
   * - Drawn (R0)
     - 563.52, 1,702.56, 2,841.60
     - 575.52, 1,714.56, 2,853.60
   * - Mirrored (MY)
     - 575.52, 1,714.56, 2,853.60
     - 563.52, 1,702.56, 2,841.60

The taps are 8 x 10 um, at y = 5.00 (south) and y = 849.28 (north) in both copies.

Supplies
--------

The chip joins each tap from a TopMetal2 strap of the same rail that passes over the
tap's centre. The block uses no TopMetal2, and the chip may route TopMetal2 anywhere over
it. Every other layer (Metal1 to TopMetal1) is the block's and is obstructed in the
abstract. The SRAMs' array supply joins ``VDD`` inside the block.

On the virus workload the block draws 101.9 mW, about 85 mA on each rail. The current of
each tap (``make tap-currents`` on the sign-off run's current files):

.. list-table::
   :header-rows: 1

   * - Rail
     - Taps fed through a stub (exact)
     - Taps on the rail's outer bar
   * - VDD
     - south: 14.4, 18.1 and 14.8 mA
     - north: 37.6 mA together
   * - VSS
     - north: 14.3, 16.8 and 13.8 mA
     - south: 39.9 mA together

A tap that reaches its rail's inner bar through a stub carries all its current through
that stub, so the current files give it exactly. The three taps on a rail's own outer bar
feed the bar directly, and the files cannot separate them, so their sum is given. The
middle taps carry the most.

The specification limits static drop to 2% per rail at 1.25 times the virus power. The
drop of the chip's grid up to the taps and the block's own drop from the taps add, so the
limit applies to their sum. The block's worst drop at the virus power is 2.83 mV on VDD
(0.24%) and 2.57 mV on VSS (0.21%), 0.29% at 1.25 times. That leaves the chip 1.71% of
the supply (20.5 mV) at 1.25 times the virus power for its own grid up to the taps. The
block's grid was budgeted at 12 mV at 1.0 times the virus power (specification, Power
grid and IR budget), which is 15 mV or 1.25% of the supply at 1.25 times. If the block's
layout changes, the chip can therefore count on 0.75% of the supply (9 mV) at 1.25 times
the virus power. A chip grid that takes more than that relies on the measured drop of
this layout.

Clocks and resets
-----------------

``clk_smp`` (115 MHz) comes from the DAC clock divider, ``reg_clk`` (25 MHz) from the host
side, and the two are asynchronous. Both resets are active low, asserted asynchronously and
released inside the block through synchronizers, so the chip need not align their release
with any clock. The clocks must run while a reset is asserted for at least four cycles of
their own domain, so that the synchronizers and the handshake settle.

The insertion delay from the clock pin to the registers, on extracted wires, as the
Liberty models give it (``min_clock_tree_path`` to ``max_clock_tree_path``, without the
clock port's driving cell):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``clk_smp``
     - 2.63 to 3.15 ns
     - 1.67 to 2.06 ns
     - 1.13 to 1.42 ns
   * - ``reg_clk``
     - 0.53 to 0.56 ns
     - 0.37 to 0.40 ns
     - 0.27 to 0.30 ns

With an ``sg13g2_buf_4`` driving the clock pin, the sign-off run measured a mean arrival at
the port registers of 2.96, 1.88 and 1.28 ns for ``clk_smp`` and 0.77, 0.50 and 0.35 ns
for ``reg_clk`` at the three corners. ``make check-skew`` puts the 4,548 ``clk_smp``
sinks within 0.402 ns of each other at the slow corner (0.244 ns at the fast corner). The
chip balances its clock tree to the block's clock pins with the Liberty figures.

After ``rst_smp_n`` the waveform memory is undefined: load it again before playback.

Timing at the ports
-------------------

Port budgets count from the mean clock arrival at the block's port registers. Every input
is assumed driven by an ``sg13g2_buf_4`` and every output loaded with 20 fF. The budget is
the time the chip may take outside the block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Modes
     - Budget outside the block
   * - Sample bus (output)
     - ``clk_smp``
     - ``func``, ``mbist``
     - 3.5 ns
   * - Load stream (both directions)
     - ``clk_smp``
     - ``func``, ``mbist``
     - 3.9 ns
   * - Trigger (input)
     - ``clk_smp``
     - ``func``, ``mbist``
     - 4.8 ns
   * - Register port (both directions)
     - ``reg_clk``
     - every mode
     - 16 ns
   * - Scan chains 0 to 6
     - ``clk_smp`` at 25 MHz
     - ``shift``
     - 4 ns
   * - Scan chain 7
     - ``reg_clk``
     - ``shift``
     - 16 ns

The ``mbist`` mode times the same paths as ``func``. In ``shift`` only the scan ports and
the register port are timed against a clock. The SDC of each mode, with these budgets
resolved on the extracted block, is in the build folder after ``make views``.

Test
----

``test_mode`` high bypasses both reset synchronizers, and ``scan_en`` high shifts the
scan chains at up to 25 MHz. In normal operation both are held low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Length (flops)
   * - 0 to 5
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk_smp``
     - 645 each
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_smp``
     - 646
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 69

The shift simulation (``make check-scan``) flushed every chain on the routed netlist with
no mismatch.

Memory BIST runs at the ``clk_smp`` frequency and is started over the register port:

1. Stop playback and wait until ``STATUS.PLAYING`` is 0.
2. Write ``CTRL.BIST_START``. ``load_ready`` falls, and the command is dropped (setting
   ``ERROR``) if playback or a start is pending.
3. Poll ``STATUS`` until ``BIST_DONE`` is 1, about 5,120 ``clk_smp`` cycles later.
4. Read ``BIST_PASS``, and ``BIST_FAIL`` for the bank of any failure.
5. Load the waveform again. Every sample of a bank that passed reads zero after BIST.

Antennas
--------

The abstract gives every input pin the gate area behind it and every output pin the
diffusion area of its driver, so that the chip's router can check and repair the nets
that cross the block's edge. Inside the block, the sign-off's antenna check
(``check_antennas`` on the routed wires) passes (run 10), and the kit's antenna deck
finds no marker in the GDS of run 11 (the same flow as run 10).

The kit's deck counts the diffusion of a net's driver as protection. A stricter copy that
counts only diodes (``make check-antenna-strict``, not part of ``make signoff``) finds one
net over its ratio in the GDS of run 11 (the same flow as run 10): ``_01193_``, from
``_48095_/Y`` to the D pin of ``g_lane[2].u_interp.diff1[15]_reg``, at a cumulative ratio
of 200.10 against 200 (197.4 of it on Metal3). Its driver joins the net on the same metals
as the gate, so the driver's diffusion is on the net while those metals are etched; the
net was not repaired in release 1.0. No input port's net is among the markers. The ECO of
release 1.1 did not touch that net, and the same check on its GDS finds it alone, at the
same ratio (run 14). After the ECO's rerouting, the timing ECO's antenna round found one
violation and repaired it.

Fill and density
----------------

The block carries filler cells in every free site, without decap cells (these break rule
M1.b). It has no metal or Activ fill. The sign-off DRC ran the kit's main and extra rule
decks on the block's GDS with no marker. The kit's density rules were not run on the
block, since they need the fill that the chip adds for the whole die. The chip's fill
must stay off the block's Metal1 to TopMetal1, or the chip must check the density of the
filled block itself.

Targets of releases 1.0 and 1.1
-------------------------------

Release 1.0 is commit 1f0cf40 and release 1.1 is commit cd79417. Release 1.0's RTL was
frozen at commit 088a8e6, its last RTL change. Later commits of release 1.0 touch only the
bench, model, flow and documents. Its outline and tap centres (see Placement of the two
copies) follow from 52% of the frozen netlist's cell and macro area at 4:1.

Release 1.0's figures are from run 14 (``runs/14-release-1.1-eco.rst``), equal to runs 10
and 12, and release 1.1's are from run 14's sign-off of the ECO build. Run 15, ``make
signoff`` from a clean checkout, gave each of them again (``runs/15-release-run.rst``). The
throughput, latency and cell rows come from the same runs' bench and synthesis.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
     - Status
   * - Static IR drop per rail, 1.25 times virus power
     - 2% (1.6% at 1.0 times)
     - VDD 0.24%, VSS 0.21% (2.83, 2.57 mV) at 101.9 mW
     - VDD 0.24%, VSS 0.21% (2.83, 2.58 mV) at 101.9 mW
     - met
   * - Drop at any clock-tree cell, same load
     - 1.5% (1.2%, 14.4 mV at 1.0 times)
     - 2.83 mV VDD, 2.56 mV VSS
     - 2.83 mV VDD, 2.56 mV VSS
     - met
   * - Setup, 1.08 V 125 C with OCV, func and mbist
     - slack >= 0
     - +0.164 ns
     - +0.164 ns
     - met
   * - Setup, shift
     - slack >= 0
     - +21.92 ns
     - +21.96 ns
     - met
   * - Hold, every mode, slow / typical / fast
     - slack >= 0
     - +0.269 / +0.151 / +0.064 ns
     - +0.269 / +0.149 / +0.064 ns
     - met
   * - Clock pin slew, typical
     - 150 ps
     - 74.5 ps
     - 74.5 ps
     - met
   * - Skew within ``clk_smp``, SRAM clock pins included
     - 0.6 ns
     - 0.402 ns slow, 0.244 ns fast
     - 0.402 ns slow, 0.243 ns fast
     - met
   * - SRAM capture flop to its ``A_DOUT`` pin
     - 50 um
     - 25.1 um worst
     - 25.1 um worst
     - met
   * - Port budgets, uncertainty, derates, drivers, loads
     - the specification's
     - ``sdc``, ``constrained``, ``exceptions`` pass
     - the same
     - met
   * - Throughput
     - one sample per lane per cycle
     - 3.0 samples per cycle at 3 lanes
     - the same
     - met
   * - Trigger to first sample
     - at most 18 cycles, the same every time
     - 14 cycles at every trigger
     - the same, in both formats
     - met
   * - Cells
     - about 32,000 (ceiling 64,000)
     - 34,747 after synthesis
     - 34,867 after synthesis of the patched RTL; the ECO adds 91 cells to release 1.0's
       layout and removes 36
     - met
   * - Starting utilization
     - 52%
     - 52% at the floorplan, 61.2% routed
     - 61.2% routed
     - met
   * - DRC, LVS
     - clean
     - 0 markers (main and extra rules), clean
     - the same
     - met
   * - Scan shift, four-state reset, on the routed netlist
     - no mismatch, no unknown output
     - 8 chains, 0 mismatches; 325 samples, none unknown
     - 8 chains (the new flop on chain 3), 0 mismatches; 325 samples, none unknown
     - met
   * - Timing models against the routed block
     - 2% or 10 ps
     - worst 1.45 ps
     - worst 1.45 ps
     - met
   * - Bench, gate simulation, coverage, mutants, equivalence
     - pass
     - pass; lines 99.5%, branches 98.0%, mutants 29 of 30 and 18 of 20
     - pass with the ``format`` run; lines 99.5%, branches 98.0%, mutants 29 of 30 and 18
       of 20
     - met

The ECO's own goals, with bounds derived from the patch before the sign-off run (run 14):

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Release 1.1
   * - Cells added
     - 95
     - 91
   * - Cells removed
     - 36
     - 36
   * - Cells moved
     - 3
     - 1 (resized by the timing ECO)
   * - Nets rerouted
     - 705
     - 473
   * - Start cells kept in place (``frozen``: ports, pins, pin order, outline, placement)
     - every one but the 37 listed
     - passed

Four-lane derivative
--------------------

The four-lane derivative (specification, Four-lane derivative) is release 1.1's function at
four lanes, 460 MS/s on ``smp_data[63:0]``, laid out afresh in an outline of its own. It
needs a new slot at the chip and is not a drop-in replacement for release 1.0. Its outline
is larger, its sample bus has 65 pins on the south edge instead of 49, and its taps lie
elsewhere. Clocks, resets, port budgets and the other pins are those of release 1.0, and
the ports and registers are described in the interface document (Orbitar-WRS interface,
Ports, Four lanes). The derivative is release 2.0. The figures below come from run 19, the
sign-off of release 2.0's clean build, whose figures equal those of the build of run 18.

Its hand-off set is in ``handoff/4lane/``, with the same files as release 1.0's:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``orbitar_wrs.lef``
     - Abstract with the derivative's outline, 209 signal pins, the twelve taps and the
       antenna areas of each pin
   * - ``orbitar_wrs_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - Timing models of the ``func`` mode, each written in a session with only its own
       corner's libraries loaded
   * - ``orbitar_wrs_pins.csv``
     - Pin order, with the centres of the drawn and the mirrored copy
   * - ``orbitar_wrs_ir_virus_VDD.png``, ``orbitar_wrs_ir_virus_VSS.png``
     - Static IR drop of each rail at the virus power, from the sign-off run's voltage files

The derivative's sign-off run holds each of these files to the one it has just built, the
maps included. Its GDS, netlists, SPEF of each corner and SDC of each mode are built by
``make lanes4`` and ``make lanes4-views`` and are not committed.

.. list-table:: Footprints
   :header-rows: 1

   * - Outline
     - Release 1.0 and 1.1
     - Four-lane derivative
   * - Die (um)
     - 3,417.12 x 854.28
     - 3,583.68 x 895.86
   * - Core (um)
     - (10.08, 60.48) to (3,407.04, 793.80)
     - (10.08, 60.48) to (3,573.60, 835.38)
   * - Sample-bus pins on the south edge
     - 49
     - 65

From trial synthesis the derivative's die was estimated at about 3,580 x 895 um, about
165 um wider and 40 um taller than release 1.0's. The derivative's RTL was frozen at commit
4ab3af9, which is release 1.0's ``rtl/`` with ``eco/format.patch`` and ``lanes4/lanes.patch``
as ``make lanes4-source`` writes it. Its first full pass (run 17) and its closure (run 18)
called for no RTL change. The die above follows from 52% of the frozen netlist's cell and
macro area (1,432,453 um2) at 4:1, and the die and the tap centres below are held in the
derivative's locked limits (``signoff/orbitar_wrs_4lane.limits.toml``).

The taps follow the same rule as release 1.0's, at x = W/6, W/2 and 5W/6 of the
derivative's die width W, with each VDD tap 6 um west of its column and each VSS tap
6 um east of it. They are 8 x 10 um TopMetal1 pins, centred at y = 5.00 um on the south
edge and at y = 890.86 um on the north edge.

.. list-table:: Tap centres of the derivative on TopMetal1 (um from the lower left corner)
   :header-rows: 1

   * - Copy
     - VDD, x
     - VSS, x
   * - Drawn (R0)
     - 591.28, 1,785.88, 2,980.48
     - 603.28, 1,797.88, 2,992.48

In a mirrored copy (MY) each tap lies at W minus its drawn x, so the rails swap places as
they do for release 1.0 (see Placement of the two copies).

The derivative draws more current than release 1.0, so the split of the 2% changes. On the
virus workload it was expected to draw about 115 to 120 mW, about 100 mA on each rail
against release 1.0's 85 mA, and it draws 118.8 mW (99.0 mA on each rail). The current of
each tap (``make tap-currents`` on the sign-off run's current files):

.. list-table::
   :header-rows: 1

   * - Rail
     - Taps fed through a stub (exact)
     - Taps on the rail's outer bar
   * - VDD
     - south: 16.2, 20.9 and 17.6 mA
     - north: 44.3 mA together
   * - VSS
     - north: 16.5, 19.4 and 16.5 mA
     - south: 46.6 mA together

As for release 1.0, the middle taps carry the most, and the taps on a rail's own outer bar
are given as their sum. The chip's drop up to the taps grows in proportion to the current. A chip grid sized to the 20.5 mV that
release 1.0 leaves to the chip (see Supplies) would therefore drop about 24 mV at the
derivative's current, the whole 2%, and the chip's grid to the derivative's taps must be
sized for the derivative's current. At 1.25 times the derivative's virus power the split
is:

.. list-table::
   :header-rows: 1

   * - Part
     - Drop at 1.25 times the virus power
   * - Limit per rail
     - 2% (24 mV)
   * - Block, measured worst rail
     - 0.32% (3.84 mV, VDD)
   * - Left to the chip for this layout
     - 1.68% (20.2 mV)
   * - Block, grid budget (12 mV at 1.0 times)
     - 1.25% (15 mV)
   * - Left to the chip for any layout of the block
     - 0.75% (9 mV)
   * - Chip grid sized to release 1.0's 20.5 mV, scaled to the derivative's current
     - About 24 mV expected, and
       23.9 mV
       at the measured current

Scan chains 0 to 6 hold the ``clk_smp`` flops, about 753 each, and chain 7 keeps the 69
``reg_clk`` flops, so a shift takes about 30 us at 25 MHz. The chain lengths of the routed
derivative are 752, 753, 753, 752, 753, 753 and 753 flops.

The insertion delay of the derivative's clocks, as its Liberty models give it for the
rising edge:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``clk_smp``
     - 3.00 to 3.44 ns
     - 1.88 to 2.21 ns
     - 1.26 to 1.54 ns
   * - ``reg_clk``
     - 0.54 to 0.56 ns
     - 0.37 to 0.40 ns
     - 0.27 to 0.30 ns

``clk_smp`` reaches the registers about 0.3 ns later than in release 1.0 at the slow
corner, because the tree spans a wider die and four lane gates. With an ``sg13g2_buf_4``
on the clock pin, the mean arrival at the port registers is 3.31, 2.10 and 1.44 ns for
``clk_smp`` and 0.80, 0.52 and 0.36 ns for ``reg_clk``. ``make check-skew`` puts the 5,301 ``clk_smp`` sinks within 0.442 ns of each other
at the slow corner (0.279 ns at the fast corner). The port budgets are release 1.0's (see
Timing at the ports).

The project's timing-model check compares the models' port arcs with STA on the routed
derivative, with the same parasitics and 20 fF on each output. The worst difference is
1.37 ps at the slow corner and 1.30 ps at the fast corner (clock to ``smp_data[52]``),
against 2% or 10 ps.

The sign-off's antenna check and the kit's antenna deck pass the derivative's GDS (run
19). The stricter copy that counts only diodes (``make check-antenna-strict``) marks two
gate polygons inside the SRAM of bank 14, at (3,180.2, 206.1 to 208.7) um under its
``A_ADDR[6]`` and ``A_ADDR[7]`` pins, at a cumulative ratio of 210.73 against 200. By the
routes, the net is most likely that of ``A_ADDR[7]``, which runs 123 um on Metal3 and
20 um on Metal4 from the SRAM pin before its driver joins it on Metal5. It was not
repaired in release 2.0. No input port's net is among the markers.

Release 2.0 was signed off in run 19 with these figures, from that run's build of commit
9120154 unless the run column names another:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.0
     - Run
     - Status
   * - Static IR drop per rail, 1.25 times virus power
     - 2% (1.6% at 1.0 times)
     - VDD 0.32%, VSS 0.31% (3.07, 2.96 mV at 1.0 times) at 118.8 mW
     - 18, 19
     - met
   * - Drop at any clock-tree cell, same load
     - 1.5% (1.2%, 14.4 mV at 1.0 times)
     - 3.07 mV VDD, 2.96 mV VSS
     - 18, 19
     - met
   * - Setup, slow corner with OCV, func and mbist
     - slack >= 0 (+0.10 ns aimed for the chip's changes)
     - +0.359 ns
     - 18, 19
     - met
   * - Setup, typical and fast corners
     - slack >= 0
     - +2.787, +3.120 ns
     - 18, 19
     - met
   * - Setup, shift
     - slack >= 0
     - +22.13 ns
     - 18, 19
     - met
   * - Hold, every mode, slow / typical / fast
     - slack >= 0 (+0.02 ns aimed)
     - +0.278 / +0.151 / +0.025 ns
     - 18, 19
     - met
   * - Placed setup, slow corner, before the clock tree
     - within 5% of the period (-0.43 ns)
     - -0.097 ns
     - 16
     - met
   * - Clock pin slew, typical
     - 150 ps
     - 91.2 ps
     - 19
     - met
   * - Skew within ``clk_smp``, SRAM clock pins included
     - 0.6 ns
     - 0.442 ns slow, 0.279 ns fast
     - 18, 19
     - met
   * - SRAM capture flop to its ``A_DOUT`` pin
     - 50 um
     - 25.1 um worst
     - 19
     - met
   * - Port budgets, uncertainty, derates, drivers, loads
     - the specification's
     - ``sdc``, ``constrained``, ``exceptions`` pass
     - 19
     - met
   * - Throughput
     - four lanes, one sample per lane per cycle
     - 4 lanes, 4.0 samples per cycle
     - 19
     - met
   * - Trigger to first sample
     - at most 18 cycles, the same every time
     - 14 cycles at every trigger
     - 19
     - met
   * - Cells
     - ceiling 64,000 (96,000 allowed after synthesis)
     - 45,342 after synthesis
     - 19
     - met
   * - Starting utilization
     - 52%
     - 51.87% at the floorplan
     - 19
     - met
   * - Regions after scan, tree and repair
     - about 60%
     - lanes 44.5 to 50.7%, centre 49.5%, macro bands 31.6 to 39.9% placed
     - 16, 19
     - met
   * - Lane order
     - lanes 0 and 1 west of the rotator, 2 and 3 east
     - 895, 1,367 / rotator 1,792 / 2,179, 2,545 um
     - 19
     - met
   * - Outline and taps
     - the locked die and twelve tap centres
     - 3,583.68 x 895.86 um, taps as locked
     - 19
     - met
   * - DRC, LVS, antennas
     - clean
     - 0 markers, clean, 0 nets; the stricter antenna copy with drivers left out marks one net at 210.73 against 200 (open item)
     - 19
     - met by the kit's rules
   * - Scan shift, four-state reset, on the routed netlist
     - no mismatch, no unknown output
     - 8 chains, 0 mismatches; 325 samples, none unknown
     - 19
     - met
   * - Timing models against the routed block
     - 2% or 10 ps
     - worst 1.37 ps
     - 18, 19
     - met
   * - Bench, gate simulation, coverage, mutants, equivalence
     - pass
     - pass; lines 99.5%, branches 98.0%, mutants 28 of 30 and 18 of 20
     - 19
     - met
   * - Hand-off set against its build
     - equal (Liberty within 1% or 0.5 ps)
     - ``rebuilt`` passes for the LEF, three models, pin order and both maps
     - 19
     - met

What the chip sees of the derivative differs from releases 1.0 and 1.1 in these items:

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 and 1.1
     - Four-lane derivative
   * - Throughput
     - 345 MS/s, three lanes
     - 460 MS/s, four lanes
   * - Sample bus
     - ``smp_data[47:0]``
     - ``smp_data[63:0]``, 16 more pins at the east end of the south opening
   * - ``ID`` register
     - 0x57520003
     - 0x57520004
   * - ``FORMAT`` register
     - release 1.1 only
     - present
   * - Outline, taps, pin centres
     - those of release 1.0
     - its own (tables above)
   * - Virus power, current per rail
     - 101.9 mW, 85 mA
     - 118.8 mW, 99.0 mA
   * - Setup slack at the slow corner
     - +0.164 ns
     - +0.359 ns
   * - Hold slack at the fast corner
     - +0.064 ns
     - +0.025 ns

Clocks, resets, modes, the scan ports, the load stream, the register port and its timing
are the same as release 1.1's.

Release 2.1
-----------

Release 2.1 is release 2.0 with 31 SRAM input nets rerouted, a metal-only ECO on release
2.0's final database. In release 2.0 these nets left the SRAM pin on Metal2 to Metal4 and
reached their driver only on Metal5, so the gates behind the pin had no diffusion on their
net while the lower metals were etched. One of them, bank 14's ``A_ADDR[7]``, stood at a
cumulative ratio of 210.73 against 200 under the kit's antenna deck with drivers left out.
The kit's deck and the sign-off's antenna check passed it, because they count the driver
whatever layer joins it. Each of the 31 nets now runs on Metal2 and Metal3 only and joins
its driver there, and the stricter deck finds no marker in release 2.1's GDS (run 20). The
worst of any SRAM input net, counted as that deck counts it, is now about 152 (bank 7's
``A_ADDR[6]``, untouched).

No cell was added, removed, moved or resized, so every base layer, the outline, the pins
and the taps are release 2.0's. The chip team must replace:

.. list-table::
   :header-rows: 1

   * - File
     - Release 2.1
   * - GDS
     - replace: Metal2 to Metal5 and their vias differ on the 31 nets
   * - Liberty models, three corners
     - replace with ``handoff/release_2.1/``: port arcs moved by at most 0.82 ps (slow),
       0.47 ps (typical) and 0.27 ps (fast)
   * - Virus IR maps
     - replace with ``handoff/release_2.1/``
   * - SPEF and SDC
     - replace with those of ``make lanes4-eco1-views``: the SPEF differs on the rerouted
       nets, and the SDC's port budgets refer to a register clock pin that is chosen on
       the new parasitics
   * - Netlists, LEF abstract and pin order
     - keep release 2.0's (``handoff/4lane/`` for the abstract and pin order): release
       2.1's equal them byte for byte

The chip's timing should be run again with the new models, though no port arc moved by
more than 1 ps. Inside the block, hold slack at the slow and typical corners fell from
+0.278 and +0.151 ns to +0.245 and +0.129 ns, on bank 14's rerouted ``A_ADDR[6]``, whose
slower input slew raises the SRAM's hold time. Every other sign-off figure equals release
2.0's to within 1 ps or 0.01% (run 21).

Release 2.1's targets, from run 21's build of commit 2b9e614 signed off at 7366caa. Where
the run column names run 16 or 19, the figure comes from release 2.0's placement or
synthesis, which the ECO kept (runs 16 and 19 are commits 4ab3af9 and 9120154).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.1
     - Run
     - Status
   * - Static IR drop per rail, 1.25 times virus power
     - 2% (1.6% at 1.0 times)
     - VDD 0.32%, VSS 0.31% (3.07, 2.96 mV at 1.0 times) at 118.8 mW
     - 21
     - met
   * - Drop at any clock-tree cell, same load
     - 1.5% (1.2%, 14.4 mV at 1.0 times)
     - 3.07 mV VDD, 2.96 mV VSS
     - 21
     - met
   * - Setup, slow corner with OCV, func and mbist
     - slack >= 0 (+0.10 ns aimed for the chip's changes)
     - +0.359 ns
     - 21
     - met
   * - Setup, typical and fast corners
     - slack >= 0
     - +2.787, +3.119 ns
     - 21
     - met
   * - Setup, shift
     - slack >= 0
     - +22.13 ns
     - 21
     - met
   * - Hold, every mode, slow / typical / fast
     - slack >= 0 (+0.02 ns aimed)
     - +0.245 / +0.129 / +0.025 ns
     - 21
     - met
   * - Placed setup, slow corner, before the clock tree
     - within 5% of the period (-0.43 ns)
     - -0.097 ns
     - 16
     - met
   * - Clock pin slew, typical
     - 150 ps
     - 91.2 ps
     - 21
     - met
   * - Skew within ``clk_smp``, SRAM clock pins included
     - 0.6 ns
     - 0.442 ns slow, 0.279 ns fast
     - 21
     - met
   * - SRAM capture flop to its ``A_DOUT`` pin
     - 50 um
     - 25.1 um worst
     - 21
     - met
   * - Port budgets, uncertainty, derates, drivers, loads
     - the specification's
     - ``sdc``, ``constrained``, ``exceptions`` pass
     - 21
     - met
   * - Throughput
     - four lanes, one sample per lane per cycle
     - 4 lanes, 4.0 samples per cycle
     - 21
     - met
   * - Trigger to first sample
     - at most 18 cycles, the same every time
     - 14 cycles at every trigger
     - 21
     - met
   * - Cells
     - ceiling 64,000 (96,000 allowed after synthesis)
     - 45,342 after synthesis
     - 19, 21
     - met
   * - Starting utilization
     - 52%
     - 51.87% at the floorplan
     - 19
     - met
   * - Regions after scan, tree and repair
     - about 60%
     - lanes 44.5 to 50.7%, centre 49.5%, macro bands 31.6 to 39.9% placed
     - 16, 19
     - met
   * - Lane order
     - lanes 0 and 1 west of the rotator, 2 and 3 east
     - 899, 1,369 / rotator 1,777 / 2,184, 2,551 um, medians on the routed database
     - 21
     - met
   * - Outline and taps
     - the locked die and twelve tap centres
     - 3,583.68 x 895.86 um, taps as locked
     - 21
     - met
   * - DRC, LVS, antennas
     - clean
     - 0 markers, clean, 0 nets; 0 markers under the kit's deck with drivers left out
     - 21
     - met
   * - Scan shift, four-state reset, on the routed netlist
     - no mismatch, no unknown output
     - 8 chains, 0 mismatches; 325 samples, none unknown
     - 21
     - met
   * - Timing models against the routed block
     - 2% or 10 ps
     - worst 1.36 ps
     - 21
     - met
   * - Bench, gate simulation, coverage, mutants, equivalence
     - pass
     - pass; lines 99.5%, branches 98.0%, mutants 28 of 30 and 18 of 20
     - 21
     - met
   * - Hand-off set against its build
     - equal (Liberty within 1% or 0.5 ps)
     - ``rebuilt`` passes for release 2.0's LEF and pin order and release 2.1's models and
       maps
     - 21
     - met
   * - The ECO's own goals
     - no cell added, removed, resized or moved; at most the 31 listed nets rerouted
     - 0 cells; 31 nets; base layers, netlist and placement as release 2.0's (``frozen``)
     - 21
     - met

Release 2.2
-----------

Release 2.2 mends the register port's crossing, a functional ECO on release 2.1's final
database. In releases 1.0 to 2.1 a register read that the assertion of ``rst_smp_n``
catches at the edge performing it can be acknowledged with a word that no register held
(the previous access's data, or a mix of reset values and the values before the reset).
The crossing took the synchronized reset into the acknowledge's D input and the read data's
load enable, and in release 2.1's layout the reset tree reaches the acknowledge 3.8 ns
after it can change the read data (slow corner). A reset asserted while the host polls
a register back to back falls in that window with a probability of about the window over
the access's length, 3.8 ns in some 480 ns, or 1 in 130. In release 2.2 the crossing takes the reset through one flop that the
pin clears ahead of the reset synchronizer (specification, Register port crossing), so a
read is acknowledged with the data before the reset or performed after it. Nothing else
changes at the ports or registers.

The ECO added that flop, a chain of five buffers from the ``rst_smp_n`` input buffer to it
and three hold buffers, and the router rewired 133 nets near them. No cell was removed,
moved or resized, and the outline, pins and taps are release 2.1's. The chip team must
replace:

.. list-table::
   :header-rows: 1

   * - File
     - Release 2.2
   * - GDS
     - replace
   * - Liberty models, three corners
     - replace with ``handoff/release_2.2/``. The recovery arc of ``rst_smp_n`` now
       comes from the new flop at the end of the buffer chain: -1.36, -0.96 and -0.76 ns
       at the slow, typical and fast corners, against -2.80, -1.81 and -1.28 ns. Any
       other port arc moved by at most 25.1 ps (``load_addr[2]``, slow)
   * - Virus IR maps
     - replace with ``handoff/release_2.2/``
   * - Netlists, SPEF and SDC
     - replace with those of ``make lanes4-eco2-views``
   * - LEF abstract and pin order
     - keep release 2.0's (``handoff/4lane/``): release 2.2's equal them byte for byte

The release of ``rst_smp_n`` needs no new care. The new flop's D input is the
synchronized reset, which is still low when the pin releases the flop, so its recovery
arc cannot upset it. It only marks the path that the chip's timing of the reset pin
already covers.

Release 2.2's targets, from the sign-off of its development build (run 22) and run 23's
clean ``make signoff`` of commit ddaff0a brought forward to 7831101. Where the run column
names run 16 or 19, the figure comes from release 2.0's placement or synthesis, which both
ECOs kept (runs 16 and 19 are commits 4ab3af9 and 9120154).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.2
     - Run
     - Status
   * - Static IR drop per rail, 1.25 times virus power
     - 2% (1.6% at 1.0 times)
     - VDD 0.32%, VSS 0.31% (3.07, 2.96 mV at 1.0 times) at 118.8 mW
     - 22, 23
     - met
   * - Drop at any clock-tree cell, same load
     - 1.5% (1.2%, 14.4 mV at 1.0 times)
     - 3.07 mV VDD, 2.96 mV VSS
     - 22, 23
     - met
   * - Setup, slow corner with OCV, func and mbist
     - slack >= 0 (+0.10 ns aimed for the chip's changes)
     - +0.358 ns
     - 22, 23
     - met
   * - Setup, typical and fast corners
     - slack >= 0
     - +2.788, +3.120 ns
     - 22, 23
     - met
   * - Setup, shift
     - slack >= 0
     - +22.13 ns
     - 22, 23
     - met
   * - Hold, every mode, slow / typical / fast
     - slack >= 0 (+0.02 ns aimed)
     - +0.245 / +0.129 / +0.050 ns
     - 22, 23
     - met
   * - Placed setup, slow corner, before the clock tree
     - within 5% of the period (-0.43 ns)
     - -0.097 ns
     - 16
     - met
   * - Clock pin slew, typical
     - 150 ps
     - 91.2 ps
     - 22, 23
     - met
   * - Skew within ``clk_smp``, SRAM clock pins included
     - 0.6 ns
     - 0.445 ns slow, 0.280 ns fast
     - 23
     - met
   * - SRAM capture flop to its ``A_DOUT`` pin
     - 50 um
     - 25.1 um worst
     - 23
     - met
   * - Port budgets, uncertainty, derates, drivers, loads
     - the specification's
     - ``sdc``, ``constrained``, ``exceptions`` pass
     - 22, 23
     - met
   * - Throughput
     - four lanes, one sample per lane per cycle
     - 4 lanes, 4.0 samples per cycle
     - 22, 23
     - met
   * - Trigger to first sample
     - at most 18 cycles, the same every time
     - 14 cycles at every trigger
     - 22, 23
     - met
   * - Register read racing ``rst_smp_n``
     - the data before the reset, or none until it ends
     - 14 races, none failed
     - 22, 23
     - met
   * - Reset order at the register port crossing
     - the acknowledge first, by its setup and the read data's hold
     - +0.278 ns slow, +0.108 ns fast (release 2.1: -3.807, -1.421 ns)
     - 23
     - met
   * - Cells
     - ceiling 64,000 (96,000 allowed after synthesis)
     - 45,447 after synthesis
     - 22, 23
     - met
   * - Starting utilization
     - 52%
     - 51.89%, release 2.2's synthesis in release 2.0's core
     - 23
     - met
   * - Regions after scan, tree and repair
     - about 60%
     - lanes 44.5 to 50.7%, centre 49.5%, macro bands 31.6 to 39.9% placed
     - 16, 19
     - met
   * - Lane order
     - lanes 0 and 1 west of the rotator, 2 and 3 east
     - 899, 1,369 / rotator 1,777 / 2,184, 2,551 um, medians on the routed database
     - 23
     - met
   * - Outline and taps
     - the locked die and twelve tap centres
     - 3,583.68 x 895.86 um, taps as locked
     - 22, 23
     - met
   * - DRC, LVS, antennas
     - clean
     - 0 markers, clean, 0 nets; 0 markers under the kit's deck with drivers left out
     - 22, 23
     - met
   * - Scan shift, four-state reset, on the routed netlist
     - no mismatch, no unknown output
     - 8 chains, 0 mismatches; 325 samples, none unknown
     - 23
     - met
   * - Timing models against the routed block
     - 2% or 10 ps
     - worst 1.37 ps
     - 23
     - met
   * - Bench, gate simulation, coverage, mutants, equivalence
     - pass
     - pass; lines 99.5%, branches 98.0%, mutants 28 of 30 and 18 of 20
     - 22, 23
     - met
   * - Hand-off set against its build
     - equal (Liberty within 1% or 0.5 ps)
     - ``rebuilt`` passes for release 2.0's LEF and pin order and release 2.2's models and maps
     - 22, 23
     - met
   * - The ECO's own goals
     - at most 9 cells added, none removed, resized or moved, at most 142 nets rerouted
     - 9 cells added; 138 nets; outline, pins, placement and clock tree as release 2.1's but the new flop (``frozen``)
     - 22, 23
     - met

Release 2.3
-----------

Release 2.3 mends the register port's crossing again, a functional ECO on release 2.2's
final database. In releases 1.0 to 2.2 an access that waits through a ``clk_smp`` reset
can be performed with the address and data that the host drives during its own reset:
the holding registers loaded whenever the ``reg_clk`` side was idle, and ``rst_reg_n``
made it idle at once, while the ``clk_smp`` side's copy of the request was still high. A
host that is reset while the block leaves its own reset could so write a register that
it never addressed. In release 2.3 the holding registers load only at the edge where the
request rises, from an enable that ``rst_reg_n`` reaches only through flops, and only
once a copy of the ``clk_smp`` side's request, sent back through a third synchronizer, has
fallen (specification, Register port crossing). Nothing else changes at the ports or
registers, and an access takes as many cycles as before.

The ECO added four flops with a tie cell each, three gates and one hold buffer, and the
router rewired 70 nets near them. No cell was removed, moved or resized, and the outline,
pins and taps are release 2.2's. The chip team must replace:

.. list-table::
   :header-rows: 1

   * - File
     - Release 2.3
   * - GDS
     - replace
   * - Liberty models, three corners
     - replace with ``handoff/release_2.3/``. The setup arc of ``csr_req`` grows by
       268 ps, 156 ps and 95 ps at the slow, typical and fast corners, since the pin now
       also feeds a gate in front of the new ``pin_q``. Any other port arc moved by at
       most 54.6 ps (``csr_addr[4]`` hold, slow)
   * - Virus IR maps
     - replace with ``handoff/release_2.3/``
   * - Netlists, SPEF and SDC
     - replace with those of ``make lanes4-eco3-views``
   * - LEF abstract and pin order
     - keep release 2.0's (``handoff/4lane/``): release 2.3's equal them byte for byte

Clocks, resets, modes, the scan ports, the load stream and the register port's protocol
are the same as release 1.1's. Scan chain 7 is four flops longer (73).
