Orbitar-WRS specification
=========================

Orbitar-WRS is a direct-digital waveform resampler for one channel of a two-channel
arbitrary waveform generator. It plays 16-bit samples out of sixteen SRAM banks at a
programmable fractional step, interpolates each output sample with a cubic Lagrange Farrow
filter, and hands ``LANES`` samples per ``clk_smp`` cycle to the DAC serializer on its
south edge. The first synthesis set ``LANES`` to 3 (see the run records), so at 115 MHz the
block delivers 345 MS/s on a 48-bit sample bus. The block is one flat
hardened partition, ``orbitar_wrs``, in IHP SG13G2. Each channel of the product holds one
copy, and the second copy is mirrored at the chip.

What the ports and registers do is in the interface document (Orbitar-WRS interface). This
document explains how the block does it, and derives the main sizes and margins.

Data flow
---------

The host first fills the waveform memory over the load stream and writes the sequence
table over the register port. ``START`` then begins playback. Every cycle the phase
accumulator advances by ``LANES`` steps, and the lane address generators place each lane's
position behind it. Together the lanes need a window of at most 12 consecutive samples in
playback order. Because sample ``n`` lives in bank ``n mod 16``, any 16 consecutive samples
sit in 16 different banks, so one read of every bank per cycle serves all lanes. The
gather crossbar puts the 16 words back into playback order and hands each lane its four
taps. Each lane's interpolator then forms the output sample.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Waveform memory
     - ``wrs_bank`` (x16)
     - One ``RM_IHPSG13_1P_512x16_c2_bm_bist`` with ``A_DLY`` tied to 1, its address and
       write registers, its read capture register and its read transport register.
   * - Segment sequencer
     - ``wrs_sequencer``
     - The 16-entry sequence table in flops, the play cursor, and two resolved segment
       descriptors ahead of the phase loop.
   * - Phase accumulator
     - ``wrs_phase``
     - The phase register, the segment wrap in one cycle, the play state and the trigger
       edge.
   * - Lane address generators
     - ``wrs_lane_addr``
     - Lane offsets and fractions, then the 16 bank row addresses.
   * - Gather crossbar
     - ``wrs_gather``
     - Rotates the 16 bank words into playback order, applies the stretch-edge rules and
       selects each lane's four taps.
   * - Interpolator
     - ``wrs_interp`` (x ``LANES``)
     - The Farrow cubic Lagrange interpolator.
   * - Register file and crossing
     - ``wrs_csr``, ``wrs_csr_sync``
     - The register map in ``clk_smp``. The four-phase handshake to ``reg_clk``.
   * - Load interface
     - ``wrs_load``
     - Pin registers of the load stream and the two bank writes per word.
   * - Memory BIST
     - ``wrs_mbist``
     - March C- on all banks at once through the macros' BIST ports.
   * - Wrappers
     - ``wrs_clock_gate``, ``wrs_sync``, ``wrs_reset_sync``
     - ``sg13g2_slgcp_1`` with its test enable. Two-flop synchronizer. Reset synchronizer
       with a test bypass.

Pipeline
--------

The table counts ``clk_smp`` edges from the edge that samples ``trig`` high. Each row names
the result registered at that edge.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register
     - Notes
   * - 0
     - ``trig`` pin register
     - Placed at the west pins.
   * - 1
     - Play state, phase
     - The rising edge is ``trig_q & ~trig_qq``. The waiting segment's descriptor and its
       start phase are loaded before the trigger, so the first word's phase is ready.
   * - 2
     - Lane offsets, fractions, window base
     - One adder and one compare per lane.
   * - 3
     - Bank row addresses and read enables
     - In ``wrs_bank``, wired to the macro pins.
   * - 4
     - SRAM read
     - The macro samples its inputs. Data out 6.3 ns after the clock at the slow corner.
   * - 5
     - Read capture
     - Beside each macro, with no logic between ``A_DOUT`` and the flop.
   * - 6
     - Read transport
     - Near the centre, up to 1.8 mm of wire away.
   * - 7
     - Rotated window
     - 16-way barrel rotate of 16-bit words.
   * - 8
     - Lane taps
     - Stretch-edge substitution, then lane ``k`` picks 4 of the first ``2k + 4`` words.
   * - 9, 10
     - Farrow coefficients
     - ``d1`` to ``d3`` at edge 9, the constant 4/6 as shifts and adds at edge 10.
       ``m2`` and ``m3`` are formed from edge 3 on, beside the data.
   * - 11, 12
     - Products
     - ``c1*m``, ``c2*m2``, ``c3*m3`` as two-stage multipliers.
   * - 13
     - Sum, round, saturate
     -
   * - 14
     - Output register
     - At the south pins. ``smp_valid`` is high after this edge. From release 1.1 an
       exclusive-OR ahead of each lane's bit-15 flop applies ``FORMAT.OFFSET_BINARY``.

The trigger latency is therefore 14 cycles, against the limit of 18, and it is the same at
every trigger because nothing between the trigger and the output waits on a condition.

Positions and segments
----------------------

Positions are unsigned fixed point with a 14-bit whole part and a 19-bit fraction. The
14th bit is the wrap bit. A segment may run past sample 8,191, so its end, start plus
length, can reach 16,368, and the whole part holds it without folding. Only the bank
address drops the wrap bit (``n mod 8192``). Every segment starts and ends on a multiple of
16, so descriptors hold block numbers.

A segment descriptor holds ``start`` (block), ``final`` (its last block, start plus
length minus one, in 10 bits), ``wait`` (this segment begins a stretch after a trigger),
``last`` (no segment: the sequence ends before it) and the entry number for ``STATUS``.
The table stores each length as length minus one in 9 bits.

The sequencer keeps a cursor (entry, plays left, first play) and resolves one descriptor
per cycle into a two-entry queue, ``next`` and ``after``. At ``START`` it loads the cursor
from ``START_ENTRY``, resolves the current segment and fills the queue, a few cycles in
all. When the phase loop consumes ``next``, ``after`` moves up and the cursor refills
``after`` in the same edge, so a boundary can be crossed in every cycle. With 10 samples
per cycle at five lanes and 16-sample segments, boundaries can come in consecutive cycles.

Phase loop
~~~~~~~~~~

Let ``P`` be the phase (the position of lane 0), ``E`` the current segment's end, ``S'`` the
next segment's start, and ``Q = LANES * STEP``. Each playing cycle forms ``sum = P + Q``.

* ``sum < E``: ``P`` becomes ``sum``.
* ``sum >= E`` and ``next`` is a normal segment: ``P`` becomes ``sum - E + S'``, the current
  segment becomes ``next``, and the previous-sample row becomes that of ``E - 1``.
* ``sum >= E`` and ``next`` waits or is ``last``: this word ends the stretch. The block
  either stops or waits with ``P`` preset to ``16*start + START_FRAC`` of the waiting
  segment.

``P`` always lies below ``E``, and ``Q`` is below one block (at most 10 samples), so the
sum can reach ``E`` only while ``P`` is in the segment's final block, and then only by a
carry out of the low 23 bits (4 bits of sample within the block and 19 of fraction). The
compare therefore reduces to that carry ANDed with "``P`` is in the final block", a 10-bit
equality that is ready early. On a crossing, the low 23 bits of the sum are already the
position inside the next segment's first block, so the new phase is ``S'`` followed by those
bits, with no subtraction. The loop is a 23-bit add, a 10-bit increment and a 3-input mux
in one cycle, all from registers. Descriptors therefore carry the final block
(``start + length - 1``) rather than the end. Because at most one boundary is crossed
per cycle and a crossing leaves the wrap bit clear, ``sum`` never needs more than the
14-bit whole part.

Lane addressing
~~~~~~~~~~~~~~~

Lane ``k`` sits at ``P + k * STEP``. With ``base`` the whole part of ``P``, its tap offset
``o_k`` is the whole part of ``P + k*STEP`` minus ``base`` (0 to ``2k``), and ``m_k`` is the
top 12 bits of its fraction. If the stretch ends this word (``sum >= E`` and ``next`` waits
or is last) and ``P + k*STEP`` reaches ``E``, the lane holds: ``o_k = E - 1 - base`` and
``m_k = 0``.

The window is the 16 positions ``base - 1`` to ``base + 14`` in playback order. Position ``j``
of the window lies in bank ``(base - 1 + j) mod 16``. Its row comes from where the position
falls:

* before the current segment (only ``base - 1`` when ``base`` is the segment's first
  sample): the previous-sample address, kept with the current segment;
* inside the current segment: the position itself, mod 8,192;
* at or past ``E``: the next segment's start block (the window reaches no further than one
  block past ``E``).

The window holds at most two blocks, so each bank chooses between two row numbers.

Stretch edges
~~~~~~~~~~~~~

The gather applies the interface's rules for taps outside a stretch to the tap indices,
after the rotate.

* When the current segment began a stretch and ``base`` is its first sample, tap ``a`` of
  a lane at offset 0 takes window word 1 instead of word 0.
* When ``next`` waits or is ``last``, taps ``c`` and ``d`` stop at the window word of
  ``E - 1``. This applies in every word of the segment, not only the last one, because at
  small steps a lane's taps reach past ``E`` a few words before the stretch ends. Taps
  ``a`` and ``b`` never pass ``E - 1``, since a lane past the end holds at ``E - 1``.

The conditions are found at edge 2 and travel with the data as six bits: the head flag,
the tail flag and the window index of ``E - 1``.

Interpolator
~~~~~~~~~~~~

The arithmetic is the one in the interface document, exact in every bit. The word widths
below hold every intermediate value without loss.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Value
     - Bits
     - Range
   * - ``m``, ``m2``, ``m3``
     - 12 unsigned
     - 0 to 4,095
   * - ``d1``, ``d2``
     - 20 signed
     - magnitude at most 12 x 32,768
   * - ``d3``
     - 19 signed
     - magnitude at most 8 x 32,768
   * - ``c1``, ``c2``
     - 20 signed
     - magnitude at most 262,148
   * - products
     - 32 signed
     - ``c * m``
   * - ``s``
     - 34 signed
     -

Clocks, resets and modes
------------------------

``clk_smp`` clocks everything except the register port's front end, which runs on
``reg_clk`` (about 40 flops). The two are asynchronous.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_smp``
     - ``reg_clk``
     - Held by case analysis
   * - ``func``
     - 8.695 ns
     - 40 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``scan_en`` 1, ``test_mode`` 1
   * - ``mbist``
     - 8.695 ns
     - 40 ns
     - ``scan_en`` 0, ``test_mode`` 0

The BIST engine's controls are ordinary ``clk_smp`` registers and are timed in every mode,
so ``func`` and ``mbist`` time the same paths. No internal pin is held by case analysis.

Both resets are asserted asynchronously and released through a two-flop synchronizer in
their own domain. ``test_mode`` bypasses the synchronizers, so the tester controls the
resets directly.

Clock gates (``sg13g2_slgcp_1``) enable the read path, each lane, the sequence table, the
register file, the load path and the BIST engine. Their ``SCE`` pins take ``scan_en``. Every
flop is scanned: seven ``clk_smp`` chains of at most about 800 flops, stitched by location,
and one ``reg_clk`` chain. No chain ends on a synchronizer's first stage.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The crossing is a four-phase request and acknowledge, each level through a two-flop
synchronizer. The ``clk_smp`` side performs an access at an edge where it sees the request
high, its acknowledge low and its run flag (``run_q``) high, and raises the acknowledge at
that edge. It lowers the acknowledge once it sees the request low.

The ``reg_clk`` side copies the host's access into holding registers only at the edge
where its request rises. That edge needs the request pin high and the handshake idle on
both sides: the request, the synchronized acknowledge and a synchronized copy of the
``clk_smp`` side's request (``seen_sync``, a third two-flop synchronizer) all low. The
address and data then stay as they are until the ``clk_smp`` side can no longer perform
from them. The load enable comes only from flops without reset: ``pin_q``, the request pin
gated by the synchronized reset, and ``busy_q``, which takes the request's D input.
``rst_reg_n`` therefore changes the enable only at a ``reg_clk`` edge, and from the first
edge of the reset to its end the holding registers keep the access they hold.

We keep the acknowledge flop, the read data register, ``pin_q``, ``busy_q`` and all six
synchronizer flops out of both resets. The acknowledge follows the synchronized request,
so it still settles within a few cycles of power-up, and ``pin_q`` and ``busy_q`` settle at
the first ``reg_clk`` edge of the reset. The read data register loads at the performing
edge and holds until the next access. This is what makes the reset outcomes in the interface
document hold.

The ``clk_smp`` reset reaches the ``clk_smp`` side's unreset flops only through ``run_q``.
The ``rst_smp_n`` pin clears ``run_q`` directly, and its D input is the synchronized reset,
so it rises one edge after the reset ends and its release from the pin needs no
synchronizer. The register file is cleared from the synchronizer's output, which the same
pin clears, so the reset's assertion reaches the acknowledge's input before it can change
the read data, through either the register file or the read data register's load enable. An access whose edge
the reset reached first is not acknowledged and is performed when the reset ends. One
acknowledged at an edge read the register file as it was before the reset. The order is a
timing relation of the layout: at the slow and fast corners the latest arrival at the
acknowledge's D input, plus its setup time, must come before the earliest arrival at any
read data flop, less its hold time (``make check-reset-order``).

A check of the access one edge later would not need that order, but it would undo an
access that was performed just before the reset and serve it again afterwards. That breaks
the rule of the interface document for an access already performed (a ``START`` whose
``load_ready`` fall the host has seen would play after the reset).

* ``rst_smp_n`` during an access that was already performed: the acknowledge stays high,
  the host completes the handshake, a read returns the data read before the reset, and
  the access is not performed a second time after the reset.
* ``rst_smp_n`` before the access is performed: nothing is acknowledged during the reset,
  and the access is performed when the reset ends.
* ``rst_reg_n``: the request drops, and the holding registers keep the dropped access.
  The ``clk_smp`` side performs it only if it sees the request high with ``run_q`` high
  before its copy of the request falls, two ``clk_smp`` edges after the reset. Then it
  lowers its acknowledge. The ``reg_clk`` side, whose synchronizers still show the true
  levels, takes no new access until the acknowledge and ``seen_sync`` have fallen. A reset
  synchronizer of this side that cleared their copies would let a stale acknowledge
  complete the next access unserved, or let the next access's address and data replace the
  dropped one's while the ``clk_smp`` side could still perform it.
* ``seen_sync`` shows the ``clk_smp`` side's copy of the request as it was two ``reg_clk``
  edges earlier. A new access can load the holding registers no sooner than the third
  ``reg_clk`` edge after ``rst_reg_n`` is asserted (the reset synchronizer and the pin
  register), and at the rated clocks the copy of a dropped request has fallen by then. If
  ``clk_smp`` runs slower than about two edges in that time, or stops, a request that only
  reached the first synchronizer flop can rise at the ``clk_smp`` side after the holding
  registers took the next access. The ``clk_smp`` side then performs that next access
  early, and can perform it a second time after its handshake has ended, or with a mix of
  the two accesses' address and data if its edge meets the load of the holding registers.

Load path and starts
~~~~~~~~~~~~~~~~~~~~

A load word passes the pin register and a bank write register, and is written into two
banks (``2w mod 16`` and ``2w+1 mod 16``, row ``w / 8``) two edges after it was accepted.
``START`` and ``BIST_START`` lower ``load_ready`` at the next edge, and the start proceeds
only when ``load_ready`` is low and both load registers are empty. A word accepted in the
same cycle as the command is therefore written before the first playback read or BIST
write. Without this, a word accepted at the last edge with ``load_ready`` high reaches the
single-port macros in the same cycle as the first playback read.

Memory BIST
~~~~~~~~~~~

March C- runs on all banks at once with solid backgrounds (all zeros, all ones): up with
write 0, up with read 0 write 1, up with read 1 write 0, down with read 0 write 1, down with
read 1 write 0, and a final read 0. Read data is compared one cycle after the read, in each
bank's capture register, and a mismatch sets that bank's fail flag. ``A_BIST_EN`` rises and
falls with one idle cycle on each side in which ``A_MEN`` and ``A_BIST_MEN`` are low, as the
macro datasheet requires. An assertion in ``wrs_bank`` checks this in every simulation.

Floorplan
---------

The outline is a 4:1 strip between the host DMA block to the north and the DAC serializer
to the south. Both neighbours are fixed, so the outline never grows once it is frozen.

The first synthesis at three lanes gave 564,750 um2 of cells and 724,950 um2 of macros.
At a starting utilization of 52% that is a core of about 2.48 mm2, which at 4:1 is
3,397 x 733 um. The long edges keep a margin of 60.48 um for the supply bars and the short
edges 10.08 um for the west pins, so the die is 3,417.12 x 854.28 um (4.0:1) with the core
from (10.08, 60.48) to (3,407.04, 793.80). This outline is frozen with the RTL.

The sixteen macros (236.8 x 191.34 um, 724,950 um2 in all) sit in four groups of four along
the long edges, flush with the core edge and 20 um apart, pins towards the middle: north
groups in R0, south groups in MX. Each group spans 1,007 um, leaving a central opening on
each long edge. A logic band runs between the rows over the whole width.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Region
     - Contents
   * - Band under each macro group
     - Bank address, write and read capture registers near the macro pins, their hold
       delay cells, transport registers, BIST compare
   * - Centre
     - Sequencer, phase and lane address logic, rotator, output registers at the south pins
   * - Band from west to east of the rotator
     - The lanes in order from west to east, either side of the rotator and reaching under
       the inner macros
   * - North opening
     - Load stream and register port pins and registers, register file
   * - West edge
     - Clock, reset, trigger and scan pins

The south pin order is the DAC's bit order, west to east: ``smp_valid``, ``smp_data[0]``,
``smp_data[1]`` and so on. Signal routing uses Metal1 to Metal5, and crosses the macros only
on Metal5.

SRAM read path
~~~~~~~~~~~~~~

The macro's clock-to-output at the slow corner is 6.31 ns. With the capture flop within
50 um of the pins (about 0.1 ns of wire), its setup (about 0.15 ns), 5% late derate on the
macro (0.32 ns) and the setup uncertainty of 0.26 ns, the path needs about 7.1 ns of the
8.695 ns period, leaving about 1.5 ns for clock skew between macro and flop. The macro's
inputs need 0.85 to 1.0 ns of hold at the slow corner, which delay cells beside the macros
provide.

Power grid and IR budget
------------------------

Each rail is fed at six taps from the chip's TopMetal2 straps, three along each long edge
at x = W/6, W/2 and 5W/6. Each tap is one 8 x 10 um TopMetal1 pin on the block edge, the
VDD and VSS taps side by side, 12 um apart.

.. list-table:: Tap pin centres (TopMetal1, um)
   :header-rows: 1

   * - Rail
     - South edge (y = 5.00)
     - North edge (y = 849.28)
   * - VDD
     - x = 563.52, 1,702.56, 2,841.60
     - x = 563.52, 1,702.56, 2,841.60
   * - VSS
     - x = 575.52, 1,714.56, 2,853.60
     - x = 575.52, 1,714.56, 2,853.60

The grid has Metal1 followpins, TopMetal1 vertical straps over the whole height and
Metal5 horizontal straps over the SRAMs, across their Metal4 supply pins. The straps come
in VDD and VSS pairs, twelve pairs to each third of the die (a pitch of about 95 um), so
that a pair is centred on each tap column. They are 16 um wide on TopMetal1, while their
via stacks to Metal1 stay 8 um wide to leave vertical Metal2 and Metal4 tracks free. The
Metal1 rails join the straps directly through via stacks, because Metal5 runs parallel to
the rails and is kept free for signals over the logic band.

Along each long edge two continuous TopMetal1 bars, 23 um wide and 2 um apart, spread each
tap's current into the straps. The outer bar is VSS on the south edge and VDD on the north
edge, so each rail crosses the other's bar on one edge only. There its straps pass under
the inner bar on 40 um Metal5 jumpers with TopVia1 arrays at both ends, and its taps reach
the inner bar on a 24 um TopMetal1 stub, with a Metal5 plate carrying the outer bar across
the stub's gap. The plan's first grid instead put one rail's bar on Metal5, which at five
times the sheet resistance of TopMetal1 dropped about 15 mV along the edge by itself, and
cut the TopMetal1 bar at every strap of the other rail (run 05).

The limits are 2% per rail at 1.25 times the virus power, and 1.5% at any clock-tree cell.
At 1.0 times the virus power that is 1.6% (19.2 mV at 1.2 V) and 1.2% (14.4 mV). Clock
buffers sit everywhere, so the whole grid is budgeted to the clock-tree limit with margin,
12 mV at 1.0 times:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (mV)
   * - Taps, edge bars and their jumpers
     - 4
   * - TopMetal1 straps
     - 4
   * - Metal5 straps and via stacks
     - 3
   * - Metal1 rails
     - 1
   * - Total
     - 12 (15 at 1.25 times, 1.25%)

We expected about 36 mW from the SRAMs (16 reads a cycle at 19.6 pJ each) and 50 to 70 mW
from logic and clock at the typical corner. The first full run measured 102.8 mW on the
virus workload, 35.8 mW of it in the macros and 26.9 mW in the clock network, so 86 mA per
rail. The project's IR analysis of the grid above gives about 4.8 mV per 100 mW on VDD and
4.5 mV on VSS, against 18.8 and 10.4 mV for the first grid.

Virus workload
~~~~~~~~~~~~~~

The power virus plays every lane at a step of exactly 2 with full-scale random samples of
alternating sign, reads every bank in every cycle and changes segment every 16 samples. At
a step of 2 the fraction never changes, so the start fraction fixes ``m`` for the whole run.
At ``m`` = 1/2 the three multiplier operands ``m``, ``m2`` and ``m3`` each have a single bit
set and most of each product array stands still. We compared the interpolator's power on
its synthesized netlist for fourteen fractions (run 03). ``m`` = 0xD5D, with ``m2`` = 0xB29
and ``m3`` = 0x952, was the highest, 4.3% above 0xAAB and 21% above one half, because all
21 radix-4 Booth digits of the three operands are non-zero. The virus run therefore uses
``START_FRAC`` = 0x6AE80, which a user at step 2 may equally choose.

Release 1.1
-----------

Release 1.1 adds the ``FORMAT`` register (address 0x07) for the DAC serializer of the
second channel variant, which takes offset binary. With ``OFFSET_BINARY`` set, bit 15 of
every lane is inverted in the output register, idle words included, so the bus rests at
mid-scale between stretches. The interface document gives the behaviour at the ports.

The change is small and sits at two ends of the block: the register file near the north
pins and the three sign-bit flops of the output register at the south pins. We made it as
a functional ECO on the signed-off release 1.0 database, so that its placement, clock
tree and routing, and what was signed off on them, stay as they are. The RTL change is
the patch ``eco/format.patch``, which make applies to a copy of the sources.

.. list-table:: Registers whose input logic changed
   :header-rows: 1
   :widths: 34 66

   * - Register
     - Change
   * - ``offset_binary_reg`` (new)
     - ``FORMAT.OFFSET_BINARY``, written through the register file's gated clock
   * - ``smp_data[15]_reg``, ``[31]``, ``[47]``
     - Bit 15 of each lane, inverted with ``OFFSET_BINARY``
   * - ``u_csr.error_q_reg``
     - A ``FORMAT`` write while playing sets ``ERROR``
   * - ``u_csr_sync.rdata_smp_q[0]_reg``
     - Read data bit 0 gains the ``FORMAT`` read

The ECO stage (``eco/patch.tcl``, with the edits computed by ``eco/patch_netlist.py``)
starts from release 1.0's final database and the synthesis of the patched RTL. A
simulation of both netlists on random patterns, from matching register states, finds the
registers whose inputs differ. The fan-in cone of each such register is copied from the
new netlist back to where it meets release 1.0's logic, that is, to nets of the same
structure: the same register outputs and input ports, or gates of the same function on
such nets, buffers looked through. Each of these is taken from the nearest net of release
1.0 that carries it and has room for another load under the Liberty fanout limit of 8;
where none has room, a buffer is added. Gates of the old cones that no longer drive
anything are removed. Each new cell is placed at the mean position of the cells it shares
nets with, weighted by the inverse of each net's size, and the new flop joins the scan
chain where it adds the least wire and takes its clock from the nearest leaf of the
register file's clock tree. The new cells
go into free sites with every release 1.0 cell locked, and only the changed nets are
routed again. The stages that follow are release 1.0's own: the timing ECO with its
repairs on extracted wires, detailed routing, antenna repair and fill, the final database
and the GDS.

Four-lane derivative
--------------------

The four-lane derivative is the same top module, ``orbitar_wrs``, with ``LANES`` = 4 and
release 1.1's function, ``FORMAT`` included. At 115 MHz it delivers 460 MS/s on a 64-bit
sample bus, ``smp_data[63:0]``. Clocks, modes, resets, port prefixes and the virus run are
those of release 1.0. Four lanes do not fit release 1.0's outline, so the derivative is
laid out afresh in an outline of its own and needs a new slot at the chip. It is not a
drop-in replacement for release 1.0.

Its sources are made by patch, as release 1.1's are. ``make lanes4-source`` copies the RTL,
applies ``eco/format.patch`` and then ``lanes4/lanes.patch``, which sets the default of
``LANES`` to 4, and writes the result to ``build/orbitar_wrs_4lane/src``. Because the
default changes in the sources, synthesis, the testbench and the model checks all elaborate
four lanes. The stage scripts are a copy of release 1.0's with ``lanes4/flow.patch``, and
the build folder is ``build/orbitar_wrs_4lane``. The sign-off configuration
``signoff/orbitar_wrs_4lane.toml`` includes locked limits that are release 1.0's, with
goals for four lanes in the bench, the frozen outline and the twelve tap centres.
In the derivative ``FORMAT`` is synthesized with the rest of the logic rather than added by
ECO, and its sign-bit flops are ``smp_data[15]``, ``[31]``, ``[47]`` and ``[63]``.

Sizes
~~~~~

Run 01 synthesized four lanes at 45,092 cells and 686,336 um2 of cells, 143,002 um2 more
than at three lanes. We add that step to release 1.0's netlist (564,750 um2) to estimate
the derivative. The measured column comes from the derivative's synthesis and first full
pass.

.. list-table:: Sizes at three and four lanes
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.0
     - Derivative, estimate
     - Derivative, measured
   * - Cells after synthesis
     - 34,747
     - about 46,000
     - 45,342
   * - Cell area (um2)
     - 564,750
     - about 708,000
     - 707,567
   * - Cells and macros (mm2)
     - 1.29
     - about 1.43
     - 1.43
   * - Core at 52% (mm2)
     - 2.48
     - about 2.76
     - 2.76
   * - Die (um)
     - 3,417.12 x 854.28
     - about 3,580 x 895
     - 3,583.68 x 895.86
   * - Core (um)
     - 3,396.96 x 733.32
     - about 3,560 x 775
     - 3,563.52 x 774.90
   * - ``clk_smp`` flops
     - 4,516
     - about 5,270
     - 5,269
   * - Virus power (mW)
     - 101.9
     - about 115 to 120
     - 118.9

Outline
~~~~~~~

The floorplan stage derives the outline from the synthesized netlist by the same rules as
for release 1.0. It adds the area of the cells to that of the sixteen macros and divides
the sum by the starting utilization of 52% to get the core area A. The die is a 4:1 strip
with margins of 60.48 um on the long edges and 10.08 um on the short ones, so its height H
solves (4H - 2 x 10.08)(H - 2 x 60.48) = A. The core height is then rounded up to whole
rows of 3.78 um and the core width to whole sites of 0.48 um, and the margins are added
back to give the die.

With the estimates above, 708,000 um2 of cells and 724,950 um2 of macros make 1.43 mm2,
which at 52% is a core of about 2.76 mm2. H comes to about 895 um, and the rounding
gives a core of about 3,560 x 775 um and a die of about 3,580 x 895 um, with the core's
lower left corner at (10.08, 60.48) as before. The slot is therefore about 165 um wider
and 40 um taller than release 1.0's. Release 1.0's outline cannot hold four lanes at the
specification's starting utilization. They would start at 57.5% in it instead of 52%, and
if their cells grew by the same 42% as release 1.0's did from synthesis to routing, the
block would route near 69%.

The derivative's RTL is frozen after its first full pass (run 17), which called for no RTL
change. The frozen outline is a die of 3,583.68 x 895.86 um with the core from (10.08,
60.48) to (3,573.60, 835.38) um, and the twelve taps are 8 x 10 um TopMetal1 pins centred
as below. The die, the core and the tap centres go into the derivative's locked limits.

.. list-table:: Tap centres of the frozen outline (um)
   :header-rows: 1

   * - Rail
     - x, on both long edges
     - y, south and north
   * - VDD
     - 591.28, 1,785.88, 2,980.48
     - 5.00, 890.86
   * - VSS
     - 603.28, 1,797.88, 2,992.48
     - 5.00, 890.86

The strap pitch is rounded to 0.01 um, so the pairs at W/2 and 5W/6 stand 0.04 and
0.08 um east of the exact fractions of the die width.

Floorplan and grid
~~~~~~~~~~~~~~~~~~

The floorplan follows release 1.0's rules. The sixteen macros sit in four groups of four
along the long edges, flush with the core edge and 20 um apart, pins towards the middle
(north groups in R0, south groups in MX). Each group still spans 1,007 um, so the wider
core leaves a central opening of about 1,550 um on each long edge, and the logic band
between the macro rows is about 390 um high.

Lanes 0 and 1 sit west of the rotator and lanes 2 and 3 east of it, each reaching under
the inner macros. Left to itself, global placement put the rotator's window between lanes
0 and 1 (run 16), so the derivative's placement stage first fixes the 160 window registers
at the middle of the core, one column of 16 bits per word in playback order, two flop
widths apart. The lanes then follow the sample bus pins and the window words they read,
and the floorplan check holds the order by each lane's median x against the window's.
Each region is held to about 60% after scan, clock tree and repair, the floorplan check's
limit. The read capture flops stay within 50 um of their ``A_DOUT``
pins. The 65 sample-bus pins (``smp_valid`` and ``smp_data[63:0]``) leave the south
opening in the DAC's bit order, west to east: ``smp_valid``, ``smp_data[0]``,
``smp_data[1]`` and so on up to ``smp_data[63]``. The load stream and the register port
use the north opening, and the clock, reset, trigger and scan pins the west edge.

The grid is built by the rules of Power grid and IR budget from the derivative's die width
W. There are twelve TopMetal1 strap pairs to each third of the die, a pitch of W/36 (about
99.5 um), and a pair is centred on each of x = W/6, W/2 and 5W/6. Those pairs carry the
taps, three per rail on each long edge. Each tap is an 8 x 10 um TopMetal1 pin, the VDD
tap 6 um west of its column and the VSS tap 6 um east of it, so the two are 12 um apart.
The south taps are centred at y = 5.00 um and the north taps 5.00 um below the die's top
edge. Their centres are listed in the integration notes (Orbitar-WRS integration notes,
Four-lane derivative).

Budgets
~~~~~~~

Release 1.0 closed with +0.164 ns of setup slack at the slow corner. The fourth lane
lengthens three kinds of path:

* The fan-out of the phase and the lane addresses, which the one-cycle phase loop drives,
  carries one more lane's load.
* The gather has four more taps, so 16 lane taps are taken from the window instead of 12.
* The wider die adds about 160 um to the longest run of the bank read bus.

We expect these to use part of that slack. The first full pass (run 17) closed at the slow
corner with 0.008 ns of setup slack, on a product path inside lane 2's interpolator, so
the paths that the fourth lane lengthens were not the worst. The last 3.0 ns of that path
were a string of 28 buffers of fanout 1, left by the setup repair at global route. The
derivative's route stage removes such chains before detailed routing, and the closed
derivative has +0.359 ns of setup slack at the slow corner and +0.025 ns of hold slack at
the fast corner (run 18). Its worst setup path is the next bit of the same product,
without a chain.

The virus workload drew 101.9 mW at three lanes, 35.7 mW of it in the macros and 25.6 mW
in the clock network. The macros still read sixteen banks a cycle, and one more
interpolator adds roughly 12 to 18 mW, so we expect about 115 to 120 mW, or about 100 mA
on each rail. Scaled from release 1.0's sign-off, the block's worst drop is expected near
3.5 mV, against the limits of 19.2 mV per rail (1.6% at 1.0 times the virus power) and
14.4 mV at any clock-tree cell. The grid keeps release 1.0's budget of 12 mV at 1.0 times
the virus power. At the measured virus power (table above) the worst drop is 3.07 mV on
VDD and 2.98 mV on VSS, both at clock-tree buffers (run 17), and 3.07 and 2.96 mV in the
closed derivative (run 18).

The scan ports are those of release 1.0 and there is no ninth scan port. About 5,270
``clk_smp`` flops are stitched by location into the seven ``clk_smp`` chains, about 753 on
each, which is within the floorplan check's limit of 800 flops a chain and takes 30 us to
shift at 25 MHz. Chain 7 keeps the 69 ``reg_clk`` flops, so the eight chains are not of
equal length.

The cell ceiling stays at 64,000. The requirements' estimate of 32,000 cells describes
four lanes, so neither figure changes with the lane count. The sign-off's size check
allows 1.5 times the ceiling, 96,000 synthesized cells, against about 46,000 expected.
