Release 1.5
===========

Release 1.5 repairs six behaviours of release 1.4 that broke what the specification, the
interface note and the design review promise, times the lane clocks at their fastest
allowed period, and measures the skew schedule's write hold at the bank pins. The RTL
changes reach both levels (the fill, the payload output and writer, the AHB registers and
the partition's elastic buffer), so both were laid out again from the new RTL rather than
changed by an ECO of route-25. No ECO script or patch of route-25 exists to keep.

Repairs
-------

Each repair has a testbench run that fails on the RTL of release 1.4 (commit 7deac64,
RTL of d597797) and passes on the new RTL. The top-level testbench's new runs are beyond
the twelve that the sign-off command's bench takes, so ``make unit-bench`` runs them with
the unit tests.

.. list-table::
   :header-rows: 1

   * - case
     - cause
     - repair
     - run, and its failure on release 1.4
   * - Repeated ``pay_ready`` stalls of 33 to 40 cycles lose codewords
     - The output paced first beats from the cycle in which a codeword was in its buffer,
       which a stall moved through the writer's wait, and the shift decayed by only 0.25
       cycle a codeword, so each stall added to the last.
     - Due times count from the sequencer's completion pulse plus the writer's shortest
       latency (65 cycles), so the writer's wait delays only its own codeword.
     - ``stalls``: "33-cycle stalls 10 codewords apart: DROPPED reads 3, 3 codewords
       missing at the port"
   * - Two lanes with a recurring marker pattern realign for ever
     - Every request moved every lane one candidate on, the lanes on the true marker
       included, so two lanes on different candidates kept their distance.
     - A window that fails again before any alignment sends its request to the smaller
       side only.
     - ``marker_escape``, ``marker_escape_idle``: "no escape from the marker pattern 40901
       ns after lane 5's reset: REALIGNS reads 26, 0 codewords garbled"
   * - A core reset released near a superframe start realigns every lane
     - The fill settled 32 cycles after the lanes were back, whatever the heads showed, and
       could open its window inside the spread of the lanes' starts.
     - The settling count restarts at every superframe start seen at a head, and the
       discard keeps the heads of its last two cycles.
     - ``core_reset_phase``: "REALIGNS reads 1", "LANE_FAULT reads 0xff00b500", "first
       codeword after the release is 65, codeword 0 of superframe 5 is 41"
   * - Lock loss sets the lane's underflow bit
     - The head's valid flag falls an edge after the lock, and a pop decided in the cycle
       of the lock loss reached an empty head.
     - The elastic buffer counts an underflow only for a pop of a locked lane.
     - ``lock_loss_faults``: "realign request: LANE_FAULT reads 0xff00ff7f, underflow set
       for lanes 0xff"
   * - After another lane's clock is lost, the earliest healthy lane overflows
     - Discarding popped a lane at its own write rate, so the words gathered while the lost
       clock was detected stayed, and a failed window then held the earliest lane past 32
       words.
     - Discarding pops every lane at every cycle, and the top masks the underflow events
       of those pops.
     - ``lost_clock_overflow``: "lost clock of lane 1 for 202.5 ns: LANE_FAULT reads
       0xff020220, healthy lanes 0x20 overflowed"
   * - ``ahb_hreadyout`` low while ``hresetn`` is low
     - The capture flag of an access in reset held the bus low for three cycles anywhere
       in the reset, and had no reset of its own.
     - A flag set by ``hresetn`` and cleared at the first ``hclk`` edge after its release
       decides ``ahb_hreadyout`` in reset, so only an access in the release cycles waits.
     - AHB unit test: "FAIL reset: ahb_hreadyout high at every hclk edge in reset (12 of
       551 edges not high)"; in the four-state simulator "ahb_hreadyout is x at an hclk
       edge in reset"

The marker-pattern rule has a case that timing cannot tell from lane skew: a pattern in
the first words of codeword 0 lies within the window with the true lanes. The fill then
aligns and the codewords fail, the error run moves every lane and the failed window after
it moves every lane again. In ``marker_escape_idle`` (two lanes with the pattern in every
codeword) the block escaped after 16 requests, 22.0 us after the reset, against 18
requests and 40.1 us that the rule allows. The specification's section "Fill and
alignment" gives the rule and the bound.

The fill's unit bench found one fault of the first settling rule before the layout: the
last discard pop could take a start that reached a head in the settling cycle, and a core
reset released 32 cycles ahead of a start then realigned every lane. The discard now
pops nothing in the last two cycles of the count.

Lane clocks and skew schedule
-----------------------------

Both levels' functional constraints, and so the hand-off constraints, create the lane
clocks at 1,992.4 ps, 3,800 ppm above 500 MHz. The partition's lane clock group keeps
+87.7 ps of setup at SS on route-28 (``u_framer.current[22]``, the lane bus input at its
1,610 ps), and the top's lane routes keep at least 188.9 ps of their 710 ps budget.

``make santiam_fec-skew-offsets`` measured the row "write registers to bank write pins"
from the write registers with no end point, so its worst path could end at another
register's scan input, and it gave the same figure as the row "into the write registers"
(+45.3 / +13.7 ps on route-25). It now ends at the banks' write data, mask, enable and
address pins (4,352 pins) and fails where it finds none. On route-28 that row reads
+129.7 ps at SS and +26.6 ps at FF.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - route-26
     - first fill repair, pops masked by the lock flag, request side chosen from the heads
     - stopped in the ECO. Setup at SS -23.0 ps at ``u_fill.pop[5]`` (the lock flag's AND
       on the late heads), -3.4 ps and -83.4 ps with couplings doubled at
       ``u_fill.expired_lanes`` (a popcount of the late heads into a register)
   * - route-27
     - the lock-loss underflow rule in the partition, the request side from a register of
       the held starts, the payload and AHB repairs, the start flag not yet registered
     - GDS. Setup at SS +31.1 ps, hold at FF +8.7 ps (flow). In the ECO, under the crosstalk
       forecast, -97 ps at ``u_fill.timer`` and -76 ps at ``u_fill.pop``
   * - route-28
     - final RTL, the start flag registered before the settling count
     - GDS, final layout of release 1.5

Route-26 showed two paths that the repairs had put on the late heads from the partitions.
The request side is now chosen a cycle after the expiry from a register of the lanes held
at their start, and the fill no longer masks its pops with the lock flag: the partition
ignores a pop of a lane out of lock instead. Route-27 then missed the crosstalk forecast
at the settling count and the pop registers, where the start flag of the late heads
restarted the count and stopped the pops in one cycle. The flag is registered now, and the
discard stops two cycles before settling.

Sign-off
--------

The first ``make signoff SIGNOFF_ARGS=--record`` on route-28, started at 5124a0a, gave
SIGNOFF PASS for the partition, and the top's LVS check found 18 open nets:

.. code-block:: none

   FAIL  lvs          6 of 7 items passed, 879 s
           fail opens: 18 of 54790 nets open: net62479 (rebuffer62892/Y on M1 at 125.183
           66.186 um does not reach rebuffer62893/A), ...

The ECO's last round had repaired timing with buffers and removed the detailed wires of the
18 nets that it changed (the router's warning), found no cell moved or resized in its own
comparison, and saved the database without routing them. The extraction warned of each
open net, and no stage failed. The ECO now routes every signal net left without wires in
each round and fails if one remains when it saves, and the final stage fails on any signal
net without wires; run on the database of that first route-28, it stopped with "18 signal
nets have no wires, the first net42835". ``make flow`` then ran the two stages again: the
partition's final DEF and GDS came out byte for byte as before, and the top's ECO routed
the 18 nets in its last round, with the same figures in every round.

The second run, started at 623daac on the mended route-28, gave SIGNOFF PASS for the
partition again, and the top's gate-level check failed one of its 24 runs:

.. code-block:: none

   FAIL  gatesim      23 of 24 items passed, 990 s
           fail final/test=reset_min: fails from seed2: %Error: fakeregfile_128x64.v:56:
           Assertion failed in ...u_extrinsic14.u_memory: read and write of address 1 at one edge

The run reset_min starts the clocks 20 ns before the first reset, from a random state, and
the bank model's collision check armed itself after three idle edges in a row. The random
controls gave three, and then a collision at 15 ns, before any reset. The check now arms
after 32 idle edges, which every core reset gives, since the banks stay idle until a
codeword has filled. A scratch bench saw it stay quiet on a collision after 5 idle edges
and report one after 40.

The third run, ``make signoff SIGNOFF_ARGS=--record`` started at 26f5e73 on the same
layouts, gave SIGNOFF PASS for both levels and wrote ``runs/signoff.csv`` (commit
fcef692):

.. code-block:: none

   figures: ... power_mw=10.298 period_ns=1 setup_slack_ns=0.073622 hold_slack_ns=0.012864 ...
   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  gatesim      24 of 24 items passed, 1241 s
   PASS  mutants      4 of 4 items passed, 2897 s
   PASS  drc          3 of 3 items passed, 3651 s
   SIGNOFF PASS santiam_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's sign-off setup slack is +57.2 ps and its hold slack +9.5 ps (+61.6 and +10.3 ps
on route-25), the partition's +73.6 and +12.9 ps. Every own check passed but the top's
crosstalk check, which stands in ``signoff/pending``:

.. code-block:: none

   santiam_fec hold_buffers: PASS   (7.04% of the top's design cell area, 6.19% of the block)
   santiam_fec flat_timing: PASS    (+32.9 ps setup at SS, +9.6 ps hold at FF)
   santiam_fec transport: PASS      (at least 154.0 ps of each budget, 188.9 ps of the lane's)
   santiam_fec ir_drop: PASS        (VDD 1.785%, VSS 1.742% summed)
   fec_lane crosstalk: PASS
   santiam_fec crosstalk: FAIL      (doubled -29.5 ps at 68 endpoints, forecast -57.4 ps at 111)
   SCAN SHIFT PASS santiam_fec: 20 chains, 54657 flip-flops, 7188 shift cycles

No run with the release bars (``SIGNOFF_ARGS=--release``) was made for release 1.5.

.. list-table::
   :header-rows: 1

   * - figure
     - route-25 (release 1.4)
     - route-28 (release 1.5)
   * - sign-off setup / hold, top
     - +61.6 / +10.3 ps
     - +57.2 / +9.5 ps
   * - sign-off setup / hold, partition
     - +72.9 / +13.3 ps
     - +73.6 / +12.9 ps
   * - crosstalk, static bound setup, top
     - +3.2 ps
     - -29.5 ps (68 endpoints)
   * - crosstalk, forecast setup, top
     - -58.2 ps (80 endpoints)
     - -57.4 ps (111 endpoints)
   * - hold buffers, top
     - 11.00%
     - 7.04%
   * - skew schedule, write registers to bank write pins, hold SS / FF
     - +45.3 / +13.7 ps (to any end point)
     - +129.7 / +26.6 ps (to the bank pins)
   * - power at the workload, TT
     - 407.1 mW
     - 406.1 mW

Not checked: the control run of the forecast's fitted terms and the split of the power
figure were not made again on route-28, and the new mutant survivor ``fill_control.v:244``
(the reset of ``retry``) has no test yet.
