Crosstalk forecast
==================

Release 1.2 met the specification's static crosstalk target (every coupling doubled for
setup, removed for hold) on both levels, while the router's crosstalk forecast, which
weighs each neighbour by whether its timing window meets the victim's and by the victim's
own edge, missed at the top by -66.9 ps of setup and -18.9 ps (functional) and -45.7 ps
(shift) of hold at FF. This record covers the second target that the specification now
sets, the trace of the forecast's hold loss, the check, and the runs that followed.

Check
-----

``make fec_lane-check-crosstalk`` and ``make santiam_fec-check-crosstalk`` now judge the
forecast as well: setup at SS and hold at SS and FF under the forecast must meet at every
endpoint of both modes, on the same extraction with every pair of nets. The check fails
where the forecast's control run without its crosstalk terms moves any worst slack away
from the extracted timing by more than 0.05 ps, and where a report cannot be read. On
route-15, as released in 1.2 (commit 620971f), the top's check failed in both modes and
the partition's passed:

.. code-block:: none

   setup_SS  forecast      -66.9 ps    509 below 0  u_write_rotator.bank_data[437]$_DFF_P_/D
   hold_FF   forecast      -18.9 ps     40 below 0  u_lane0/lane_data[18]
   santiam_fec func setup_SS, forecast: FAIL (u_fill.u_writer.g_bank.data$_DFF_P_/D 230,
     u_write_rotator.bank_data$_DFF_P_/D 190, u_read_rotator.partition_channel$_DFF_P_/D 47, ...)
   santiam_fec func hold_FF, forecast: FAIL (u_laneN/lane_data 37, u_bank_array.u_extrinsicN.u_memory/wdata_in 3)
   hold_FF   forecast      -45.7 ps    244 below 0  u_lane3/lane_data[58]
   santiam_fec shift hold_FF, forecast: FAIL (u_laneN/lane_data 183, u_write_rotator.aligned$_DFF_P_/SI 34, ...)
   santiam_fec crosstalk: FAIL in 36 s at 8 threads

   fec_lane func: setup_SS forecast +0.5 ps, hold_FF forecast +7.8 ps: PASS

The control run's guard was seen to fail too. With a copy of the forecast hook whose
control run kept its crosstalk terms, the partition's check on its final layout stopped:

.. code-block:: none

   fec_lane func: cannot run, forecast: without its crosstalk terms the forecast moves setup_SS from 65.899536 to 0.484252 ps
   FAIL

Hold trace
----------

``make santiam_fec-forecast-parts`` times the forecast on the final layout once as is and
then with one part changed at a time. On route-15 (worst slack in ps, endpoints below 0):

.. list-table::
   :header-rows: 1

   * - timing
     - lane buses, FF, func
     - lane buses, FF, shift
     - setup at SS, func
   * - as extracted
     - +20.4, 0
     - +20.4, 0
     - +48.9, 0
   * - couplings removed
     - +10.1, 0
     - +10.1, 0
     - +81.2, 0
   * - forecast
     - -18.9, 37
     - -45.7, 183
     - -66.9, 509
   * - forecast, couplings removed from the extraction
     - -37.5, 181
     - -54.4, 334
     - +69.3, 0
   * - forecast without its crosstalk terms
     - +20.4, 0
     - +20.4, 0
     - +48.9, 0
   * - forecast at coupling factor 1
     - +20.4, 0
     - +20.4, 0
     - +48.9, 0
   * - forecast, virtual clocks not followed
     - -18.9, 37
     - -45.7, 183
     - -66.9, 509
   * - forecast, layout parts off
     - -18.9, 37
     - -45.7, 183
     - -66.9, 509
   * - forecast, no holds through copies of blocks
     - -18.9, 37
     - -45.7, 183
     - -66.9, 509
   * - forecast, no slew at the lane inputs
     - -18.9, 37
     - -45.7, 183
     - -66.9, 509

The hold loss is a crosstalk term. It goes with the crosstalk terms and with the coupling
factor, and none of the port conventions of the aim moves it (the constraints name no
virtual clock). It does not come from the extracted couplings: removing them makes the
forecast's hold worse, because the plain edges get faster while the forecast still
brings early edges forward by the net's share of wire, the input's slew and the gate,
which it reads from the layout and the cells. No part of it may be left out.

The worst path shows where it lands. The lane bus ``lane0_data[18]`` leaves its port
through a delay cell, ``input55852`` (``HB1xp67``), which drives 5.8 fF of wire:

.. code-block:: none

                                          as extracted    forecast
   input55852/Y  (HB1xp67, 5.8 fF)           31.4 ps       9.4 ps
   rebuffer65124/Y (BUFx4, 11.1 fF)          35.8 ps      23.4 ps
   hold69703/Y (HB4xp67, 0.4 fF)             49.5 ps      47.7 ps
   hold69704/Y (HB1xp67, 1.2 fF)             16.3 ps      13.9 ps

A delay cell that drives a long wire loses up to two thirds of its delay, one that drives
a short wire a tenth. Global routing's hold repair had turned 176 of the top's port
buffers on the lane buses into delay cells. In shift mode the forecast also asks 8 to
36 ps more hold at the partitions' ``lane_data`` pins (``library hold time`` 79.6 ps
against 42.6 ps at ``u_lane3/lane_data[58]``, with the same arrival), which goes with the
crosstalk terms too and does not follow the layout parts, the clocks' latency or the
couplings.

Setup trace
-----------

On route-15 the forecast's loss against the extracted timing grows with the slowest edge
on a path: 159 ps on paths whose slowest edge is under 100 ps, 222 to 232 ps between 100
and 160 ps, and 246 to 265 ps above, and the share of paths that miss grows from 9% to
42%. The worst paths are chains of ``BUFx2`` and ``BUFx3`` that each drive 11 to 18 fF of
bus wire from the write-align registers to the inverse rotator. Setup repair under the
forecast resized none of them, since by its own price of area each step gained less than
it cost. Replacing two of the ``BUFx2`` on the worst path of trial B2 by ``BUFx8`` gained
108 ps there, and a rule that gives every buffer, inverter and scan flip-flop on a failing
path at least the size that its load calls for took that layout from -51.2 ps to -2.6 ps
under the forecast before routing.

Runs
----

Each trial is the whole flow of both levels at 8 threads unless noted, judged by the ECO's
own reading (which also holds the transport routes to their budgets) and, where it reached
GDS, by the crosstalk check.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - top, global routing
     - top after the ECO: setup doubled, forecast (ps)
     - hold FF, forecast (func, shift)
   * - A
     - 150 ps limit on data transitions in both levels, top hold repair without resizing,
       ECO repairs under the forecast too, shift mode in the ECO
     - -161.0 ps, 115 pins over the limit
     - -102.4, -76.2 after 3 rounds, stopped
     - met
   * - B1
     - A with new delay cells moved next to their loads
     - -200.6 ps, 17,229 buffers at placement
     - -62 to -146 in 5 rounds, stopped
     - met
   * - B2
     - B1 with the top's limit at 200 ps, 6 threads
     - +39.0 ps, 12,423 buffers at placement
     - -23.1, -51.2 (check)
     - +10.4, +10.0
   * - C
     - B2 at 8 threads, drivers sized for their load
     - -4.4 ps
     - -152 to -203 in 4 rounds, stopped
     - met
   * - C2
     - C without flip-flop sizing
     - -4.4 ps
     - -160, -177 at the fill's transport budget, stopped
     - met
   * - D
     - route-15's layout steps (no limit, partition unchanged), new ECO
     - -7.5 ns: the sequencer's 1,040-pin write enable left unbuffered
     - not run
     -
   * - D2
     - D with one buffer in front of each SRAM on data nets over the fanout limit, delay
       cells on long wires made buffers
     - +21.3 ps
     - -82.0, -58.7 (check)
     - +10.3, +10.0
   * - E
     - D2 with the ECO's flavor swaps allowed to SLVT
     - +41.3 ps
     - -9.5, -8.1 (check), two port paths each
     - +10.6, +10.0
   * - F
     - E with drivers on port paths sized with 30 ps more margin
     - +41.3 ps
     - -9.6, -5.2 (check), one port path
     - +10.6, +10.0
   * - G
     - F with port paths also repaired with buffers to that margin
     - +41.3 ps
     - +10.1, +4.1 (check), both modes pass
     - +10.3, +10.0
   * - H
     - G with the partition paying the lane buses' hold (its lane inputs from 200 ps
       ahead of its mean clock), partition ECO under the forecast too
     - not run
     - partition -3.7, -25.4 after 6 rounds, stopped
     - partition met
   * - I
     - G with the top's lane bus routes held to 600 ps at SS
     - +15.4 ps
     - -86 to -137 on the lane routes, -119 at the fill under the forecast, hold short in
       shift mode, stopped after 7 rounds
     -
   * - route-16
     - G with the lane bus routes held to 850 ps
     - +24.3 ps
     - +10.1, +12.1 (check), both modes pass
     - +10.5, +8.4

The 150 ps limit made the top's placement add 4,800 buffers more than 200 ps did and left
global routing 240 ps worse, and every trial with a limit at the top also moved its
placement far from route-15. The limit was therefore dropped. The slow edges that cost the
most are those of small drivers on long wires, which the ECO now sizes for their load.

A and B2 showed that the forecast's hold is met by repair under the forecast once the new
delay cells stand next to the pins that they delay, in both modes, which the ECO now times
side by side. Before the first round the ECO turns the delay cells that drive long wires
back into buffers (278 on route-16, most of them the lane buses' port buffers). The top's
hold buffers rose from 6.41% to 8.29% of its cell area (5.12% to 5.43% of the whole block),
against the limit of 10%.

D2's remaining misses were the read rotator's select path from
``u_sequencer.read_rotation``, whose clock branch is ten buffers deep and grows by 83 ps with
its couplings doubled, against 8 ps at the capturing register, and the mux chains after
it, already in LVT. E lets the flavor swaps on failing paths go to SLVT, which closed them.

In E the ECO read its port paths about 20 ps better than the check, because a port's delay
counts from a reference register that the constraints choose when they are read, and the
check, reading them on the final layout, chose one whose clock came later. The ECO now
sizes drivers on port paths with 30 ps more margin (F).

G met both targets in both modes but failed timing across the hierarchy by 111.6 ps at SS,
on the lane buses: hold repair at the top had put twelve delay cells on each of the worst
lane routes, 1 ns at SS, which the top alone read as a nanosecond of slack, since the
partition's views carry no budget for the lane buses beyond their 900 ps outside. H moved
that hold into the partition instead, which then missed both of its own targets after six
rounds. I held the top's lane routes to 600 ps at SS, and hold repair could then meet
neither the forecast's hold in shift mode nor the routes' own budget (-86 to -137 ps).
Route-16 holds them to 850 ps, and timing across the hierarchy passes with 65.9 ps of
setup and 11.9 ps of hold.

Route-16
--------

Route-16 is built by ``make flow`` at commit 621e69c. The partition's layout is that of
route-15 in every figure (its flow is unchanged, and it met both targets as routed); the
top's is new. The crosstalk checks of route-16:

.. code-block:: none

   santiam_fec func
   setup_SS  doubled       +10.1 ps      0 below 0  u_read_rotator.partition_extrinsic[786]$_DFF_P_/D
   hold_FF   removed       +10.1 ps      0 below 0  u_sequencer.rotate_beta[1]$_DFF_P_/SI
   setup_SS  forecast      +12.1 ps      0 below 0  u_read_rotator.partition_channel[447]$_DFF_P_/D
   hold_SS   forecast      +22.0 ps      0 below 0  u_fill.u_writer.g_bank[11].data[31]$_DFF_P_/SI
   hold_FF   forecast      +10.5 ps      0 below 0  u_read_rotator.partition_extrinsic[1018]$_DFF_P_/SI
   santiam_fec shift
   hold_SS   forecast      +13.4 ps      0 below 0  u_fill.u_writer.g_bank[11].data[31]$_DFF_P_/SI
   hold_FF   forecast       +8.4 ps      0 below 0  u_fill.u_writer.g_bank[1].data[8]$_DFF_P_/SI
   santiam_fec crosstalk: PASS in 31 s at 8 threads
   fec_lane func: setup_SS forecast +0.5 ps, hold_FF forecast +7.8 ps; shift: hold_FF forecast +7.3 ps
   fec_lane crosstalk: PASS in 11 s at 8 threads

The ECO's own report reads the forecast's setup at -30.2 ps because it also holds the
transport routes and the lane routes to their budgets, which are the flow's and not the
sign-off constraints'. It ran ten rounds, added or resized 8,040 cells, swapped 1,826
flavors (475 cells of the top are SLVT, 0.90%) and left no router violation.

.. list-table::
   :header-rows: 1

   * - figure
     - route-15
     - route-16
   * - top, setup at SS, couplings doubled (ps)
     - +10.1
     - +10.1
   * - top, setup at SS, forecast (ps)
     - -66.9
     - +12.1
   * - top, hold at FF, forecast, func / shift (ps)
     - -18.9 / -45.7
     - +10.5 / +8.4
   * - top, timing across the hierarchy, setup SS / hold FF (ps)
     - +44.9 / +11.1
     - +65.9 / +11.9
   * - top, hold buffers (share of cell area)
     - 6.41%
     - 8.29%
   * - top, SLVT (share of cells)
     - 0%
     - 0.90%
   * - top, transport margin left at SS (ps)
     - 181.7
     - 194.7
   * - core clock skew, offsets out, SS / FF (ps)
     - 41.9 / 55.4
     - 59.9 / 55.7

The transition limit was not kept, and non-default rules on the bank buses and a new
placement of the bank registers were not tried: on route-16 the misses that they were meant
for are closed by sizing, SLVT swaps and delay cells at the pins, and every limit trial had
moved the top's placement far from a layout whose ECO converged. The partition's forecast setup stays
thin (+0.5 ps on a decoder path into the clamp's head register).

The final netlist of each level is proved equal to its RTL by the equivalence step at the
end of ``make flow`` (5 s for the partition, 5 s for the top, the partitions and SRAMs
compared at their pins, ``scan_en`` held at 0).

