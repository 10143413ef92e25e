Run 11: make signoff from a clean checkout of the release commit
================================================================

Run 10 signed the block off on a build that began at an earlier commit. This run is
``make signoff`` in a fresh clone of commit 44ba8e3, with an empty build folder and eight
threads, so that every result comes from committed files alone. It was started at the same
time as run 10's sign-off.

The flow reproduced run 10 exactly. Every stage gave the same figures, and the ECO stage
took the same flop to ``sg13g2_sdfrbpq_2``:

.. code-block:: text

   ECO before: worst capacitance slack -0.1% of its limit
   ECO: 0 cells added, 1 resized
   ECO after slow: setup wns 0.164 ns, hold wns 0.269 ns
   ECO after fast: setup wns 3.123 ns, hold wns 0.064 ns
   ECO after: worst capacitance slack 4.0% of its limit

The views that it built (the LEF abstract, the three Liberty models and the pin order) are
equal byte for byte to the committed ones in ``handoff/``, and the sign-off's rebuilt check
passed. Every check that had ended when this record was written passed:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  electrical   28 of 28 items passed, 229 s
   PASS  slack        60 of 60 items passed, 235 s
   PASS  routing      6 of 6 items passed, 266 s
   PASS  power        4 of 4 items passed, 303 s
   PASS  clocks       24 of 24 items passed, 304 s
   PASS  ir           2 of 2 items passed, 384 s
   PASS  lvs          10 of 10 items passed, 530 s
   PASS  rtl          7 of 7 items passed, 564 s

That is 27 checks passed, with DRC (about 48 minutes in run 10), the goals and record
checks at the end of the run, and the project's own ten steps still to come. The session
that started this run ended before those finished, so this run has no verdict of its own.
Its figures up to that point equal run 10's, which the README gives.

``signoff run --release`` on run 10's build passed with 30 checks. A release of over 10,000
cells leaves out the kit's extra DRC rules, which run 10's ordinary sign-off had run clean.
