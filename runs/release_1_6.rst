Release 1.6
===========

Release 1.6 repairs three behaviours of release 1.5 that broke what the specification and
the interface note promise, each seen with legal input on its RTL, and lays both levels out
again for the layout figures that release 1.5 had lost. The RTL changes are in the fill
alone, which is part of the top, and the partition was laid out again for its port margins.
No ECO of route-28 could carry both, so there is no ECO script or patch of route-28 to keep.

Repairs
-------

Each repair has a testbench run that fails on the RTL of release 1.5 (commit fcef692) and
passes on the new RTL. The runs are beyond the twelve that the sign-off command's bench
takes, so ``make unit-bench`` runs them with the unit tests. The fill's unit bench checks
each new rule and fails 38 of its checks on the fill of release 1.5.

.. list-table::
   :header-rows: 1

   * - case
     - cause
     - repair
     - run, and its failure on release 1.5
   * - Five lanes with the marker pattern in every codeword realign for ever
     - A repeated failure went to the smaller side, which assumes at least five lanes on
       the true marker. The three true lanes were the smaller side and came back to the
       same marker every time.
     - Repeated failures go nine times to the smaller side and then nine times to the
       larger side, in turns.
     - ``marker_five_lanes``: "no escape from the marker pattern 45012 ns after lane 6's
       reset: REALIGNS reads 30, 12 codewords garbled, 0 correct"
   * - All eight lanes in lockstep on a pattern lose 5 of every 8 codewords
     - The window passes, and the codewords after the true marker decode in every
       superframe, so no run of 8 errored codewords forms.
     - Eight superframes in a row whose codeword 0 fails the payload writer's check also
       send every lane a request. A queue of one flag per committed codeword marks
       codeword 0 at the writer, which takes codewords in the fill's order.
     - ``marker_lockstep``: "no escape ... 61458 ns after lane 7's reset: REALIGNS reads
       11, 457 codewords garbled, 263 correct"
   * - After ``core_clk`` stops in traffic, only codeword 0 of each superframe leaves
     - A dropped codeword sent the fill straight to alignment, which pops each lane at its
       own rate, so the full buffers kept dropping words.
     - A dropped codeword sends the fill back to discarding, which drains the buffers.
     - ``core_clock_stop``: "core clock stopped for 100 ns: 1 codewords in order 2459 ns
       after the restart, LANE_FAULT reads 0x000000ff"

On the new RTL at seed 1 the escapes take 24 requests (34.8 us) with five lanes and 16
requests (37.9 us) with all eight, against bounds of 28 and 18 requests, and every restart
after a stop of 100 to 600 ns gives 16 codewords in order within 1.52 to 1.80 us. All 21
runs of the top-level testbench pass, also in the four-state simulator from a random
two-state start.

Two rules were tried first and dropped. Counting errored codewords until eight correct ones
in a row also caught the lockstep case, but realigned the noisy and degrade runs, whose
traffic is legal. Sending the later repeated requests outside the window, with every ninth
inside, left two groups of pattern lanes swapping sides for ever in an abstract model of
the relock (nine marker candidates per superframe, a request moving a lane to its next
one, the window judged after the discard settles), from about one start in six with two to
seven pattern lanes. The same model gave the final rule's counts for both new runs exactly
(24 and 16 requests) and escaped from every start with the pattern in every codeword, or
in the same codewords, on one to eight lanes. It is not part of the project.

Two faults of the first version of the new error rule were found before layout: popping
the flag queue at the output shifts it when the payload writer drops a codeword while the
output still holds older ones, so the queue is popped at the writer; and the 16-way select
of the queue's head lay on the paths to the pop and commit registers, so the head's flag is
registered.

The spec's depth budget now covers the stopped core clock: the discard after the dropped
codeword leaves at most 20 of 32 words, and the alignment adds at most the 8 words of skew.
With a lane 15 words late, outside the specified skew, the fill's unit bench saw the
alignment after a stop overflow again.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - route-29
     - partition: its flow times each core port group against its budget plus 80 ps.
       Top: the first fill rules and the read registers clocked late
     - partition GDS, every port group 106.3 ps or more inside its share. Top stopped in
       the ECO, whose crosstalk estimate put the fill's state register at -95 ps
   * - route-30
     - final fill rules with the writer's and output's events registered
     - GDS. Static bound -96.0 ps at 22 endpoints (the fill's pop registers, 13 read
       registers), forecast -94.2 ps at 61. Overflow 2,904 tracks
   * - route-31
     - the queue's head registered, the fill's pop and state cones at twice the spacing,
       then the trim stage
     - GDS, final layout. Static bound -0.2 ps at one endpoint before the trim stage and
       -0.1 ps after it, forecast -21.9 ps at 10. Overflow 4,310 tracks

Partition port margins. On route-28 ``realign_toggle`` reached its register through a
delay cell used as the port buffer (62 ps, driving 3.8 fF) and three hold cells, although
hold at FF had 53 ps to spare on that path, and ``fill_pop`` passed two hold cells. The
partition's flow now times each core port group against its budget plus the 80 ps that it
keeps, so its repairs make these paths faster and its hold repair leaves them alone.
Sign-off and the layout checks read the budgets as they stand.

.. code-block:: none

   direction ports                     budget    slack     time  (route-29, make fec_lane-port-slack)
   input  fill_pop                        520    150.2    299.8
   input  degrade realign_toggle          640    119.3    210.7
   input  dec_in_*                        640    106.3    223.7

Read stage. The read registers are clocked one buffer stage late (+26.5 ps as built on
route-30). Their misses under the static bound fell from 64 endpoints to 13 on route-30,
and to none on route-31. The bank read clock landed at -27.7 ps on route-30, against -40
aimed and -35.9 on route-28, because the register tree grew by 35 ps and the bank tree by
45 ps after the clock tree stage. An earlier bank clock was not tried, since the banks'
read and write clocks share one buffer and the banks' input pins kept as little as 3.3 ps
with every coupling doubled.

Fill pops. On route-30 the worst endpoints under the static bound were the fill's pop
registers (-96.0 ps). Their paths ran from the fill's state register through long wires
toward each partition, 270 fF of load in all, and the ECO, which sizes cells but adds no
buffers at the top, could not shorten them. On route-31 the 336 nets in the logic cones of
the pop and state registers are routed at twice the spacing, and the queue's head is a
register, and the ECO's own estimate with every coupling doubled went from -140.7 ps to
-0.1 ps.

Trim. The one endpoint left under the static bound on route-31 is ``u_lane3/scan_in[0]``,
a scan input held in functional mode to 40% of the period from the top's ``scan_in[6]``
port, behind four repeaters and the partition's 136 ps setup at that pin. The new trim
stage swapped the last repeater to SLVT, which took the crosstalk check's reading from
-0.2 ps to -0.1 ps.

Global route overflow. Route-28 overflowed 6,062 tracks, 94% of them in the middle of the
bank array (x 120 to 200 um, y up to 120 um), where the fill's 512-bit lane inputs meet the
channel banks' write buses. The three top layouts of this release, from netlists that
differ only in the fill's control logic, overflowed 7,100, 2,904 and 4,310 tracks (route-29
to route-31), 64% of route-31's in the same region. On route-29 that region held 2,312
repair cells of the flow (851 hold cells, 1,006 slew buffers and 455 timing repeaters)
beside 452 cells of the fill. The overflow follows the placement of the same logic, not a change of the netlist,
and it ends in no router violation.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record``, started at d66d36a on route-29 and route-31, gave
SIGNOFF PASS for both levels and wrote ``runs/signoff.csv`` (commit fa76434):

.. code-block:: none

   figures: ... power_mw=10.346 period_ns=1 setup_slack_ns=0.067603 hold_slack_ns=0.013857 ...
   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=33164 ... power_mw=406.69 period_ns=1 setup_slack_ns=0.084388 hold_slack_ns=0.007734 ...
   PASS  mutants      4 of 4 items passed, 2244 s
   PASS  drc          3 of 3 items passed, 2541 s
   SIGNOFF PASS santiam_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed but the top's crosstalk check, which stands in
``signoff/pending``:

.. code-block:: none

   santiam_fec final.odb: hold buffers 11130 cells of 723.9 um2, 9.42% of 7686.0 um2 of the design's cells, limit under 10%: pass
   block of the top and 8 fec_lane: hold buffers 51938 cells of 3203.7 um2, 6.72% of 47700.3 um2 of the design's cells, limit under 10%: pass
   VDD: 1.644% (11.5 mV), limit 3%: pass
   VSS: 1.946% (13.6 mV), limit 3%: pass
   flat func SS setup: worst slack 44.1 ps ... flat func FF hold: worst slack 7.7 ps
   output fill_valid fill_cw_start fill_sf_start           24    640    479.3  160.7  u_lane7/fill_sf_start -> u_fill.pop[1]$_SDFF_PP0_/D
   fec_lane crosstalk: PASS
   santiam_fec func setup_SS, couplings doubled: FAIL (u_laneN/scan_in 1)
   santiam_fec func setup_SS, forecast: FAIL (u_read_rotator.partition_channel$_DFF_P_/D 9, u_laneN/scan_in 1)
   santiam_fec shift hold_FF, forecast: FAIL (u_laneN/lane_data 3)
   SCAN SHIFT PASS santiam_fec: 20 chains, 54697 flip-flops, 7188 shift cycles

The top's mutant draw caught 27 of 30 and 16 of 20 control mutants. Its new survivor,
bit 2 of the superframe queue's write pointer stuck at 1, changes only the codeword-0 error
run, which no run of the sign-off bench decides. With it applied in a scratch copy,
``marker_lockstep`` and the fill's unit bench failed. No run with the release bars
(``SIGNOFF_ARGS=--release``) was made for release 1.6.

.. list-table::
   :header-rows: 1

   * - figure
     - route-28 (release 1.5)
     - route-29 and route-31 (release 1.6)
   * - sign-off setup / hold, top
     - +57.2 / +9.5 ps
     - +84.4 / +7.7 ps
   * - sign-off setup / hold, partition
     - +73.6 / +12.9 ps
     - +67.6 / +13.9 ps
   * - crosstalk, static bound setup, top
     - -29.5 ps (68 endpoints)
     - -0.1 ps (1 endpoint)
   * - crosstalk, forecast setup, top
     - -57.4 ps (111 endpoints)
     - -21.9 ps (10 endpoints)
   * - crosstalk, forecast hold at FF in shift mode, top
     - +1.0 ps
     - -10.0 ps (3 endpoints)
   * - partition's margin of its port budgets
     - 69.1 ps
     - 106.3 ps
   * - top's margin of its port budgets
     - 154.0 ps
     - 160.7 ps
   * - hold buffers, top
     - 7.04%
     - 9.42%
   * - global route overflow, top
     - 6,062 tracks
     - 4,310 tracks
   * - power at the workload, TT
     - 406.1 mW
     - 406.7 mW

Not checked
-----------

* The forecast's hold at FF in shift mode now misses at three lane bus pins of ``u_lane3``
  (-10.0 ps), which route-28 met. The top's hold buffers rose from 7.04% to 9.42% of its
  design cell area, under the 10% limit. The late read registers' scan inputs took 1,040
  hold cells at route-29's global route. Where the rest came from was not traced.
* The ECO script uses the name ``port_margin`` for its own margin on port paths (30 ps),
  the name that the partition's settings now give to the 80 ps of its port budgets. The
  partition's constraints are read before the ECO sets it, so the 80 ps holds, but the
  shared name is a hazard for later edits.
* The retry reset of the fill (``fill_control.v:286``) and bit 26 of CODEWORDS remain
  mutant survivors without a run that shows them.
* The control run of the forecast's fitted terms and the split of the power figure were
  not made again on the new layouts.
