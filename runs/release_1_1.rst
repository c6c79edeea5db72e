Release 1.1
===========

Release 1.1 is built from the layouts of route-14. Both levels were taken to GDS by
``make flow`` at commit 44b3faa, and no layout changes after it. Later commits touch the
testbench, documents, run records, measurement scripts and ``runs/signoff.csv``, and a
``make flow`` on them rebuilds the same layouts: the DEF of both levels rebuilt at
a later commit matched route-14's byte for byte.

Runs
----

The sign-off command takes ``--record`` only in a run of its own, so the figures were
recorded first. ``make signoff SIGNOFF_ARGS=--record`` at c7806d9, on the stage results of
``make flow``, took 65 minutes at 8 jobs:

.. code-block:: none

   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS santiam_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check in that run passed. Commit cb5e8b3 holds the recorded figures. Then
``make signoff SIGNOFF_ARGS=--release`` at cb5e8b3 took 64 minutes at 8 jobs. Commits made while it ran touched ``tools/README.rst`` and the
integration notes only.

.. code-block:: none

   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=10.141 period_ns=1 setup_slack_ns=0.043856 hold_slack_ns=0.009639 ...
   SIGNOFF PASS fec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  mutants      4 of 4 items passed, 1703 s
   PASS  ir           2 of 2 items passed, 1760 s
   PASS  routing      5 of 5 items passed, 2545 s
   PASS  drc          3 of 3 items passed, 2902 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=401.77 period_ns=1 setup_slack_ns=0.061593 hold_slack_ns=0.001243 ...
   SIGNOFF PASS santiam_fec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its own checks passed: utilization, clock tree, hold buffers and SLVT of both levels, and
the top's summed IR drop, channels, timing across the hierarchy and transport against the
partition's port budgets, then the scan shift through every chain and the four-state reset
check on the RTL and the netlists:

.. code-block:: none

   santiam_fec ir_drop: PASS in 1 s at 8 threads
   santiam_fec channels: PASS in 4 s at 8 threads
   santiam_fec flat_timing: PASS in 110 s at 8 threads
   santiam_fec transport: PASS in 3 s at 8 threads
   RESET X PASS santiam_fec netlist: 5 outputs known from cycle 0 after release

``make handoff`` on route-14 built every view of both levels in 66 s, and its constraint
check passed: each handed-over SDC, read in a fresh session, gives every endpoint's slack
of the project's own constraints (setup at SS +30.2 ps in the partition and +55.4 ps at
the top, hold at FF +10.0 ps and +2.6 ps, in the flow's own extraction).

Not run for the release: a ``make signoff`` from an empty build folder (the stages were
reused by content), and the sign-off of the views that ``make handoff`` writes, which are
build results of the same layouts.
