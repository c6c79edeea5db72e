Release 1.4
===========

Release 1.4 puts spare cells and decoupling cells into the base layers of both levels, on
the layouts of route-25. Both levels were taken to GDS by ``make flow`` at commit 1f1f063,
and no layout changes after it. Later commits touch documents, run records, measurement
scripts and ``runs/signoff.csv``. The run record "Spare cells and decoupling" gives the
runs that led to route-25. The testbench sources in ``tb/`` are those of release 1.2.

Two of the top's own targets are not met on route-25: the router's crosstalk forecast's
setup at SS and the hold buffer budget. Nine runs with spares (route-17 to route-25)
missed the forecast, and three attempts at the hold repair's margins missed the budget, so
release 1.4 goes out on route-25, which meets the static crosstalk bound and signs off.
Both misses stand in ``signoff/pending``.

Runs
----

``make signoff SIGNOFF_ARGS=--record``, started at 1f1f063 on the stage results of ``make
flow``, took 60 minutes at 8 jobs. Commits made in its course changed documents,
measurement scripts and a comment only.

.. code-block:: none

   figures: ... power_mw=10.374 period_ns=1 setup_slack_ns=0.072906 hold_slack_ns=0.013316 ...
   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=407.09 period_ns=1 setup_slack_ns=0.061605 hold_slack_ns=0.010259 ...
   SIGNOFF PASS santiam_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Commit 7deac64 holds the recorded figures. Then ``make signoff SIGNOFF_ARGS=--release``
at 7deac64 took 64 minutes at 8 jobs and exited 1 on the two own checks below:

.. code-block:: none

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  routing      5 of 5 items passed, 997 s
   PASS  mutants      4 of 4 items passed, 2385 s
   PASS  drc          3 of 3 items passed, 2850 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS santiam_fec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off command's checks took the spare cells as they stand: structure, equivalence
with the synthesized netlist, the proof against the RTL, the gate-level bench, crossings,
clocks (whose worst clock slew in the partition is at a spare flip-flop's clock pin),
placement, routing, DRC and LVS, with no entry for them in either configuration.

Own checks
----------

The own checks in both runs gave the same results. All passed but two of the top's, which
stand in ``signoff/pending``:

.. code-block:: none

   fec_lane utilization: PASS in 1 s at 8 threads
   fec_lane clock_tree: PASS in 3 s at 8 threads
   fec_lane hold_buffers: PASS in 0 s at 8 threads
   fec_lane slvt_share: PASS in 0 s at 8 threads
   santiam_fec utilization: PASS in 1 s at 8 threads
   santiam_fec clock_tree: PASS in 6 s at 8 threads
   santiam_fec final.odb: hold buffers 12097 cells of 869.0 um2, 11.00% of 7898.4 um2 of the design's cells, limit under 10%: FAIL
   santiam_fec hold_buffers: FAIL in 1 s at 8 threads
   santiam_fec slvt_share: PASS in 0 s at 8 threads
   santiam_fec ir_drop: PASS in 1 s at 8 threads
   santiam_fec channels: PASS in 1 s at 8 threads
   santiam_fec flat_timing: PASS in 112 s at 8 threads
   santiam_fec transport: PASS in 4 s at 8 threads
   fec_lane crosstalk: PASS in 12 s at 8 threads
   setup_SS  forecast      -58.2 ps     80 below 0  u_read_rotator.partition_extrinsic[841]$_DFF_P_/D
   santiam_fec crosstalk: FAIL in 30 s at 8 threads
   fec_lane check_floorplan: 0 s at 8 threads
   santiam_fec check_floorplan: 1 s at 8 threads
   SCAN SHIFT PASS fec_lane: 2 chains, 5821 flip-flops, 7188 shift cycles
   SCAN SHIFT PASS santiam_fec: 20 chains, 54591 flip-flops, 7188 shift cycles
   RESET X PASS santiam_fec final: 5 outputs known from cycle 0 after release

The scan shift check listed the spare flip-flops as on no chain (81 in each partition and
84 at the top), the reset check counted them apart, and the utilization, hold buffer and
SLVT checks reported the spares and decoupling cells apart from the design's cells. The
mutant draws left the survivors of release 1.3 (28 of 30 and 18 of 20 in the partition, 28
of 30 and 17 of 20 at the top). ``make flow`` ended with the proof of each level's final
netlist against its RTL, with the spares in: EQUIVALENT (exit 0) for both levels.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``fec_lane``
     - ``santiam_fec``
   * - setup at SS, hold at FF (sign-off)
     - +72.9 ps, +13.3 ps
     - +61.6 ps, +10.3 ps
   * - crosstalk, static bound (setup doubled, hold at FF removed)
     - +9.8 ps, +12.3 ps
     - +3.2 ps, +3.3 ps
   * - crosstalk, forecast (setup, hold at FF)
     - +13.8 ps, +11.3 ps
     - -58.2 ps at 80 endpoints, +3.2 ps
   * - hold buffers, share of the design's cell area
     - 6.38%
     - 11.00% (whole block 7.14%)
   * - static IR drop, VDD and VSS
     - 0.579%, 0.618%
     - 1.141%, 1.259% (summed 1.720%, 1.877%)
   * - spare groups, cells with ties, share
     - 27, 729, 1.77%
     - 28, 756, 1.16%
   * - decoupling cells, capacitance at TT
     - 13,017, 34.3 pF
     - 131,410, 585.7 pF
   * - power at the workload, TT
     - 10.37 mW
     - 407.1 mW, partitions included

Hand-off
--------

``make handoff`` rebuilt the views of both levels from route-25. A fresh session reads
each handed-over constraint file with no message and gives the project's own worst
slacks at every corner and in both modes (``fec_lane`` +65.5 ps setup at SS and +13.6 ps
hold at FF, ``santiam_fec`` +74.0 ps and +10.3 ps).

Not met
-------

* The top's crosstalk forecast, setup at SS: -58.2 ps at 80 endpoints of the read and
  write stages. The run record "Spare cells and decoupling" gives the nine runs and what
  limits them.
* The top's hold buffers: 11.00% of its design cell area against under 10%.
