Spare cells and decoupling
==========================

Release 1.4 puts groups of spare gates and flip-flops and the kit's decoupling cells into
the base layers of both levels, and closes both levels again with them. The same runs
carry the lane bus budget pair, the partition's ECO under the crosstalk forecast, and the
GDS written without dates. This record covers the runs that decided the spare placement,
route-17 to route-22; the specification's section "Spare cells and decoupling" gives the
plan.

Route-17: first groups
----------------------

Route-17 (commit 0727426) placed 35 groups in the partition and 86 at the top, on a base
grid and by the control registers, clear of the 15% of tiles with the highest wire demand.
The partition closed at +10.0 ps of setup under the forecast and +12.2 ps of hold at FF,
both in its ECO's figures, where route-16 had +0.5 ps of forecast setup. The top's ECO
stopped at -76.0 ps under the forecast, and the crosstalk check read -21.9 ps at 11
endpoints of the read stage and the register block's counters, while the static bound
was met (+1.3 ps). A partial sign-off run of
the partition showed that the sign-off checks ``equiv``, ``rtl``, ``gatesim``, ``slack``
and ``crossings`` take the spares as they stand, and that ``structure`` failed on a tie
cell and its net sharing one name, which the netlist reader refuses.

Route-18: lane budget, clocks unjoined
--------------------------------------

Route-18 added the lane bus budget pair (710 ps). The partition's partial sign-off run
failed ``structure`` on 114 undriven clock pins: the spare flip-flops' clock pins had not
been joined, because the tie loop took only pins of signal type and a clock pin has its
own. The top missed the forecast by 28.2 ps at 18 endpoints of the read and write stages.

Route-19: channels kept clear
-----------------------------

Route-19 joined the clock pins, kept the groups out of the channels between partitions,
and let the ECO size the rotators' select cells for their load. The top still missed both
crosstalk targets (-26.8 ps with the couplings doubled at 16 endpoints of the read stage
and the lane scan inputs, and -11.8 ps under the forecast at 9). A third of its 72 groups stood in the bank channels:

.. code-block:: none

   banks x 3.9 to 294.7 um, y 11.4 to 79.0 um
   72 groups, 22 in bank area

The congestion map of global routing puts almost all of the top's overflowed gcells in the
same region (x from 140 to 220 um, y up to 120 um, and the lane bus strip under the
banks), and the rotators' cells fill those channels at the density that the floorplan
allows them.

Route-20: bank array's region kept clear
----------------------------------------

Route-20 kept the bank array's region and 12 um around it clear of groups, which left 48
at the top. The static bound was met (+8.0 ps with every coupling doubled), and under the
forecast the top missed setup by 10.3 ps at six endpoints (the register block's 32-bit
counters and two read stage registers) and hold at FF in shift mode by 7.0 ps at one lane
bus pin. The ECO had ended its rounds with that pin at -7.1 ps under its own forecast, and
its last setup figure under the forecast was 10 to 12 ps better than the check's on the
final layout, on route-19 too. The lane routes kept at least 139.1 ps of the 710 ps
budget.

Route-21 and route-22: ECO at pins and a wider margin
-----------------------------------------------------

Route-21 was stopped before routing when the spare groups by the control registers were
found to count every register as one bit wide: the database keeps the netlist's escaped bit
indices (``\[3\]``), which the width rule did not strip. Route-22 counted widths right, so
the partition got 27 groups and the top 38, and the ECO gained two steps: a delay cell in
front of each endpoint that hold repair leaves under the margin, where its setup allows,
and a setup margin of 20 ps in place of 10 ps. The lane bus pin's hold was met, but both
crosstalk targets failed in the read stage (-15.1 ps with the couplings doubled at 25
endpoints, -36.7 ps under the forecast at 24).

Route-23: the rotators' rows kept clear
---------------------------------------

The read and write stages end in the rows above the banks, where the rotators' 2,048-bit
buses give the highest wire demand. Route-23 kept the groups out of the 35% of tiles with
the highest demand (15% before) and set the ECO's setup margin back to 10 ps, which left
28 groups at the top. The static bound was met (+4.7 ps), the forecast's hold too, and the
forecast's setup missed by 34.7 ps at 37 endpoints of the read and write stages. The hold
buffer check failed: the top's hold cells came to 11.81% of the design's cell area. They
were 8.78% after global routing, and the ECO's hold repairs under the crosstalk estimates,
to 10 ps past the limit in every view, added 4,360 cells:

.. code-block:: none

   santiam_fec 9_detail_route.odb: hold buffers 9061 cells of 627.0 um2, 8.78% of 7143.1 um2
   santiam_fec 10_eco.odb: hold buffers 13421 cells of 956.5 um2, 11.81% of 8099.9 um2

Route-24 and route-25: hold margins
-----------------------------------

Route-24 let the ECO repair hold under the crosstalk estimates to 5 ps past the limit
(10 ps before), since those estimates read hold below sign-off. The hold cells came to
10.58%, the static bound failed by 13.9 ps at 7 endpoints and the forecast's setup by 25.9
ps at 34. Route-25 took the top's hold repair in the stages to 6 ps past the limit and the
ECO's to 3 ps. The hold cells came to 9.41% after global routing, more than route-23's
8.78% at 10 ps, and to 11.00% at the end, so the margin is not what sets them:

.. code-block:: none

   santiam_fec 8_global_route.odb: hold buffers 9641 cells of 672.0 um2, 9.41% of 7137.8 um2
   santiam_fec final.odb: hold buffers 12097 cells of 869.0 um2, 11.00% of 7898.4 um2

Most of the hold cells pay the skew schedule's offsets and the lane buses, as on every
layout since the schedule was built (area of delay cells by the endpoint that they delay,
after global routing):

.. code-block:: none

   lane_data                                   1205     86.7
   u_write_rotator.bank_data[*]                1117     77.3
   u_read_rotator.partition_channel[*]          907     56.6
   u_read_rotator.partition_extrinsic[*]        733     46.0
   u_fill.checked_data[*]                       516     34.6
   u_write_rotator.aligned[*]                   343     21.3

Route-25 meets the static bound (+3.2 ps with every coupling doubled, +3.3 ps of hold at
FF with every coupling removed, +3.2 ps under the forecast), and misses the forecast's setup by 58.2 ps at 80
endpoints, in the read and write stages again, and the hold buffer budget with 11.00%.
It is the final layout of release 1.4.

.. list-table::
   :header-rows: 1

   * - run
     - groups, partition and top
     - static bound, setup at SS (top)
     - forecast, setup at SS (top)
     - forecast, hold at FF (top)
     - top's hold cells
   * - route-16 (release 1.3)
     - none
     - +10.1 ps
     - +12.1 ps
     - +8.4 ps
     - 8.29%
   * - route-17
     - 35, 86
     - +1.3 ps
     - -21.9 ps, 11 endpoints
     - +10.0 ps
     - not read
   * - route-18
     - 38, 83
     - +4.3 ps
     - -28.2 ps, 18 endpoints
     - +10.1 ps
     - not read
   * - route-19
     - 38, 72
     - -26.8 ps, 16 endpoints
     - -11.8 ps, 9 endpoints
     - +10.0 ps
     - not read
   * - route-20
     - 38, 48
     - +8.0 ps
     - -10.3 ps, 6 endpoints
     - -7.0 ps, 1 endpoint
     - not read
   * - route-22
     - 27, 38
     - -15.1 ps, 25 endpoints
     - -36.7 ps, 24 endpoints
     - +10.1 ps
     - not read
   * - route-23
     - 27, 28
     - +4.7 ps
     - -34.7 ps, 37 endpoints
     - +10.0 ps
     - 11.81%
   * - route-24
     - 27, 28
     - -13.9 ps, 7 endpoints
     - -25.9 ps, 34 endpoints
     - +5.1 ps
     - 10.58%
   * - route-25
     - 27, 28
     - +3.2 ps
     - -58.2 ps, 80 endpoints
     - +3.2 ps
     - 11.00%

The partition met both crosstalk targets and its other checks on every layout from
route-18 on. Every top layout met sign-off's own setup at SS by 50 ps or more in the
flow's figures.

What limits the top
-------------------

Without spares, route-16 met both crosstalk targets by about 10 ps and kept its hold cells
at 8.29%. Every layout with spares and the lane bus budget pair has missed the forecast's
setup in the read and write stages, which end beside the banks, by 10 to 58 ps, and the
two that were counted exceeded the hold budget by 0.6 to 1.8 points. The groups are not
where global routing overflows (none of route-25's groups touches an overflowed gcell),
and keeping them out of the bank region and the rows of highest wire demand moved the
misses rather than removing them. Two causes were not separated in the time of this
release: the spare flip-flops are sinks of the register tree, which changes its
clustering and the clock arrivals at the read and write stages (route-25's banks stand 37
ps ahead of the register mean at SS, route-16's 46 ps), and the partition's new views
(lane budget, forecast ECO) change the hold that the top pays at their pins. A run
that holds the spare flip-flops off the tree, and one without the lane budget, would
tell them apart. Both are open.

The price of keeping the top's groups away from the congestion is their reach. On
route-25 the farthest design cell, a repeater in a channel of the west arm at (175, 251)
um, is 194 um from a group, and a new wire of that length costs about 267 ps at SS (from a fit over the
layout's own nets, carried past its longest net of 99 um), more than 64 of the 539 control
registers' setup slack.
