Crosstalk timing
================

Release 1.1 was signed off with every coupling capacitance taken to ground, which is
right only when a wire's neighbours are quiet on average. The run record "Coupling on the
transport wires" had shown the top failing outside the transport stages once the
couplings were doubled or removed, and the partition had never been measured. This
record covers the crosstalk target of the specification's section "Signal integrity", its
check, the runs that led to route-15, and what the router's crosstalk forecast adds.

Check
-----

``make fec_lane-check-crosstalk`` and ``make santiam_fec-check-crosstalk`` are own checks
of ``make signoff``. Each extracts the level's final layout again with the coupling of
every pair of nets over all layers and with no threshold, then reads the constraints of
each mode as sign-off reads them and times every endpoint three ways: as extracted, with
every coupling doubled (setup at SS) and with every coupling removed (hold at SS and FF).
The factor applies to clock nets too. The check fails where an endpoint misses, where a
report cannot be read, and where the extraction or a timing does not run. It also reports
the router's crosstalk forecast, which it does not judge.

The extraction matters. The coupling record used the router's pair extraction with its
default threshold, which grounds every coupling under that threshold. On the partition's
route-14 layout that kept 3.9 of the 13.1 pF that the same extraction lists with no
threshold, and the top's setup with the couplings doubled read -138.7 ps then against
-191.3 ps now.

First measurement
-----------------

We ran both checks, as committed in 2b0c630, on the final layouts of route-14 (the top's
as saved before the next build, with the partition's views of release 1.1). Both failed:

.. code-block:: none

   fec_lane func: wire 31.2 pF, 80.7% of it coupled between nets and 4.3% to metal without a net
   setup_SS  doubled      -100.9 ps    342 below 0  u_decoder.extrinsic_port[60]$_DFF_P_/D
   hold_FF   removed        +6.4 ps      0 below 0  u_decoder.metric[97]$_DFFE_PP_/SI
   setup_SS  forecast      -91.5 ps    275 below 0  u_decoder.extrinsic_port[60]$_DFF_P_/D

   santiam_fec func: wire 324.9 pF, 70.2% of it coupled between nets and 18.0% to metal without a net
   setup_SS  doubled      -191.3 ps    835 below 0  u_fill.u_writer.g_bank[1].data[16]$_DFF_P_/D
   hold_SS   removed        +4.1 ps      0 below 0  u_write_rotator.bank_data[666]$_DFF_P_/SI
   hold_FF   removed       -28.8 ps    319 below 0  u_lane1/lane_data[10]
   setup_SS  forecast     -185.0 ps   1455 below 0  u_fill.u_writer.g_bank[1].data[16]$_DFF_P_/D
   santiam_fec func setup_SS, couplings doubled: FAIL (u_read_rotator.partition_channel 354,
     u_fill.u_writer.g_bank.data 232, u_write_rotator.bank_data 124, u_read_rotator.partition_extrinsic 109, ...)
   santiam_fec func hold_FF, couplings removed: FAIL (u_bank_array.u_channelN.u_memory/wdata_in 232,
     u_laneN/lane_data 73, ...)

The partition's misses are all inside the Chase decoder (``extrinsic_port``,
``group_reliability``, ``metric``), and shift mode passes there. The top fails hold in
shift mode exactly as in functional mode, since shift mode times the functional paths with
the scan enable free. Hold at the partition and setup in shift mode pass on both levels.

Reading the paths
-----------------

Four fifths of a wire's capacitance is coupling on both levels, so doubling it loads every
driver. The worst top paths were long runs across the corner region on small cells: the
fill writer's broadcast from ``captured`` to a bank's ``g_bank`` register passed an
``INVx1`` (194 ps into 13.8 fF), a ``BUFx3`` into 40.7 fF and an ``AO221x1`` with slews
near 200 ps, and the read rotator's select tree ended on ``AO32x1`` and ``AO32x2`` cells of
the regular threshold at 180 ps each. As extracted these paths had 50 ps and more, so no
step of the flow had sized them. The hold misses were the lane buses into the partitions
and the bank write pins, whose data come from a register of the fill one gate away and
meet the SRAM's 50 ps hold.

Timing repair that sees the coupling where it lands was therefore the first fix: the ECO
extracts the routed layout with every pair, repairs setup with the couplings doubled and
hold with them removed, routes the changes and extracts again, in rounds.

Partition
---------

.. list-table:: Partition, ECO on the coupled extraction (check's reading of the final layout)
   :header-rows: 1

   * - trial
     - repair
     - setup doubled (ps)
     - hold FF removed (ps)
   * - route-14
     - none
     - -100.9
     - +6.4
   * - P1
     - failing paths only, clock couplings doubled on late and removed on early paths, 3 rounds
     - -28.5
     - +11.2
   * - P2
     - failing paths only, one factor on every net, 4 rounds
     - -25.8
     - +10.0
   * - P3 (route-15)
     - every cell and net, one factor on every net, 4 rounds
     - +9.4
     - +11.6

P1 bounded the clocks apart, which read 28 ps worse than the target on route-14 (-129.3 ps)
and is not the target. Confined to the failing paths, setup repair resized 66, 55, 72 and
221 cells in P2's four rounds and stopped each time, since it could not touch the loads
beside a path. P3 lets it
change any cell, since the partition has no congestion: 1,978 cells added or resized and
809 flavor swaps in four rounds, and both modes pass.

Top
---

The top's first build with the new partition views failed before the ECO: repair after
placement had strung repeaters to one ``BUFx24`` that drove the sequencer's write enable to
1,040 pins (a 1.8 ns slew, -5.5 ns at global routing). Release 1.1's build had buffered
that net by its slew. The top's placement now builds trees for nets of over 256 pins by
fanout. A first limit of 32 changed 204 nets and left the transport to ``u_lane6`` and
``u_lane7`` 155 ps short at global routing, so it was raised.

All trials below start from the same routed layout (global routing +8.1 ps as estimated,
ECO start +48.7 ps as extracted, -230.3 ps with the couplings doubled, -42.7 ps at FF with
them removed, in the ECO's own reading, which also holds the transport routes to their
budgets).

.. list-table:: Top, ECO on the coupled extraction (ECO's reading)
   :header-rows: 1

   * - trial
     - repair
     - setup doubled (ps)
     - hold FF removed (ps)
     - slew pins (as extracted)
   * - T1
     - every cell outside congestion, buffers allowed, hold may resize, 4 rounds
     - -839.5
     - -7.4
     - 915
   * - T2
     - failing paths, sizing, hold may resize, 4 rounds
     - -520.9
     - -8.2
     - 100
   * - T3
     - failing paths, sizing, hold adds delay cells only, 4 rounds
     - -84.2
     - -8.3
     - 0
   * - T4
     - every cell outside congestion, buffers, hold adds delay cells only, 4 rounds
     - -79.1
     - -8.2
     - 1
   * - T5
     - T3 with flavor swaps in the congestion, 6 rounds
     - -51.2
     - -8.1
     - 0
   * - T6
     - T5 with sizing and delay cells in the congestion too, 6 rounds
     - -19.1
     - +5.6
     - 0
   * - T7
     - T6 with up to 12 rounds (11 ran)
     - +2.5
     - +10.0
     - 0
   * - T8 (route-15)
     - T7 with the limits repair in the congestion too
     - +10.1
     - +10.0
     - 0

T1 was run on the first build with the fanout limit of 32 (start -268.0 ps and -39.6 ps),
the others on the build with 256.

T1 and T2 damaged the layout. The worst paths of T2 were lane buses whose port buffer and
slew buffers hold repair had turned into delay cells (``HB1xp67`` into 42 fF, a 963 ps
slew): with the couplings removed it saw the lane buses short of hold and their setup far
from the limit. Hold repair now only adds delay cells (T3). Buffering everywhere outside
the congestion (T4) reached the same worst slack as sizing on the paths (T3), with about
9,200 new cells against 1,412 cells added or resized and a slew miss left, so the top
repairs on the failing paths by sizing.

The remaining misses in T3 lay in the 209 squares of 5 um that the ECO kept out of every
repair for congestion: small cells on the corner region's paths and the six bank write pins
that the fill's registers drive. A flavor swap keeps a cell's layout and wires (T5), and
sizing and delay cells there (T6) routed without a violation. Each round then gained
less, and T7 closed both targets in eleven rounds with 2,734 cells added or resized and
994 flavor swaps.

A sign-off run of T7's layout (slack and electrical checks only) then failed one pin:

.. code-block:: none

   FAIL  electrical   11 of 13 items passed, 565 s
           fail slew/func/SS: 1 pins over; worst hold75696/Y 0.3241 ns (at most 0.32)

A delay cell that hold repair had added in the congestion drove its wire within the
flow's 10% slew margin, and the limits repair, which still kept out of the congestion,
had left it (two pins in the ECO's report). The limits repair now goes wherever the
timing repairs go (T8): 2,707 cells added or resized and 1,098 flavor swaps in eleven
rounds, and no pin left within a margin.

Route-15
--------

Route-15 is ``make flow`` at commit 93f9667. The crosstalk checks on its final layouts
(same commit):

.. code-block:: none

   fec_lane func     setup_SS doubled +9.4 ps   hold_SS removed +36.8 ps   hold_FF removed +11.6 ps   PASS
   fec_lane shift    setup_SS doubled +4041.5   hold_SS removed +36.8      hold_FF removed +11.6      PASS
   santiam_fec func  setup_SS doubled +10.1 ps  hold_SS removed +15.7 ps   hold_FF removed +10.0 ps   PASS
   santiam_fec shift setup_SS doubled +2747.9   hold_SS removed +15.7      hold_FF removed +10.0      PASS

As extracted, the partition has +65.9 ps of setup and +12.3 ps of hold at FF, and the top
+48.9 ps and +11.1 ps. Hold buffers take 4.89% of the partition's cell area (2.94% on
route-14), 6.41% of the top's and 5.12% of the whole block's.

Forecast
--------

The router's forecast is worse than the static estimate at the top, and at the
partition's setup it nearly meets:

.. code-block:: none

   fec_lane func     setup_SS forecast   +0.5 ps      0 below 0    hold_FF forecast   +7.3 ps     0 below 0
   santiam_fec func  setup_SS forecast  -66.9 ps    509 below 0    hold_FF forecast  -18.9 ps    40 below 0
   santiam_fec shift                                               hold_FF forecast  -45.7 ps   244 below 0

``make santiam_fec-forecast-trace`` (script of commit 410d4b9, run on route-15) times the
forecast's twelve worst endpoints of each kind as extracted, with the static estimate,
with the forecast, and with the forecast on the same extraction with every coupling
removed:

.. code-block:: none

   endpoint                                      extracted     static   forecast  uncoupled
   u_write_rotator.bank_data[437]$_DFF_P_/D         +266.9      +19.6      -66.9     +411.6
   u_fill.u_writer.g_bank[1].data[7]$_DFF_P_/D      +253.8      +15.6      -63.2     +416.2
   u_lane0/lane_data[18] (hold, FF)                  +21.3      +15.4      -18.9      -15.2
   u_lane2/lane_data[39] (hold, FF)                  +37.1      +10.4      -18.5      -25.6

On setup the forecast's loss rests on the extracted couplings: with them removed its
slack is above the extracted one. It takes about 1.3 times the static estimate's loss on
the write rotator's and the fill's bank paths (334 ps against 247 ps at
``bank_data[437]``). On T7's layout the worst such path ran a small flip-flop (255 ps from
clock to output) and three small buffers of 150 to 175 ps over the corner region, all of
whose neighbours are bits of the same bus and switch on the same edge. The forecast counts that as a larger
push than a doubled capacitance. On hold at the lane buses the forecast misses as much
with every coupling removed as with them, so that part of its loss does not come from the
layout's couplings, and we cannot trace it further. No crosstalk analysis of sign-off
quality is installed to settle which estimate is nearer.

Not checked
-----------

* Glitches on quiet wires are not analysed, because the ASAP7 libraries carry no noise
  data, so no noise limit can be applied.
* Coupling to metal without a net (18% of the top's wire capacitance, mostly the covers of
  the partitions and banks and the supply grid) stays grounded in every timing.
* The top times each partition through its view, whose arcs come from the partition's
  layout as extracted, so the partition's inside is judged by the partition's own check.
* The crosstalk check is not compared with the sign-off command, which has no crosstalk
  check.

Later
-----

The run record "Crosstalk forecast" continues from here. The forecast became a second
target, its hold loss at the lane buses was traced with control runs to its crosstalk terms
(the early edges of delay cells that drive long wires), and route-16 meets both targets on
both levels.
