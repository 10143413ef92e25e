Run 13: make signoff with the shared step runner, on run 12's build
===================================================================

Commit 5a7288d, after release 1.0 (1f0cf40), moved the step runner of ``scripts/ci.sh`` and
``scripts/signoff_all.sh`` into ``scripts/steps.sh``, and gave the IR scripts one CSV
reader and one report writer in ``scripts/ir_voltage.py``. No flow script changed. This
run is ``make signoff THREADS=8`` in a fresh clone of 5a7288d, on a copy of run 12's build
folder without its sign-off output, so that the flow stages were skipped by their content
stamps and the views, the sign-off and the own checks ran again with the new scripts. It
ran from 18:16 to 19:05 on 2026-12-20.

Result:

.. code-block:: text

   SIGNOFF PASS orbitar_wrs: 30 passed; not applicable: lock, frozen, levels, faults
   signoff: 10 passed, 0 failed

Of the sign-off report's 113 figures, every one equals run 12's except the time of the RTL
simulation (0.83 s against 0.90 s). The reports of the skew, clock-cell drop, floorplan and
timing-model checks, the LEF abstract, the three Liberty models and the pin order are equal
byte for byte to run 12's. Before this run, ``scripts/tap_currents.py``,
``scripts/check_clock_drop.py`` and ``scripts/ir_map.py`` were run on run 12's IR files
with the new reader and gave byte-identical reports and maps; the reader was seen to stop
on a wrong header, an unparsed line and a file without rows, and the step runner to fail a
run with one failing step among passing ones.

The test command (``.ci/run``) on a clean clone of 5a7288d passed its 6 steps.
