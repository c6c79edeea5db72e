Release 1.0
===========

Release 1.0 is built from the layouts of route-12. Both levels were taken to GDS by
``make flow`` at commit 621eba0, and no layout input changes after it: the later commits
touch documents, the run records and ``runs/signoff.csv`` only, and a ``make flow`` on
them finds every stage up to date by the content of its inputs.

Runs
----

``make signoff SIGNOFF_ARGS=--release`` at 621eba0, on a checkout with no local changes
and the stage results of ``make flow``, took 61 minutes at 8 jobs:

.. code-block:: none

   SIGNOFF PASS fec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 1.4533e+05, recorded as 1.4533e+05 (within 0.02)
           fail power_mw: 401.54, recorded as 320.38 (within 6.41)
   SIGNOFF FAIL santiam_fec (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The own checks in the same run passed: utilization, clock tree, hold buffers and SLVT of
both levels, and the top's summed IR drop, channels and timing across the hierarchy, then
the scan shift through every chain and the four-state reset check on the RTL and the
netlists.

The record had been written from partial sign-off runs of route-12. Their power figure
of the top left out the partitions, whose own run was not in that run's folder, and the
count of excepted endpoints had been rounded from the figures line. Commit 5e7b729 records
the figures of the whole run, and the top's whole sign-off was run again on the same
layout at 5e7b729 (``signoff run signoff/santiam_fec.toml -j 8 --release``, 51 minutes):

.. code-block:: none

   PASS  lvs          7 of 7 items passed, 910 s
   PASS  mutants      4 of 4 items passed, 1330 s
   PASS  electrical   13 of 13 items passed, 1405 s
   PASS  slack        39 of 39 items passed, 1407 s
   PASS  ir           2 of 2 items passed, 2182 s
   PASS  clocks       16 of 16 items passed, 2206 s
   PASS  routing      5 of 5 items passed, 2608 s
   PASS  drc          3 of 3 items passed, 3074 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=401.54 period_ns=1 setup_slack_ns=0.077856 hold_slack_ns=0.007873 ...
   SIGNOFF PASS santiam_fec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` built every view of both levels in 64 s, and its constraint check passed:
each handed-over SDC, read in a fresh session, matches nothing it should not and gives
every endpoint's slack of the project's own constraints (18,035 endpoints in the
partition, 32,338 at the top; setup at SS +25.7 ps and +72.9 ps, hold at FF +10.0 ps at
both levels, in the flow's own extraction).

Not run for the release: a ``make signoff`` from an empty build folder (the stages were
reused by content), and a second whole run of the partition after 621eba0, since nothing
that it reads changed.
