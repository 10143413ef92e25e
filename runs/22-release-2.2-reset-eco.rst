Run 22: release 2.2, the register port reset ECO on release 2.1's database
===========================================================================

Release 2.2 mends a reset race in the register port crossing, as a functional ECO on the
final database of release 2.1. This run covers its development in the development
checkout on 2026-12-22 (commits 74f8dfb to ddaff0a), on a build of release 2.1 that
``make lanes4-eco1 THREADS=8`` made from an empty folder at 21:59, and the first sign-off
of the ECO's build.

Cause
-----

The crossing took the synchronized ``clk_smp`` reset into two places that have no reset
of their own: the acknowledge's D input (``ack_q <= req_sync && (ack_q || rst_smp_n)``) and
the load enable of the read data register (``acc_valid``). When ``rst_smp_n`` is asserted
just before the edge that performs a read, each of these and each register of the register
file sees the reset after its own delay down the reset tree. Where the acknowledge sees it
last, the read is acknowledged with a word that the read data register kept from the
previous access or took from a register file already partly in reset.

``scripts/check_reset_order.tcl`` measures that order from the pin, with the flops' clear
arcs enabled: the latest arrival at the acknowledge's D input plus its setup time, against
the earliest arrival at any read data flop's D input less its hold time. On release 2.1's
final database, with the flow's own extraction:

.. code-block:: text

   corner slow
   acknowledge 6.758 ns with setup, u_csr_sync.ack_q_reg/D
   read data 2.951 ns less hold, u_csr_sync.rdata_smp_q[12]_reg/D
   FAIL margin -3.807 ns
   corner fast
   FAIL margin -1.421 ns

The acknowledge's copy of the reset passes a string of ten ``sg13g2_buf_1`` (6.29 ns to
``_79754_``), while the read data's load enable sees it through ``place13583`` at 1.80 ns.
For 3.8 ns at the slow corner the read data register holds the previous access's word
while the acknowledge can still rise.

Two forms that were tried first
-------------------------------

A performed flag cleared by the reset, with the acknowledge raised from it one edge later,
failed three runs of the top-level testbench, whose stepped accesses take the acknowledge
to rise at the edge that performs the access:

.. code-block:: text

   fail run/test=bist: BENCH FAIL STATUS 00000004 on the first edge after BIST, expected BIST_DONE and BIST_PASS
   fail run/test=reset_smp: BENCH FAIL no csr_ack for access to 00
   fail run/test=format: BENCH FAIL smp_data 00008000800080008000 on the edge that performed the FORMAT write, expected 00000000000000000000

The same flag taken by the acknowledge at the falling edge passed the stepped runs but
still failed ``reset_smp``. There the bench performs ``START``, sees ``load_ready`` fall
and asserts the reset 1 ns after the edge. The flag is cleared before the falling edge,
so ``START`` is not acknowledged and would be served again after the reset. The interface
document counts such an access as completed before the reset. Any check after the
performing edge undoes accesses that the reset caught just after it, so the mend keeps the
acknowledge at the performing edge and orders the reset instead.

Mend
----

``eco/csr_reset.patch`` adds ``run_q`` to the crossing. The reset pin clears it directly,
its D input is the synchronized reset, and it replaces the reset in ``acc_valid`` and in
the acknowledge's D input. The register file is cleared from the synchronizer's output,
which the same pin clears, so the crossing sees the assertion first. The release needs no
synchronizer, since ``run_q``'s D is still low when the pin releases it.

``eco/csr_reset_edits.tcl`` writes the edits for ``eco/patch.tcl`` from release 2.1's
database. It walks the reset tree from the synchronizer, passes over clears, antenna diodes
and the scan path's delay cell, and requires exactly two other loads, both gates that also
take the request's synchronizer output. Its first run stopped on a diode
(``ANTENNA_45/A takes the clk_smp reset outside the crossing``), which the walk now passes
over. Its report on release 2.1's database:

.. code-block:: text

   reset tree: 143 nets
   crossing gate _40231_ pin B on net13583
   crossing gate _79754_ pin A2 on net13533
   scan: u_csr_sync.run_q_reg between u_csr_sync.ack_q_reg and u_csr_sync.u_req_sync.meta_q_reg, enable net14662
   scan: chain 0 from u_seq.g_entry\[10\].a_q\[12\]_reg, length 752 to 753

The pin's input buffer is an ``sg13g2_buf_1`` at the west edge, about 2 mm from the
crossing, so the edits run a chain of five ``sg13g2_buf_4`` to ``run_q``.

Race bench
----------

``tests/csr_reset/csr_reset_tb.sv`` reads ``STEP`` after writing 0x35A5A, asserts the pin
0.3 to 4 ns before the edge that performs the read, and holds the crossing's copy of the
synchronized reset high for 0.5 to 4 ns past that edge while the register file is already
in reset (12 races), then asserts the pin 1 ns and 6 ns after the edge without skew (2
races). A read must return 0x35A5A, or the reset value 0x80000 with ``csr_ack`` after the
reset has ended. Release 2.1's sources fail 12 races:

.. code-block:: text

   CSR RESET FAIL lead 0.30 lag 0.50: csr_ack before the reset ended with 00080000 (before the reset 00035a5a, after it 00080000)
   ...
   CSR RESET 14 races: 2 before the reset, 0 after it, 12 failures

Release 2.2's pass: ``CSR RESET 14 races: 2 before the reset, 12 after it, 0 failures``. The
first version of the bench read the acknowledge only after the reset had ended, and passed
release 2.1 as well. The bench checks that the forced copy took effect, and that the
synchronized reset is low whenever the pin rises.

ECO build
---------

``make lanes4-eco2 THREADS=8`` (22:01 to 22:14) synthesized release 2.2's sources, applied the
edits and ran the derivative's timing ECO, final and GDS stages:

.. code-block:: text

   ECO patch: 6 cells added, 0 removed
   ECO patch: new cells legalized within 15.1 um of their targets
   ECO patch: 12 nets touched, 6 of them had wires
   ECO: 3 cells added, 0 resized
   ECO: 0 routing violations
   ECO after slow: setup wns 0.358 ns, hold wns 0.245 ns
   ECO after fast: setup wns 3.101 ns, hold wns 0.050 ns

The three hold buffers went onto the fast corner's worst hold path, so that slack rose from
+0.025 to +0.050 ns. Against release 2.1's final DEF, 133 nets were rewired and 9 are new.
One of the 31 nets of release 2.1's antenna ECO (``net20853``) is among the rewired, and
still joins its driver on Metal3 (``check-antenna-sram``: no SRAM input net in the class).
The reset order on the flow's extraction:

.. code-block:: text

   corner slow: acknowledge 2.261 ns with setup, read data 2.539 ns less hold, PASS margin 0.278 ns
   corner fast: acknowledge 0.866 ns with setup, read data 0.974 ns less hold, PASS margin 0.108 ns

The earliest change at the read data now comes through ``run_q`` and the load enable, two
gates longer than the path to the acknowledge.

The first sign-off script call for this build stopped at once. ``scripts/signoff_all.sh``
calls make with ``ECO_BASE`` for the views, and without the edits script the ECO branch of
the Makefile chose release 1.1's patch tool and began the patch stage again. It was stopped
before it wrote anything but the netlists' JSON, the patch stage run again with the edits
script gave a byte-equal ``10_route.odb`` (so no later stage reran), and ddaff0a passes the
edits script in the sign-off's make calls. The ``--release`` and ``--record`` options
cannot be combined, so the first record came from a run of its own.

Sign-off of the development build
---------------------------------

``signoff run signoff/orbitar_wrs_4lane_eco2.toml --record`` (22:25 to 23:14), after the
views, the hand-off copies (``make lanes4-eco2-handoff``, with the LEF abstract and pin
order, which equal ``handoff/4lane/`` byte for byte, left out) and the IR maps from a run
of the ``ir`` check alone:

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
           note: not a full proof: 694 of 18396 compare points rest on 20000 random cycles
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS orbitar_wrs_4lane_eco2: 31 passed; not applicable: levels, faults, record

``crossings`` first failed on the pin's new load (``rst_smp_n (asynchronous) to
u_csr_sync.run_q_reg``), which the configuration now lists as scheme ``other`` with its
reason. The figures against release 2.1's (run 21):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup, slow / typical / fast (ns)
     - +0.359 / +2.787 / +3.119
     - +0.358 / +2.788 / +3.120
   * - Hold, slow / typical / fast (ns)
     - +0.245 / +0.129 / +0.025
     - +0.245 / +0.129 / +0.050
   * - Power, IR drop (VDD)
     - 118.79 mW, 3.075 mV
     - 118.80 mW, 3.075 mV
   * - Cells after synthesis, timed endpoints
     - 45,342, 37,923
     - 45,447, 37,932
   * - Reset order margin, slow / fast (flow's extraction)
     - -3.807 / -1.421 ns
     - +0.278 / +0.108 ns
   * - ECO counts
     - 0 cells, 31 nets rerouted
     - 9 cells added, 138 nets rerouted
   * - Race bench
     - 12 of 14 races failed
     - 14 of 14 passed

The own checks of the sign-off script were not run in this invocation, which was stopped
after its ``--release --record`` call was refused. The race bench, the reset order and the
SRAM input nets were run by hand on this build, as above. Run 23 runs them all.
