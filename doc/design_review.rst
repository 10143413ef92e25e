Orbitar-WRS design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and were
given only the requirements and the plan. They worked concrete cases through it and
reported each fault with its failing case. A second reading of the plan and the
requirements later added rows 10 to 15; nothing was run for those cases when they were
found. The release 1.1 change (``FORMAT``) was reviewed in the same way by a reviewer who
had no part in it, given the interface document, the specification and the patch; rows 16
to 19 are its findings, for which the reviewer ran the patched bench and two probe
benches of its own. Rows 20 to 24 are the findings of the review of the four-lane
derivative's plan (specification, Four-lane derivative), rows 25 and 26 two faults
found in its first full pass, row 27 one found in release 2.0's GDS, and row 28 one found
in release 2.1's register port. Each row names the testbench run
or flow run that covers it. The runs are those of the top-level testbench
(``+test=NAME``) and the run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At a step of exactly 2 the fraction never changes and segment starts are whole
       blocks, so every lane interpolates at ``m`` = 0. The virus run would leave every
       product multiplier idle and the IR result would be optimistic.
     - high
     - ``START_FRAC`` sets the fraction at every start and resume. The virus run sets it
       (see row 10 for the value).
     - ``virus``: every word compared with the model
   * - 2
     - A segment ending at sample 8,192 does not fit a 13-bit end. A 13-bit end fires the
       wrap in every cycle, a 32-bit sum never reaches it.
     - high
     - 14-bit whole part in the phase sum, segment ends and lane positions. A segment
       past the top continues at sample 0.
     - ``boundary``: 7,168 to 8,192 then 1,024; whole memory with repeats
   * - 3
     - The first grid budget (17.5 mV at 1.0 times) is above the clock-cell limit
       (14.4 mV at 1.0 times), and clock buffers sit everywhere.
     - high
     - The whole grid is budgeted to 13 mV at 1.0 times.
     - Sign-off IR on the virus workload and the clock-cell drop script, run 10: 0.24% per
       rail at most, 2.83 mV at the worst clock cell
   * - 4
     - Two TopMetal1 edge bars per edge cannot both reach their straps and taps; Metal5
       jumpers cost 2 to 7 mV outside the budget.
     - medium
     - The plan's fix, a Metal5 bar under a TopMetal1 bar, failed in turn (run 05: the Metal5
       bar alone drops about 15 mV, and the TopMetal1 bar was cut at every strap). Both rails
       now have continuous TopMetal1 bars side by side, with 28 um Metal5 jumpers where a
       rail crosses the other's bar.
     - Runs 05 and 06; the project's per-layer IR breakdown (``make ir``)
   * - 5
     - All lanes in the central opening put it at 66 to 76% after scan, tree and repair,
       while the macro bands stay near 10%.
     - medium
     - The lanes spread west to east either side of the rotator, under the inner macros.
       Each region held to about 60%.
     - Floorplan check in CI, per region
   * - 6
     - A level-sensitive trigger releases several waiting entries; two chips that sample a
       long pulse for 9 and 10 cycles drift apart.
     - medium
     - A trigger is a rising edge of ``trig``.
     - ``trigger``: long pulse over two waiting entries, trigger while playing
   * - 7
     - BIST started during playback overwrites the waveform while ``smp_valid`` stays
       high, and the macros need an idle cycle around each change of ``A_BIST_EN``.
     - medium
     - BIST starts only while stopped, after the load path has drained; playback and
       loading are refused while it runs; one idle cycle on each side of ``A_BIST_EN``.
     - ``bist``; assertion in ``wrs_bank`` in every run
   * - 8
     - After a ``clk_smp`` reset in mid-access, a request still high is served with the
       host's next address and data.
     - medium
     - Holding registers on the ``reg_clk`` side, loaded only at the edge where the request
       rises, with the handshake idle on both sides (row 29).
     - ``reset_smp``, ``reset_reg``, ``check-csr-hold``
   * - 9
     - ``STEP`` accepts values that the datapath cannot play, such as 2^20 + 1 (lane 3
       needs window word 10).
     - medium
     - A ``STEP`` write outside 2^13 to 2^20 is dropped and sets ``ERROR``.
     - ``csr``
   * - 10
     - At a start fraction of one half and a step of 2, ``m``, ``m2`` and ``m3`` each have
       one bit set, so most of each multiplier stands still and the virus power is low. A
       user's fraction such as 0xAAB/4096 switches far more logic.
     - high
     - Fourteen fractions were compared on the interpolator's netlist. The virus run uses
       the highest, ``START_FRAC`` = 0x6AE80 (``m`` = 0xD5D), 4.3% above 0xAAB and 21%
       above one half.
     - ``virus``; run 03
   * - 11
     - A segment from 8,176 of 32 samples stores its end as 8,208, while a 13-bit phase
       index folds 8,192 to 0, so the segment never ends and the sequence never advances.
     - high
     - The phase keeps the wrap bit as a 14th bit of its whole part, and only the bank
       address drops it.
     - ``boundary``: segment from 8,176 of 32 samples with a repeat
   * - 12
     - A load word accepted in the cycle of a ``START`` reaches its macros in the same
       cycle as the first playback read, and one of the two is lost.
     - medium
     - ``START`` and ``BIST_START`` lower ``load_ready`` first and proceed only when the
       load path is empty.
     - ``start_load``
   * - 13
     - A ``clk_smp`` reset after an access was performed but before ``csr_ack`` clears the
       acknowledge and the written register; the host gets an acknowledge for a lost
       write, or a cleared read value.
     - medium
     - The acknowledge, the read data register and the synchronizers are kept out of
       reset. An access performed before the reset completes with its read data and counts
       as done before the reset; an access not yet performed is performed after it. The
       reset reaches them only through ``run_q``, which the reset pin clears ahead of the
       register file (row 28).
     - ``reset_smp``, ``check-csr-reset``, ``check-reset-order``
   * - 14
     - An asynchronous ``rst_smp_n`` can change a macro's address within its hold window
       during a read, and the RTL memory model keeps its content, so tests pass while the
       silicon may corrupt words.
     - medium
     - The interface document states that the waveform memory is undefined after
       ``rst_smp_n`` and must be reloaded. The model treats it as invalid.
     - ``reset_smp`` reloads before playing; the model's reset rule
   * - 15
     - Taps outside a segment at a start and at a trigger wait are undefined: the RTL, the
       model and the user can each choose differently.
     - medium
     - One rule for both: the tap before a stretch repeats its first sample, taps after a
       stretch repeat its last sample.
     - ``edges``
   * - 16
     - With ``OFFSET_BINARY`` set, ``rst_smp_n`` clears ``FORMAT`` and the idle bus goes
       to 0x0000, negative full scale for an offset-binary DAC, until software sets the
       bit again.
     - medium
     - No RTL change, since ``FORMAT`` resets with the register file. The interface
       document states that such a DAC must stay muted during and after the reset until
       ``OFFSET_BINARY`` is set.
     - ``format``: reset in mid-traffic, idle bus zero
   * - 17
     - Detecting release 1.1 by writing ``FORMAT`` and reading it back puts 0x8000, negative
       full scale in two's complement, on the idle bus for about 90 cycles.
     - low
     - The interface document gives the effect and asks for the DAC to be muted or the
       test made before it is enabled.
     - not tested
   * - 18
     - The document said a ``FORMAT`` write up to 14 cycles after ``PLAYING`` falls could
       reach the stretch. The last word leaves 12 edges after the fall, so a write 1 to 11
       cycles after it changes the last 11 to 1 words; a test written from 14 would fail.
     - low
     - The interface document gives the exact window.
     - reviewer's probe bench only; the project's bench does not test the window
   * - 19
     - The ``smp_data`` port row named the selected format for the idle bus, which for one
       cycle after a ``FORMAT`` write differs from what the output register applies.
     - low
     - The row names the format that the output register applies.
     - ``format``: idle words, either code accepted between a write and the next read
   * - 20
     - Nothing held the derivative to four lanes. With ``LANES`` set in synthesis alone,
       the bench elaborates three lanes, and the ``samples_per_lane_cycle`` goal, a ratio,
       still passes.
     - high
     - The derivative's copy of the sources sets the default of ``LANES`` to 4
       (``lanes4/lanes.patch``), so synthesis, the bench and the model all elaborate four
       lanes. The derivative's limits add the goals ``bench_lanes`` (exactly 4) and
       ``bench_samples_per_cycle`` (at least 4.0).
     - ``bench_lanes`` and ``bench_samples_per_cycle`` in CI's bench run of the derivative
       and in its sign-off run of run 19
   * - 21
     - The scan plan assumed eight equal chains. Chain 7 keeps the 69 ``reg_clk`` flops and
       there is no ninth scan port, so the fourth lane's flops must go into the seven
       ``clk_smp`` chains.
     - medium
     - Seven ``clk_smp`` chains of about 753 flops (30 us of shift at 25 MHz) and the
       ``reg_clk`` chain.
     - Floorplan check's scan rules; ``make check-scan`` on the routed netlist, run
       19
   * - 22
     - The derivative's die (about 3,580 x 895 um) does not fit release 1.0's slot
       (3,417.12 x 854.28 um). Four lanes in that slot would start at 57.5% and route near
       69%.
     - high
     - The derivative takes a new slot with an outline derived from its own netlist, and is
       not a drop-in replacement for release 1.0.
     - Specification and integration notes, Four-lane derivative, which give both
       footprints; the locked die goals, passed in run 19
   * - 23
     - The chip's drop up to the taps adds to the block's. At about 100 mA a rail, a chip
       grid sized to the 20.5 mV that release 1.0's notes leave it (at 85 mA a rail) would
       drop about 24 mV, the whole 2%. Release 1.0's notes also promised the chip at least
       1.0%, but the block's grid budget of 12 mV at 1.0 times is 1.25% at 1.25 times and
       leaves 0.75%.
     - high
     - The integration notes give the split of the 2% at the derivative's current, and
       their Supplies section leaves the chip 0.75% (9 mV) for any layout of the block.
     - Integration notes, Supplies and Four-lane derivative; ``ir`` and ``make
       tap-currents`` on the derivative's sign-off run, run 19
   * - 24
     - The cell ceiling of 64,000 could be taken for a three-lane figure and raised for
       four lanes, while the requirements' estimate of 32,000 cells describes four lanes.
     - low
     - The ceiling stays at 64,000 in the derivative's limits, a size bar of 96,000
       synthesized cells.
     - ``size`` check of the derivative's sign-off run, run 19
   * - 25
     - The derivative's first full pass closed with 0.008 ns of setup slack at the slow
       corner, on a product path of lane 2, which leaves the chip no room for its own
       changes.
     - high
     - The path held a string of 28 buffers of fanout 1 (3.0 ns) that the setup repair at
       global route had left. The derivative's route stage removes such chains before
       detailed routing and routes the block globally again (``lanes4/flow.patch``).
     - ``slack`` in the derivative's sign-off run, +0.359 ns in runs 18 and 19
   * - 26
     - The mutant ``u_gather.g_lane[2].index_b[3]`` stuck at 0 survives the derivative's
       bench. The bit can only be set if lane 2's tap offset reaches 7, and that was
       argued from the ``STEP`` bound alone.
     - low
     - None in the design. The mutant is equivalent once the gather's control stages hold
       an offset formed after reset: ``make formal-gather`` proves by k-induction that
       the bit stays 0 under the CSR's own write check (``STEP`` at most 0x100000), and
       ``make formal-gather-bad`` sees the same property fail with the bound widened to
       0x180001.
     - ``make formal-gather`` and ``make formal-gather-bad`` in CI's derivative group
   * - 27
     - In release 2.0, 31 SRAM input nets reach their driver only on Metal5, so the gates
       behind the pin see Metal2 to Metal4 etched without the driver's diffusion. Bank
       14's ``A_ADDR[7]`` stands at 210.73 against 200 under the kit's antenna deck with
       drivers left out. The kit's deck and ``check_antennas`` pass it, the latter because
       it leaves out the 12.42 um2 of Metal2 inside the SRAM.
     - medium
     - Release 2.1, a metal-only ECO on release 2.0's database, reroutes the 31 nets on
       Metal2 and Metal3 with every other wire held, so that each joins its driver there
       (``antenna/``). Worst of the 31 after it: 106.63.
     - ``check-antenna-sram``, ``check-antenna-def`` and ``check-antenna-strict`` (no
       marker) in release 2.1's sign-off, runs 20 and 21
   * - 28
     - A read performed at the edge that the assertion of ``rst_smp_n`` reaches can be
       acknowledged with a word that no register held. The crossing took the synchronized
       reset into the acknowledge's D input and the read data's load enable, and the reset
       tree reached the acknowledge after the read data and the register file. On release
       2.1's database the acknowledge saw it 3.8 ns after the read data's load enable at
       the slow corner.
     - medium
     - Release 2.2, a functional ECO on release 2.1's database: the crossing takes the
       reset through ``run_q``, which the reset pin clears through a buffer chain ahead of
       the register file's reset.
     - ``check-csr-reset`` (release 2.1's sources fail it), ``check-reset-order`` in
       release 2.2's sign-off, runs 22 and 23
   * - 29
     - An access waiting through a ``clk_smp`` reset can be performed with the bus that the
       host drives during its own reset. The holding registers loaded whenever the
       ``reg_clk`` side was idle, and ``rst_reg_n`` cleared the request at once, so they
       took the bus while the ``clk_smp`` side's copy of the request was still high. A
       write of ``STEP`` that the host never requested was performed.
     - medium
     - Release 2.3, a functional ECO on release 2.2's database: the holding registers load
       only at the edge where the request rises, from an enable of flops without reset,
       and only once a third synchronizer shows the ``clk_smp`` side's copy of the request
       low.
     - ``check-csr-hold`` (release 2.2's sources fail it), runs 24 and 25
