Release 1.2
===========

Release 1.2 is built from the layouts of route-15, the first that meet the
specification's crosstalk target on both levels. Both levels were taken to GDS by ``make
flow`` at commit 93f9667, and no layout changes after it. Later commits touch the clock
tree check's report (a mean arrival line), documents, run records and
``runs/signoff.csv``. ``make flow`` on a clean clone of f349071, in another folder,
rebuilt the final DEF of both levels byte for byte. The run record "Crosstalk timing"
gives the runs that led to route-15.

Runs
----

The sign-off command takes ``--record`` only in a run of its own, so the figures were
recorded first. ``make signoff SIGNOFF_ARGS=--record`` at 66c0ab0, on the stage results of
``make flow``, took 65 minutes at 8 jobs:

.. code-block:: none

   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS santiam_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check in that run passed, the crosstalk checks of both levels among them.
Commit 128f222 holds the recorded figures. Then ``make signoff SIGNOFF_ARGS=--release`` at
128f222 took 64 minutes at 8 jobs and exited 0. Commits made while it ran touched documents only.

.. code-block:: none

   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=10.211 period_ns=1 setup_slack_ns=0.078595 hold_slack_ns=0.011794 ...
   SIGNOFF PASS fec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  mutants      4 of 4 items passed, 1449 s
   PASS  ir           2 of 2 items passed, 1756 s
   PASS  routing      5 of 5 items passed, 2528 s
   PASS  drc          3 of 3 items passed, 2931 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=402.67 period_ns=1 setup_slack_ns=0.046554 hold_slack_ns=0.010987 ...
   SIGNOFF PASS santiam_fec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its own checks passed: utilization, clock tree, hold buffers, SLVT and crosstalk of both
levels, and the top's summed IR drop, channels, timing across the hierarchy and transport
against the partition's port budgets, then the scan shift through every chain and the
four-state reset check on the RTL and the netlists:

.. code-block:: none

   santiam_fec ir_drop: PASS in 0 s at 8 threads
   santiam_fec channels: PASS in 3 s at 8 threads
   santiam_fec flat_timing: PASS in 102 s at 8 threads
   santiam_fec transport: PASS in 2 s at 8 threads
   fec_lane crosstalk: PASS in 8 s at 8 threads
   santiam_fec crosstalk: PASS in 24 s at 8 threads
   SCAN SHIFT PASS santiam_fec: 20 chains, 54591 flip-flops, 7188 shift cycles
   RESET X PASS santiam_fec netlist: 5 outputs known from cycle 0 after release

The partition's mutant draw left the four survivors of release 1.1, and the top's the five
that the README's open list names (``ahb_regs.v:280`` is caught since the snapshot check
of the backpressure run).

``make handoff`` on route-15 built every view of both levels in 71 s, and its constraint
check passed: each handed-over SDC, read in a fresh session, gives every endpoint's slack
of the project's own constraints (setup at SS +65.9 ps in the partition and +43.2 ps at
the top, hold at FF +12.3 ps and +11.1 ps, in the flow's own extraction).

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (route-14)
     - release 1.2 (route-15)
   * - ``fec_lane`` setup at SS, hold at FF (sign-off)
     - +43.9 ps, +9.6 ps
     - +78.6 ps, +11.8 ps
   * - ``santiam_fec`` setup at SS, hold at FF (sign-off)
     - +61.6 ps, +1.2 ps
     - +46.6 ps, +11.0 ps
   * - ``fec_lane`` crosstalk, setup doubled, hold at FF removed
     - -100.9 ps, +6.4 ps
     - +9.4 ps, +11.6 ps
   * - ``santiam_fec`` crosstalk, setup doubled, hold at FF removed
     - -191.3 ps, -28.8 ps
     - +10.1 ps, +10.0 ps
   * - hold buffers, partition, top, whole block
     - 2.94%, 6.08%, 3.42%
     - 4.89%, 6.41%, 5.12%
   * - cells as placed, partition and top
     - 31,398, 49,416
     - 33,093, 50,174
   * - power at the workload, partition and whole block
     - 10.14 mW, 401.8 mW
     - 10.21 mW, 402.7 mW

Not run for the release: a whole ``make signoff`` from an empty build folder (the stages
were reused by content, and only ``make flow`` was repeated from a clean clone), and the
sign-off of the views that ``make handoff`` writes, which are build results of the same
layouts.
