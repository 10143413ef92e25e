Orbitar-WRS interface
=====================

This document gives everything that can be seen at the ports of ``orbitar_wrs`` and in its
registers. A testbench can be written from it alone. The internal structure is in the
specification.

All sample values are 16-bit two's complement. From release 1.1 the output samples can be
offset binary instead (see Sample format). Sample ``n`` (0 to 8,191) is the ``n``-th
16-bit word of the waveform memory. ``LANES`` is the number of output samples per
``clk_smp`` cycle (default 3, legal 3 to 5). It can be read back from the ``ID`` register.

Ports
-----

Every port is registered next to its pin, so every output changes only after a rising
edge of its clock and every input is sampled on a rising edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_smp``
     - in
     -
     - Sample clock, 115 MHz (8.695 ns). Clocks everything except the register port's
       front end.
   * - ``reg_clk``
     - in
     -
     - Register port clock, 25 MHz (40 ns), asynchronous to ``clk_smp``.
   * - ``rst_smp_n``
     - in
     - async
     - Reset of the ``clk_smp`` domain, active low. Asserted asynchronously, released
       through a two-flop synchronizer.
   * - ``rst_reg_n``
     - in
     - async
     - Reset of the ``reg_clk`` domain, active low, released the same way.
   * - ``trig``
     - in
     - ``clk_smp``
     - Trigger. A rising edge releases a waiting sequence entry.
   * - ``load_valid``
     - in
     - ``clk_smp``
     - Load stream word valid.
   * - ``load_addr[11:0]``
     - in
     - ``clk_smp``
     - Word address ``w``.
   * - ``load_data[31:0]``
     - in
     - ``clk_smp``
     - Samples ``2w`` (bits 15:0) and ``2w+1`` (bits 31:16).
   * - ``load_ready``
     - out
     - ``clk_smp``
     - The block accepts a word in this cycle.
   * - ``csr_req``
     - in
     - ``reg_clk``
     - Register access request (four-phase handshake).
   * - ``csr_write``
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read.
   * - ``csr_addr[7:0]``
     - in
     - ``reg_clk``
     - Register address (one address per 32-bit register).
   * - ``csr_wdata[31:0]``
     - in
     - ``reg_clk``
     - Write data.
   * - ``csr_ack``
     - out
     - ``reg_clk``
     - Access done.
   * - ``csr_rdata[31:0]``
     - out
     - ``reg_clk``
     - Read data, valid while ``csr_ack`` is high after a read. Zero at all other times.
   * - ``smp_valid``
     - out
     - ``clk_smp``
     - ``smp_data`` holds ``LANES`` output samples.
   * - ``smp_data[16*LANES-1:0]``
     - out
     - ``clk_smp``
     - Lane ``k`` in bits ``16k+15`` to ``16k``. Lane 0 is the earliest sample of the word.
       While ``smp_valid`` is low every lane holds the code of zero in the format that
       the output register applies: 0x0000, or 0x8000 in offset binary.
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Held low in normal operation.
   * - ``test_mode``
     - in
     -
     - Bypasses the reset synchronizers. Held low in normal operation.
   * - ``scan_in[7:0]``
     - in
     -
     - Scan chain inputs. Chains 0 to 6 hold ``clk_smp`` flops, chain 7 the ``reg_clk``
       flops.
   * - ``scan_out[7:0]``
     - out
     -
     - Scan chain outputs. Low in the RTL, which has no chains. The chains are stitched in
       the layout.

Four lanes
~~~~~~~~~~

The four-lane derivative is release 1.1 with ``LANES`` = 4, the default in its sources.
Every port, register and behaviour is that of release 1.1 except the sample bus and the
``LANES`` field of ``ID``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Three lanes
     - Four lanes
   * - Sample bus
     - ``smp_data[47:0]``
     - ``smp_data[63:0]``
   * - Samples at 115 MHz
     - 345 MS/s
     - 460 MS/s
   * - ``ID`` bits 7:0 (``LANES``)
     - 3 (``ID`` reads 0x57520003)
     - 4 (``ID`` reads 0x57520004)
   * - Sample-bus pins on the south edge
     - 49
     - 65

Bit ``16k+b`` of ``smp_data`` is bit ``b`` of lane ``k``, and lane 0 is the earliest
sample of the word. Lane 3, the latest, is in bits 63:48. The 65 pins leave the south edge
in the DAC's bit order, west to east: ``smp_valid``, ``smp_data[0]``, ``smp_data[1]`` and
so on up to ``smp_data[63]``. In offset binary, bits 15, 31, 47 and 63 are inverted.

Load stream
-----------

A word is transferred at a rising edge of ``clk_smp`` at which ``load_valid`` and
``load_ready`` are both high. ``load_ready`` is high only while the block is stopped, no
playback or BIST start is pending, BIST is not running, and ``rst_smp_n`` is high. A reset of the
``reg_clk`` domain does not affect it. It rises at the edge after ``PLAYING`` or
``BIST_BUSY`` falls, unless a ``START`` or ``BIST_START`` has been performed by then. The
host may hold ``load_valid`` high with ``load_ready`` low for any time, and may change or
withdraw the word meanwhile. Words can be written in any order, and a later word to the
same address overwrites an earlier one. Every accepted word reaches the memory before any
playback or BIST that is started later.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``.

1. The host raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable.
2. The block performs the access and raises ``csr_ack``. After a read, ``csr_rdata`` holds
   the data while ``csr_ack`` is high.
3. The host lowers ``csr_req``. The address and data may change from then on.
4. The block lowers ``csr_ack``. The host may raise ``csr_req`` again at the next edge.

An access takes about six ``reg_clk`` cycles from ``csr_req`` to ``csr_ack`` and about
again to the fall of ``csr_ack``. The host must keep ``csr_req`` high until it sees
``csr_ack``. All register effects take place in the ``clk_smp`` domain. An access is
performed only while the ``clk_smp`` domain is out of reset. One whose request was raised
before ``rst_reg_n`` is asserted may still be performed in the next three ``clk_smp``
cycles (see Resets).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_smp_n`` alone
     - Playback and BIST stop at once, and ``smp_valid`` and ``load_ready`` fall. Every
       register returns to its reset value, and words in the load path are lost. The
       waveform memory content is undefined afterwards and must be loaded again before
       playback, because the memory may be in the middle of a read when the reset is
       asserted. A register access that the ``clk_smp`` domain had already performed counts
       as completed before the reset, and its effect is cleared: the host still receives
       ``csr_ack``, and a read returns the data read before the reset. An access that was not
       yet performed waits and is performed once the reset ends.
   * - ``rst_reg_n`` alone
     - ``csr_ack`` falls and ``csr_rdata`` is zero. An access in progress is dropped. It may
       or may not have been performed in the ``clk_smp`` domain, and the host must repeat it
       after the reset. The first access after the reset is accepted as usual; it waits
       internally until any earlier handshake has returned to idle. Playback, loading and
       BIST are not affected.
   * - both
     - As for ``rst_smp_n``, and no access is in progress afterwards.

Register map
------------

Registers are 32 bits wide. Unlisted addresses read as zero and ignore writes. Bits not
listed read as zero. Writes to ``STATUS``, ``BIST_FAIL`` and ``ID`` are ignored. A write marked *stopped only* is performed only while playback is
stopped (``STATUS.PLAYING`` is 0). At any other time it is dropped and sets
``STATUS.ERROR``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``CTRL``
     - W
     - Commands, read as zero. Bit 0 ``START``, bit 1 ``STOP``, bit 2 ``BIST_START``,
       bit 3 ``CLEAR_ERROR``.
   * - 0x01
     - ``STATUS``
     - R
     - Bit 0 ``PLAYING``, bit 1 ``WAITING``, bit 2 ``BIST_BUSY``, bit 3 ``BIST_DONE``,
       bit 4 ``BIST_PASS``, bit 5 ``ERROR`` (sticky), bit 6 ``LOAD_READY`` (the state of
       ``load_ready``), bits 11:8 ``ENTRY`` (the entry being played or waited for; while
       stopped, the last one, 0 after a reset). Reset: 0 but ``LOAD_READY``.
   * - 0x02
     - ``STEP``
     - RW, stopped only
     - Bits 20:0, samples per output in unsigned 2.19 fixed point. Legal 0x02000 (1/64)
       to 0x100000 (2). Reset 0x80000 (1).
   * - 0x03
     - ``START_FRAC``
     - RW, stopped only
     - Bits 18:0, the phase fraction at every start and resume. Reset 0.
   * - 0x04
     - ``START_ENTRY``
     - RW, stopped only
     - Bits 3:0, the first sequence entry. Reset 0.
   * - 0x05
     - ``BIST_FAIL``
     - R
     - Bits 15:0, one fail flag per bank, set by the last BIST run. Reset 0.
   * - 0x06
     - ``ID``
     - R
     - Bits 7:0 ``LANES``, bits 31:16 0x5752.
   * - 0x07
     - ``FORMAT``
     - RW, stopped only
     - Bit 0 ``OFFSET_BINARY``, the output sample format (release 1.1). Reset 0.
   * - 0x40 + 2e
     - ``SEQ_A[e]``
     - RW, stopped only
     - Entry ``e`` (0 to 15). Bits 8:0 ``START_BLK``, bits 25:16 ``LENGTH_BLK``. Reset:
       start 0, length 512.
   * - 0x41 + 2e
     - ``SEQ_B[e]``
     - RW, stopped only
     - Bits 15:0 ``REPEAT``, bits 19:16 ``NEXT``, bit 24 ``WAIT``, bit 25 ``LAST``. Reset:
       repeat 0, next 0, wait 0, last 1.

Write checks
~~~~~~~~~~~~

* A ``STEP`` write whose bits 20:0 lie outside 0x02000 to 0x100000 is dropped and sets
  ``ERROR``.
* A ``SEQ_A`` write with ``LENGTH_BLK`` of 0 or above 512 is dropped and sets ``ERROR``.
* Bits outside the listed fields are ignored.

Commands
~~~~~~~~

``CLEAR_ERROR`` acts first. Then, if ``STOP`` is set, it acts and the other command bits
are ignored. ``START`` and ``BIST_START`` together are dropped and set ``ERROR``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Command
     - Accepted when
     - Effect
   * - ``START``
     - Playback stopped, BIST not running, no start pending
     - ``load_ready`` falls. Once every accepted word has been written, the sequencer
       resolves ``START_ENTRY`` and either plays it or, if it has ``WAIT`` set, waits for a
       trigger. ``PLAYING`` is 1 from the command on. Otherwise the command is dropped and
       sets ``ERROR``.
   * - ``STOP``
     - Always
     - Playback or a trigger wait ends. The words already in the pipeline are delivered,
       the last of them 12 edges after the edge that performs ``STOP``, then ``smp_valid``
       stays low. ``PLAYING`` falls at once. No effect on BIST or on a
       stopped block.
   * - ``BIST_START``
     - Playback stopped, BIST not running, no start pending
     - ``load_ready`` falls. Once every accepted word has been written, March C- runs on
       all sixteen banks. ``BIST_BUSY`` is 1 until it ends, then ``BIST_DONE`` is 1,
       ``BIST_FAIL`` holds the result and ``BIST_PASS`` is 1 if no bank failed. Every
       sample of a bank that passed then reads zero, because March C- ends with a write
       and a read of zeros. Otherwise the command is dropped and sets
       ``ERROR``.
   * - ``CLEAR_ERROR``
     - Always
     - ``ERROR`` falls.

``BIST_DONE`` and ``BIST_PASS`` fall at the next ``BIST_START``. BIST takes 5,120 cycles of
memory operations plus a few cycles of set-up.

Playback
--------

Sequence
~~~~~~~~

The sequence table has sixteen entries. Entry ``e`` describes a segment of samples
``16*START_BLK`` up to, but not including, ``16*(START_BLK + LENGTH_BLK)``. A segment that
passes sample 8,191 continues at sample 0. Playback begins with ``START_ENTRY`` and plays
each entry ``REPEAT + 1`` times in a row. It then ends if ``LAST`` is set, or goes on with
entry ``NEXT``. ``WAIT`` makes playback wait for a trigger before the first play of an
entry each time the entry is entered, by ``START`` or through a ``NEXT`` field (an entry
whose ``NEXT`` points to itself waits every time). Repeats within one entry do not wait.

Output samples
~~~~~~~~~~~~~~

Playback reads samples in playback order: the segments one after another as the sequence
gives them. Output sample ``i`` of a play stretch is taken at position
``p_i = START_FRAC / 2^19 + i * STEP / 2^19`` counted in samples from the first sample of
the segment where the stretch began, in playback order. A stretch begins at ``START`` or at
a trigger and ends at a wait or at the end of the sequence. Word ``j`` of the stretch holds
samples ``i = LANES*j`` to ``LANES*j + LANES - 1``, lane ``k`` holding ``i = LANES*j + k``.
At four lanes, for example, word ``j`` holds samples ``4j`` to ``4j + 3`` (see Ports, Four
lanes). ``smp_valid`` is high in every cycle of a stretch, across every segment boundary.

Each output sample is a cubic Lagrange interpolation between the four samples around its
position. Let ``n`` be the whole part of the position and ``m`` the top 12 bits of its
19-bit fraction (the lower 7 bits are dropped). The taps are ``a``, ``b``, ``c`` and ``d``,
the samples at playback positions ``n-1``, ``n``, ``n+1`` and ``n+2``. With all arithmetic
on unbounded integers, ``>>`` rounding towards minus infinity:

.. code-block:: text

   m2 = (m * m) >> 12
   m3 = (m2 * m) >> 12
   d1 = -2a - 3b + 6c - d
   d2 =  3a - 6b + 3c
   d3 =  -a + 3b - 3c + d
   c1 = (d1 * 43691) >> 16          (likewise c2, c3)
   s  = c1*m + c2*m2 + c3*m3
   y  = b + ((s + 8192) >> 14)
   out = min(max(y, -32768), 32767)

The constant 43691/65536 is 4/6 to within 5e-6, so ``c1`` to ``c3`` are the Farrow
coefficients with two more fraction bits. At ``m = 0`` the output equals ``b`` exactly.

Sample format
~~~~~~~~~~~~~

With ``FORMAT.OFFSET_BINARY`` at 0, each lane carries ``out`` as 16-bit two's complement.
With it at 1, bit 15 of every lane is inverted, so each lane carries ``out + 32768`` as an
unsigned code (offset binary), as some DAC serializers take it. For example, -32768, -1, 0 and 32767 leave as 0x0000, 0x7FFF, 0x8000 and 0xFFFF.
The latency, ``smp_valid`` and the other fifteen bits of each lane are the same in both
formats.

The inversion is made in the output register and applies to every word it holds, valid or
not. While ``smp_valid`` is low in offset binary, every lane therefore holds 0x8000, which
is the offset-binary code of zero. A DAC that keeps converting between stretches then
rests at mid-scale, as it does at 0x0000 in two's complement.

The register resets to 0, so from power-up and from every reset of the ``clk_smp`` domain
until ``FORMAT`` is written, the bus idles at 0x0000. An offset-binary DAC reads that as
negative full scale, so it must be held muted during and after ``rst_smp_n`` until
software has set ``OFFSET_BINARY``.

A ``FORMAT`` write takes effect at the rising edge of ``clk_smp`` that performs it (see
Register port), and ``smp_data`` shows the new format from the next rising edge on.
Because the write is refused while ``PLAYING`` is 1, a word of a stretch changes format in
one case only. At the end of a sequence ``PLAYING`` falls at the edge that issues the last
word into the pipeline, and that word leaves 12 edges later. A write performed 1 to 11
cycles after ``PLAYING`` falls applies to the last 11 to 1 words of the stretch. A write
performed at the very edge at which it falls is refused and sets ``ERROR``. A host that
reads ``PLAYING`` as 0 before it writes ``FORMAT`` never sees this, because the handshake
performs its next access at least 35 cycles after the read. A reset of the ``clk_smp``
domain returns the format to two's complement, so ``smp_data`` is zero during and after
it.

Software can tell release 1.1 from release 1.0 by writing 1 to ``FORMAT`` while stopped
and reading it back. Release 1.0 has no register at 0x07 and reads it as zero. On release
1.1 the idle bus is 0x8000 from that write until ``FORMAT`` is written back to 0, about 90
``clk_smp`` cycles at the least, so a two's-complement DAC must be muted for the test or
the test made before the DAC is enabled.

Taps outside a stretch
~~~~~~~~~~~~~~~~~~~~~~

A tap can fall before the first sample of a stretch or after its last sample.

* Before the first sample of a stretch (position ``n-1`` at the first sample of the
  segment where it began), the tap repeats that first sample.
* After the last sample of a stretch that ends at a wait or at the end of the sequence,
  the tap repeats the last sample of the ending segment.

Within a stretch, taps follow playback order across segment boundaries.

End of a stretch
~~~~~~~~~~~~~~~~

A stretch ends in the word in which the position of the next word would reach or pass the end of
the last segment of the stretch. Lanes of that word whose position is at or past that end
output the last sample of the ending segment exactly. ``smp_valid`` falls after this word.
At a wait, the waiting entry's position begins again at ``START_FRAC`` when the trigger
comes. Positions of the ending stretch that lie beyond its end are not played.

Trigger
~~~~~~~

A trigger is a rising edge of ``trig``: a rising edge of ``clk_smp`` that samples ``trig``
high after one that sampled it low. A trigger acts only while ``STATUS.WAITING`` is 1, and
is ignored at all other times, so a long pulse releases one wait at most. The first word
of the stretch leaves with ``smp_valid`` high exactly 14 ``clk_smp`` cycles after the
rising edge that sampled ``trig`` high (``smp_valid`` is high after edge 14, counting that
edge as edge 0). This holds for every trigger, so two blocks on separate chips that see
the same trigger edge stay aligned.

Waits and starts
~~~~~~~~~~~~~~~~

After ``START`` with a non-waiting first entry, the first word appears a few cycles after
the load path has drained. This delay is not specified and may change. ``WAITING`` is 1
from the moment the sequencer waits, after a ``START`` or after a stretch that ends at a
waiting entry, until the trigger. After a stretch that ends at a waiting entry, ``WAITING``
rises at the edge that issues the stretch's last word into the pipeline, 12 edges before
that word leaves, and a trigger at that edge or later acts. After ``START`` it rises a few
cycles after the load path has drained, a delay that is not specified either.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Load word offered while playing, during BIST or while a start is pending
     - Not accepted: ``load_ready`` is low.
   * - ``START`` or ``BIST_START`` in the cycle in which a word is accepted
     - The word is written first, then playback or BIST begins. ``load_ready`` falls in the
       cycle after the command.
   * - Table, ``STEP``, ``START_FRAC``, ``START_ENTRY`` or ``FORMAT`` write while playing or
       waiting
     - Dropped, ``ERROR`` set. Playback goes on unchanged.
   * - ``BIST_START`` while playing or waiting
     - Dropped, ``ERROR`` set. Playback goes on.
   * - ``START`` while BIST runs
     - Dropped, ``ERROR`` set. BIST goes on.
   * - ``BIST_START`` while BIST runs, ``START`` while playing
     - Dropped, ``ERROR`` set.
   * - Trigger while not waiting
     - Ignored.
   * - ``STOP`` during a trigger wait
     - The wait ends and playback stops. A later trigger is ignored.
   * - Register access during a ``clk_smp`` reset
     - See Resets. The access completes after the reset ends.
   * - Write to a command bit and a register write in flight together
     - Not possible: the register port serves one access at a time, in order.
