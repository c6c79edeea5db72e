Coupling on the transport wires
===============================

The transport stages of the iteration loop run between the top's read and write-align
registers and the core ports of the partitions. To the upper row (``u_lane1``,
``u_lane3``, ``u_lane5``) these wires cross the lower row on M7, and to the south arm
(``u_lane6``, ``u_lane7``) they run along the corridor, single nets up to 233 um long.
The router's own noise cures are off at the top, because they had added about 30,000
buffers to the wires into and over the partitions (the record "Transport to the upper
row"), and the sign-off timing takes every coupling capacitance to ground. Nothing had
looked at coupling on these wires until this run.

Run
---

We ran ``make santiam_fec-coupling`` at commit ee03b19, at 4 threads, on the final top
layout of route-12, copied unchanged into the build folder. It took 18 s. The
measurement extracts the layout again with the couplings listed by pairs of nets over all
layers, into a file of its own, since the flow's SPEF lists only part of them and grounds
the rest. Total wire capacitance is the same in both files to 0.02 fF, and the whole
top's worst slacks as extracted match the flow's. For each of the 3,896 core port pins of
the eight partitions, it takes the worst setup path at SS and reports every net that the
path drives between the top's register and the pin. It then times every pin in three
ways:

* As extracted, with the couplings to ground, as the flow and the sign-off command time.
* With the couplings between named nets doubled for setup and removed for hold, that is
  every neighbour switching against the wire or with it. This is the usual static
  estimate, not a strict bound. The factor also applies to clock nets, and coupling to
  unnamed metal stays grounded.
* With the router's crosstalk forecast, which delays late edges and hastens early ones
  by the nets around a wire whose timing windows meet its own. Its other terms are held
  neutral. A control run of the forecast without its crosstalk terms must give every
  transport slack as extracted to within 0.05 ps, and it does.

Setup is at SS. Hold is the worse of SS and FF. Unnamed metal is every shape without a
signal net, such as the supply grid and the covers of the partitions and banks. The
partition's view covers M1 to M6 whole.

Capacitance
-----------

.. code-block:: none

   nets on the worst setup paths 10427, wire 508614 um
   capacitance 106305.8 fF (wire 98039.9, pins 8265.8), coupled 86602.6 fF (81.5%)
   coupled to other transport nets 53272.3 fF (61.5%), to unnamed metal 12835.7 fF (14.8%), to other nets 20494.7 fF (23.7%)
   coupled share of a net: median 77.9%, 90th percentile 91.6%, largest 98.9%
   longest net net58798, 233.3 um, on the path of u_lane6/dec_in_channel[90]

Four fifths of the transport nets' capacitance is coupling, and three fifths of that is
to other transport nets. These are mostly bits of the same buses, launched by the same
clock edge through similar buffer chains, so their timing windows overlap and a neighbour
switching against the wire is an ordinary case. The most coupled single net feeds
``u_lane7/fill_valid`` (206.3 um, 43.89 of 45.11 fF of wire coupled, 12.96 fF of it to
unnamed metal).

Timing
------

.. list-table:: Transport paths, worst slack (ps) and paths below 0
   :header-rows: 1

   * - check
     - as extracted
     - couplings doubled or removed
     - crosstalk forecast
   * - setup at SS
     - +115.6, 0
     - -132.7, 51
     - -262.7, 329
   * - hold, SS and FF
     - +35.2, 0
     - +18.4, 0
     - +21.0, 0

.. list-table:: Worst transport slack by partition (ps)
   :header-rows: 1

   * - partition
     - row
     - setup extracted
     - setup doubled
     - setup forecast
     - hold removed
     - hold forecast
   * - ``u_lane0``
     - lower
     - +288.4
     - +153.0
     - +39.2
     - +25.8
     - +21.0
   * - ``u_lane2``
     - lower
     - +376.3
     - +245.3
     - +143.5
     - +30.8
     - +30.0
   * - ``u_lane4``
     - lower
     - +264.9
     - +199.4
     - +44.6
     - +29.2
     - +28.2
   * - ``u_lane1``
     - upper
     - +170.8
     - -103.7
     - -185.2
     - +34.5
     - +32.1
   * - ``u_lane3``
     - upper
     - +203.6
     - -8.8
     - -95.4
     - +32.9
     - +28.6
   * - ``u_lane5``
     - upper
     - +133.5
     - -58.4
     - -166.3
     - +25.7
     - +28.3
   * - ``u_lane6``
     - south arm
     - +144.3
     - -92.5
     - -239.7
     - +18.4
     - +21.7
   * - ``u_lane7``
     - south arm
     - +115.6
     - -132.7
     - -262.7
     - +22.0
     - +22.6

The largest single losses are 274.6 ps with the couplings doubled
(``u_lane1/dec_in_extrinsic[31]``, +170.8 to -103.7 ps) and 410.1 ps in the forecast
(``u_lane7/dec_in_extrinsic[125]``, +147.4 to -262.7 ps). The longest transport paths
carry single control bits to the south arm, such as ``u_lane7/realign_toggle`` with
601.5 um of wire from register to pin (+203.5, +24.7 and -127.8 ps of setup).

Every transport path that fails either estimate goes to the upper row or the south arm.
The lower row keeps at least 153.0 ps with the couplings doubled and 39.2 ps in the
forecast. Hold at the transport pins is met in every case, by 18.4 ps at worst.

The rest of the top
-------------------

The transport is not the only place that coupling reaches. Over the whole top, as
extracted, setup is +72.6 ps and hold +10.0 ps with no endpoint below 0. With the
couplings doubled 344 endpoints miss setup (worst -195.6 ps), and in the forecast 2,965
(worst -262.7 ps). Most are the wide bank paths:

.. code-block:: none

   doubled   setup u_fill.u_writer.g_bank.data$_DFF_P_/D 214, u_read_rotator.partition_channel$_DFF_P_/D 42, u_laneN/dec_in_channel 25, ...
   forecast  setup u_fill.u_writer.g_bank.data$_DFF_P_/D 849, u_read_rotator.partition_channel$_DFF_P_/D 714, u_read_rotator.partition_extrinsic$_DFF_P_/D 539, u_write_rotator.bank_data$_DFF_P_/D 452, ...
   removed   hold  u_laneN/lane_data 32, u_fill.u_writer.captured$_DFF_P_/SI 2, ...
   forecast  hold  u_laneN/lane_data 157, u_bank_array.u_channelN.u_memory/wdata_in 22, ...

Hold fails mostly at the lane buses into the partitions, with a few bank write pins and
registers of the top (38 endpoints with the couplings removed, worst -32.0 ps, and 195 in the forecast, worst
-41.9 ps). Part of the hold loss with the couplings removed comes from the clock nets,
which lose their couplings too.

What it means
-------------

As built, route-12 meets its targets because the sign-off timing grounds every coupling,
and neither the requirements nor the sign-off limits set a target for crosstalk. Both
estimates put the long transport paths to the upper row and the south arm, and the top's
wide bank paths, past the clock period. The transport margin as extracted (115.6 ps at
worst) is smaller than the crosstalk loss on these paths. We therefore list crosstalk on
the top as an open risk. Spacing or shielding of the transport buses, and the router's
noise cures on these nets alone, are not tried.

Not analysed
------------

* Noise on quiet wires (glitches) is not analysed. The router has no glitch analysis, and
  the ASAP7 libraries carry no noise data (their cells give only the supply range as
  noise limits). A charge-sharing bound, the supply times the coupled share, gives
  0.49 V of 0.63 V at the median share, which decides nothing. Every transport wire is
  captured by a core clock register, so a glitch matters only where it reaches the capture
  window, but that is not shown here.
* The forecast does not rest on the extracted couplings alone. In a run by hand on the
  flow's SPEF of route-12, the forecast took 350.1 ps from the path to
  ``u_lane7/dec_in_extrinsic[120]`` (+153.2 to -196.9 ps) with the couplings as extracted,
  and still 177.3 ps (+358.1 to +180.8 ps) with them scaled to 0. We cannot trace the rest
  to the layout, and no crosstalk analysis of sign-off quality is installed to check the
  forecast against.
* With the couplings doubled, the clock nets' couplings are doubled too. On the worst
  path (``u_lane7/dec_in_channel[118]``, +125.0 to -132.7 ps) the launch clock arrives
  41.9 ps later and the capture clock 35.4 ps later, so about 5 ps of that path's loss
  comes from the clocks.
* Coupling to unnamed metal (14.8% of the transport coupling) stays grounded in every
  timing. Over a partition it is coupling to the cover of its view, which stands for the
  partition's own wires and straps.
* Only the worst setup path through each pin is listed. Other paths through the same pin
  share most of its nets.
* The eight ``dec_out_valid`` pins are not timed, since the top leaves them unconnected.
* Only route-12 was measured. A new final layout needs the same make target again.

Route-14
--------

Route-14 holds every transport route to its port budget less 60 ps (the record "Budgets
by port group"), so the routes are 30 to 220 ps faster than on route-12. We ran the same
target at commit 0863811 on the final layout of route-14:

.. code-block:: none

   setup SS   extracted                 +304.8      0  u_lane3/fill_pop
   setup SS   doubled                   +152.2      0  u_lane7/dec_in_extrinsic[121]
   setup SS   forecast                   +34.0      0  u_lane7/dec_in_extrinsic[121]
   hold both  extracted                  +30.4      0  u_lane1/dec_out_extrinsic[73]
   hold both  removed                    +32.5      0  u_lane0/dec_out_extrinsic[51]
   hold both  forecast                   +27.8      0  u_lane1/dec_out_extrinsic[55]

Every transport path now meets setup in both estimates, and hold in every case. The coupled
share is about the same (79.9% of the transport nets' capacitance, 60.6% of that to other
transport bits). The rest of the top still fails both estimates:

.. code-block:: none

   extracted  setup    +55.4     0   hold     +2.6     0
   doubled    setup   -138.7   233   hold     +0.2     0
   removed    setup    +59.7     0   hold    -15.2    25
   forecast   setup   -185.0  1455   hold    -30.6   262

The setup misses are the read rotator's partition registers, the fill's bank data and the
write rotator's bank data, and the hold misses the lane buses into the partitions and the
bank write pins. Crosstalk inside the top therefore stays an open risk outside the
transport, and the points under "Not analysed" hold for route-14 too.

Later measurement
-----------------

This measurement extracted with the router's pair extraction at its default threshold,
which grounds every coupling under that threshold. The crosstalk check that replaced it
as the judge of the whole design extracts with no threshold, and on route-14's top it read
setup with the couplings doubled at -191.3 ps where this record has -138.7 ps, and hold at
FF with them removed at -28.8 ps where this record has -15.2 ps. The run record "Crosstalk
timing" gives those runs and the repairs that followed. ``make santiam_fec-coupling``
stays as a measurement of the transport nets alone.
