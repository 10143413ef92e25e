Run 15: make signoff of both releases from a clean checkout
===========================================================

This run is ``make`` from a fresh clone of commit c45dea6 with an empty build folder, with
a ``python3`` that has no matplotlib (the system's Python 3.13), so that the build's own
virtual environment (``make venv``) had to supply every package. ``make THREADS=8 eco1``
built release 1.0 to GDS and the ECO of release 1.1 on it (01:25 to 02:49 on 2026-12-21,
84 minutes). The clone was then brought forward to commit cd79417, whose changes since
c45dea6 are the hand-off set of release 1.1, the recorded figures, the ECO's goals and
exceptions, scripts outside the flow and documents. No file that a stage's content stamp
reads changed, so no stage ran again.

Both builds equal the development checkout's of run 14 byte for byte: the synthesized
netlists, ``final.odb``, ``final.def``, ``final.v``, the scan chain reports and the ECO's
edits. The GDS files differ only in the dates they carry.

The first ``make THREADS=8 signoff`` (02:49) put ``/usr/bin`` first on the path to reach
the system's Python, and with it the older Verilator that Debian installs there, which
does not build the bench:

.. code-block:: text

   error run: the bench does not build: %Error-BLKANDNBLK: rtl/orbitar_wrs.sv:226:36: Unsupported: Blocked and non-blocking assignments to same variable: 'dut.lane_frac'
   SIGNOFF FAIL orbitar_wrs (not signed off): 26 passed; failed: bench, coverage, goals, record; not applicable: lock, frozen, levels, faults

It was stopped, and ``make THREADS=8 signoff`` ran again (03:51 to 04:48) with only
``python3`` taken from the system, through a folder that holds a link to it ahead of the
usual path.

Result:

.. code-block:: text

   SIGNOFF PASS orbitar_wrs: 30 passed; not applicable: lock, frozen, levels, faults
   signoff signoff/orbitar_wrs.toml: 10 passed, 0 failed
   SIGNOFF PASS orbitar_wrs_eco1: 31 passed; not applicable: lock, levels, faults
   signoff signoff/orbitar_wrs_eco1.toml: 10 passed, 0 failed

``lock`` is not applicable in a clone outside the workspace; it passed in run 14. Of the
113 figures of release 1.0's sign-off report and the 118 of release 1.1's, every one
equals run 14's but the RTL simulation time. ``frozen`` and the goals of release 1.1 passed
with the same figures (91 cells added, 36 removed, 1 moved, 473 nets rerouted). Both
hand-off sets, the LEF abstracts, the three Liberty models of each release and the pin
orders, were rebuilt byte for byte. The virus IR maps of both builds, drawn with the
packages of ``requirements.txt`` under Python 3.13, equal run 14's byte for byte, and
release 1.1's equal its committed maps.

The test command (``.ci/run``) on a clean clone of 7d36bb3, with an empty home folder and
four threads, passed its 10 steps in 13 minutes 21 seconds, release 1.1's model tests,
case check and function checks on the patched copy among them.

Not run here: the kit's density rules (no fill), and ``make check-antenna-strict``, which
run 12 ran on release 1.0's GDS and run 14 on release 1.1's.
