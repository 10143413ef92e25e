Run 24: release 2.3, the register port holding ECO on release 2.2's database
============================================================================

Release 2.3 mends the ``reg_clk`` side of the register port crossing, as a functional ECO
on the final database of release 2.2. This run covers its development in the development
checkout on 2026-12-23 (commits ce6946b to 00f6728), on release 2.2's development build
of run 22, and the first sign-off of the ECO's build.

Cause
-----

The holding registers had no reset and loaded at every ``reg_clk`` edge where the
handshake was idle (``!req_q && !ack_sync``), and ``rst_reg_n`` cleared ``req_q`` at once.
An access that waits through a ``clk_smp`` reset keeps the ``clk_smp`` side's copy of the
request high. When ``rst_reg_n`` falls in that time, the ``reg_clk`` side is idle at its
next edge and the holding registers take whatever the host drives during its own reset,
while the ``clk_smp`` side can still perform from them: when its reset ends within the two
edges its copy of the request takes to fall, it performs the bus of the host's reset. A
glitch of the enable between the clears of ``req_pin_q`` and ``req_q`` could also load
them at an edge.

Holding bench
-------------

``tests/csr_hold/csr_hold_tb.sv`` (``make check-csr-hold``) has two kinds of round. In the
243 release rounds, a read of ``ID`` waits through a ``clk_smp`` reset, crossing 1, 4 or
20 ``clk_smp`` edges before the release; ``rst_reg_n`` falls 0 to 40 ns after the release
in 0.5 ns steps, and the host, in its reset, holds ``csr_req`` low and drives a write of
0x11A22 to ``STEP``. After both resets ``STEP`` must read its reset value 0x80000. In the
three slow rounds ``clk_smp`` runs at 60, 100 and 200 ns; a read of ``ID`` waits through a
``clk_smp`` reset, a ``rst_reg_n`` of one cycle drops it and the host writes ``STEP`` right
after, which must be performed once the ``clk_smp`` reset ends. In every round the bench
asserts that the holding registers change only at a ``reg_clk`` edge where both flops of
the ``clk_smp`` side's request synchronizer are low.

Release 2.2's sources (``make check-csr-hold-bad``) fail 114 of the 246 rounds: in 30 the
host's write reaches ``STEP``, and in the others the holding registers change while the
``clk_smp`` side's copy of the request is high.

.. code-block:: text

   CSR HOLD FAIL round release 13.5/1: STEP reads 00011a22, expected 00080000 (at 28675.100 ns)
   CSR HOLD FAIL round slow 200.0: the holding registers changed from 00600000000 to 10200011a22 while the clk_smp side's request copy was 01 (at 174713.110 ns)
   CSR HOLD 246 rounds, 982 changes of the holding registers checked, 114 failures

Its first version failed its own setup on both sources: ``STEP`` read 0 after power-up,
since Verilator starts the synchronized reset at 0 and the register file, clocked only on
writes, never saw its falling edge. The bench now asserts ``rst_smp_n`` a second time
before the first check. The ``STEP`` outcome shows only in the rounds with the read 1 or
4 edges across, since in the others the ``reg_clk`` phases at the release did not meet
the window; the assertion catches those rounds.

Mend
----

``eco/csr_hold.patch`` makes the holding registers load only at the edge where the
request rises (``pin_q && idle``), with ``idle = !busy_q && !ack_sync && !seen_sync``.
``pin_q`` is the request pin gated by the synchronized reset, ``busy_q`` takes ``req_q``'s
D input, and neither has a reset, so ``rst_reg_n`` reaches the enable only at an edge.
``seen_sync`` is the ``clk_smp`` side's copy of the request (``req_sync``) back through a
third two-flop synchronizer, so a new access waits until that copy has fallen. ``req_q``'s
D takes the same ``idle``. In normal accesses the holding registers load at the same edge
as before and the acknowledge falls no earlier than ``seen_sync``, so the latency of an
access does not change; the top-level testbench passes its 16 runs.

Three variants of the mended sources, each run on the holding bench:

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - ``idle`` without ``seen_sync``
     - 1 round fails (slow 200)
   * - ``idle`` with ``req_q`` in place of ``busy_q``
     - 82 rounds fail
   * - holding registers loaded on ``idle`` alone (no ``pin_q``)
     - passes: at these clock phases the bench does not tell it apart

The sign-off's mutant draw on release 2.3's sources leaves one survivor in the new logic,
``u_csr_sync.busy_q`` stuck at 0 (survivor 16). ``make check-csr-hold-mutant`` plants it
(``tests/csr_hold/busy_stuck.patch``) in a copy of the sources, and the holding bench
fails 82 of its rounds. The top-level testbench is locked, so the draw still counts it.

ECO build
---------

``eco/csr_hold_edits.tcl`` checks the crossing as release 2.2 has it: ``req_q``'s D as an
``and2`` of a ``nand2b`` on ``req_q`` and ``ack_sync``, and one ``nor2`` on ``req_q`` and
``ack_sync`` whose fanout, through buffers and one gate, reaches the D pins of exactly the
35 holding registers that synthesis keeps (write, address, data bits 25:0; no register
has a bit above 25, so the other six were removed). Its first runs stopped on a holding
register that synthesis named after the register file's alias (``u_csr.clear_bit_reg``)
and on the count of 41, and the script now knows the holding registers by the net their Q
pin drives. Its report:

.. code-block:: text

   idle gate _76829_ on _33752_ reaches the 35 holding registers
   req_q D: _79761_ of _79760_
   scan: chain 7 from acc_addr\[4\]_reg, length 69 to 73
   scan: the four flops between u_csr_sync.req_q_reg and acc_addr\[5\]_reg

The edits add the four flops (``sg13g2_sdfrbpq_1`` with a tie cell each), an ``or3`` for
``busy_q || ack_sync || seen_sync``, an inverter of ``pin_q`` and an ``and2`` for
``pin_q``'s D, and move the ``nor2``'s and the ``nand2b``'s inputs onto them.

``make lanes4-eco3 THREADS=8`` built it. The first build (00:20 to 00:39) named each tie
cell's net like the cell, and the sign-off's Yosys stopped reading the final netlist:

.. code-block:: text

   ERROR: Cannot add cell `\csr_hold_tie_0' because a signal with the same name was already created

The nets are now ``csr_hold_high_N``, and the edits script fails on a new net with a
cell's name; with the former names it stops with ``the new net csr_hold_tie_0 has the name
of a cell``. The second build (00:43 to 00:56):

.. code-block:: text

   ECO patch: 11 cells added, 0 removed
   ECO patch: new cells legalized within 79.3 um of their targets
   ECO patch: 21 nets touched, 10 of them had wires
   ECO: 1 cells added, 0 resized
   ECO: 0 routing violations
   ECO after slow: setup wns 0.359 ns, hold wns 0.245 ns
   ECO after fast: setup wns 3.101 ns, hold wns 0.055 ns

The crossing's area is full: ``pin_q`` landed 79 um from its target, ``busy_q`` and the
synchronizer 40 to 44 um, the gates within 15 um. Against release 2.2's final DEF, 70 nets
were rewired and 12 are new, none of them among release 2.1's 31 antenna nets. The Liberty
models against release 2.2's: ``csr_req``'s setup grows by 268 ps at the slow corner
(94.8 ps fast), through the new gate and the longer wire to ``pin_q``; no other arc moves
by more than 54.6 ps (``csr_addr[4]`` hold, slow). The LEF abstract and pin order equal
release 2.0's byte for byte.

Sign-off of the development build
---------------------------------

After the views, the hand-off copies (``make lanes4-eco3-handoff`` with the three Liberty
models; the LEF abstract and pin order equal ``handoff/4lane/`` byte for byte) and the IR
maps drawn from a run of the ``ir`` check alone (``make lanes4-eco3-handoff-maps``), the
sign-off script ran as ``make signoff-4lane-eco3`` does, with ``--record`` in place of
``--release`` (01:02 to 02:32), since the two options cannot be combined and release 2.3
had no record yet:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 152 s
           note: not a full proof: 691 of 18408 compare points rest on 20000 random cycles
   PASS  crossings    11 of 11 items passed, 214 s
   PASS  frozen       7 of 7 items passed, 222 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS orbitar_wrs_4lane_eco3: 31 passed; not applicable: levels, faults, record
   signoff signoff/orbitar_wrs_4lane_eco3.toml: 23 passed, 0 failed

The new synchronizer from ``u_csr_sync.req_sync`` is listed as a crossing of scheme
``synchroniser``, and ``crossings`` passed with it at the first run. The own steps:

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

The stricter antenna deck found no marker and no SRAM input net joins its driver only
above Metal4. The figures against release 2.2's (run 22):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - Setup, slow / typical / fast (ns)
     - +0.358 / +2.788 / +3.120
     - +0.359 / +2.788 / +3.120
   * - Hold, slow / typical / fast (ns)
     - +0.245 / +0.129 / +0.050
     - +0.245 / +0.129 / +0.055
   * - Power, IR drop (VDD)
     - 118.80 mW, 3.075 mV
     - 118.81 mW, 3.075 mV
   * - Cells after synthesis, timed endpoints
     - 45,447, 37,932
     - 45,192, 37,956
   * - Reset order margin, slow / fast
     - +0.278 / +0.108 ns
     - +0.282 / +0.110 ns
   * - ECO counts
     - 9 cells added, 138 nets rerouted
     - 12 cells added, 79 nets rerouted
   * - Holding bench
     - 114 of 246 rounds failed
     - 246 of 246 passed
   * - Mutants, all / control
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20

The cell count after synthesis is that of a fresh synthesis of release 2.3's sources, the
reference of the equivalence check; the layout keeps release 2.2's cells and the twelve
new ones. The sign-off command counts 79 nets rerouted, where a comparison of the two
final DEFs by net text found 70 changed and 12 new.
