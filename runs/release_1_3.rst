Release 1.3
===========

Release 1.3 is built from the layouts of route-16, the first that meet both crosstalk
targets of the specification on both levels, the static bound and the router's crosstalk
forecast. Both levels were taken to GDS by ``make flow`` at commit 621e69c, and no layout
changes after it. Later commits touch documents, run records and ``runs/signoff.csv``. The
run record "Crosstalk forecast" gives the runs that led to route-16. The testbench sources
in ``tb/`` are those of release 1.2.

Runs
----

``make signoff SIGNOFF_ARGS=--record`` at 234580e, on the stage results of ``make
flow``, took 65 minutes at 8 jobs:

.. code-block:: none

   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=404.91 period_ns=1 setup_slack_ns=0.083232 hold_slack_ns=0.011826 ...
   SIGNOFF PASS santiam_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check in that run passed, the crosstalk checks of both levels with both targets
among them. Commit f321a76 holds the recorded figures. Then ``make signoff
SIGNOFF_ARGS=--release`` at f321a76 took 64 minutes at 8 jobs and exited 0.

.. code-block:: none

   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=10.211 period_ns=1 setup_slack_ns=0.078595 hold_slack_ns=0.011794 ...
   SIGNOFF PASS fec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  mutants      4 of 4 items passed, 1742 s
   PASS  routing      5 of 5 items passed, 2594 s
   PASS  drc          3 of 3 items passed, 2953 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=404.91 period_ns=1 setup_slack_ns=0.083232 hold_slack_ns=0.011826 ...
   SIGNOFF PASS santiam_fec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its own checks passed: utilization, clock tree, hold buffers, SLVT and crosstalk (both
targets) of both levels, and the top's summed IR drop, channels, timing across the hierarchy
and transport, then the scan shift through every chain and the four-state reset check on
the RTL and the netlists. The mutant draws left the survivors of release 1.2 (28 of 30 and
18 of 20 in the partition, 28 of 30 and 17 of 20 at the top).

.. code-block:: none

   santiam_fec ir_drop: PASS in 0 s at 8 threads
   santiam_fec channels: PASS in 3 s at 8 threads
   santiam_fec flat_timing: PASS in 107 s at 8 threads
   santiam_fec transport: PASS in 3 s at 8 threads
   fec_lane crosstalk: PASS in 10 s at 8 threads
   santiam_fec crosstalk: PASS in 30 s at 8 threads
   SCAN SHIFT PASS santiam_fec: 20 chains, 54591 flip-flops, 7188 shift cycles
   RESET X PASS santiam_fec netlist: 5 outputs known from cycle 0 after release

``make flow`` ended in both runs with the proof of each level's final netlist against its
RTL: EQUIVALENT (exit 0) for the partition in 6 s and for the top in 5 s, with the eight
partitions and the 34 SRAMs compared at their pins and ``scan_en`` held at 0. Each proof
was seen to fail on a copy of the final netlist with one gate's function swapped (an XOR
made XNOR in the partition, an AOI21 made OAI21 in the top): NOT-EQUIVALENT at
``dec_out_extrinsic[17]`` and at ``ahb_hrdata[5]``. A swap in a register's next-state
logic at the top ended with no answer after about ten minutes, which fails the step too.

``make handoff`` then rebuilt the views of both levels from route-16. Every handed-over
constraint file gives the project's slacks in a fresh session, with no message:

.. code-block:: none

   fec_lane     func SS setup +65.900 hold +37.309, FF hold +12.342: PASS (18035 endpoints)
   santiam_fec  func SS setup +81.112 hold +41.936, FF hold +11.891: PASS (32338 endpoints)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (route-15)
     - release 1.3 (route-16)
   * - ``fec_lane`` setup at SS / hold at FF, sign-off (ps)
     - +78.6 / +11.8
     - +78.6 / +11.8
   * - ``santiam_fec`` setup at SS / hold at FF, sign-off (ps)
     - +46.6 / +11.0
     - +83.2 / +11.8
   * - top, crosstalk static bound, setup doubled / hold FF removed (ps)
     - +10.1 / +10.0
     - +10.1 / +10.1
   * - top, crosstalk forecast, setup / hold FF, worse mode (ps)
     - -66.9 / -45.7
     - +12.1 / +8.4
   * - partition, crosstalk forecast, setup / hold FF, worse mode (ps)
     - +0.5 / +7.3
     - +0.5 / +7.3
   * - timing across the hierarchy, setup SS / hold FF (ps)
     - +44.9 / +11.1
     - +65.9 / +11.9
   * - hold buffers, top / whole block
     - 6.41% / 5.12%
     - 8.29% / 5.43%
   * - SLVT, top
     - 0%
     - 0.90%
   * - IR drop summed, VDD / VSS
     - 1.59% / 1.69%
     - 1.65% / 1.78%
   * - power at the workload, whole block (estimate)
     - 402.7 mW
     - 404.9 mW

Not checked
-----------

* The router's crosstalk forecast is the router's estimate. No crosstalk analysis of
  sign-off quality is installed, and glitches on quiet wires are not analysed.
* The partition meets the forecast's setup by 0.5 ps.
