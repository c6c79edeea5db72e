Runs
====

Each row is one run of the flow from a clean build folder at the commit
named, at 8 threads. Slack is setup at SS (0.63 V, 100 C) with 5% OCV and
30 ps of uncertainty, and hold at FF, both in ps. Trial runs were judged on
the placed design with ideal clocks and estimated wires, where hold,
overflow and DRC are not measured. Route runs were judged on the extracted
layout, by the flow's own report (route-1) or by the sign-off command
(route-2). Overflow is the global router's count of overflowed edges that
it reports at the end, DRC the detailed router's violations. Area is the
design area that the router reports, macros included at the top, except
for the sign-off row of the partition, which gives cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial-1
     - f5bb831
     - fec_lane
     - detailed placement
     - +35.3
     - 0
     - 
     - 
     - 
     - 3,085 (synthesis)
     - `Trial netlist`_
   * - trial-1
     - f5bb831
     - santiam_fec
     - detailed placement
     - +54.1
     - 0
     - 
     - 
     - 
     - 
     - `Trial netlist`_
   * - trial-2
     - e3e906d
     - fec_lane
     - detailed placement
     - +45.6
     - 0
     - 
     - 
     - 
     - 4,649
     - `Trial netlist`_
   * - trial-2
     - e3e906d
     - santiam_fec
     - detailed placement
     - +11.4
     - 0
     - 
     - 
     - 
     - 84,250
     - `Trial netlist`_
   * - trial-3
     - 8843fcb
     - fec_lane
     - detailed placement
     - +37.4
     - 0
     - 
     - 
     - 
     - 4,589
     - `Trial netlist`_
   * - trial-3
     - 8843fcb
     - santiam_fec
     - detailed placement
     - +41.6
     - 0
     - 
     - 
     - 
     - 83,721
     - `Trial netlist`_

   * - route-1
     - cdef16a
     - fec_lane
     - GDS, extracted
     - +22.8
     - 0
     - +9.5
     - 0
     - 0
     - 4,863
     - `First pass`_
   * - route-1
     - cdef16a
     - santiam_fec
     - GDS, extracted
     - -165.3
     - -58,957
     - +8.5
     - 10,002 edges
     - 7,960
     - 86,072
     - `First pass`_
   * - route-2
     - 6360b4b
     - fec_lane
     - GDS, sign-off run
     - +35.6
     - 0
     - +9.4
     - 0
     - 0
     - 4,830
     - `First pass`_
   * - route-2
     - 6360b4b
     - santiam_fec
     - GDS, sign-off run
     - -49.7
     - -235
     - +9.4
     - 12,706 edges
     - 7,621
     - 85,311
     - `First pass`_
   * - route-3
     - d597797
     - santiam_fec
     - GDS, sign-off slack, electrical and sdc
     - +21.8
     - 0
     - +3.7
     - 9,908 tracks
     - 8,301
     - 86,573
     - `RTL freeze`_
   * - route-7
     - 54cee41
     - santiam_fec
     - GDS, sign-off run
     - -88.4
     - -96
     - -0.24
     - 0 edges short of tracks
     - 8
     - 85,432
     - `Layout after the freeze`_
   * - clock-3
     - 4c2fcfb
     - santiam_fec
     - final, flow's report
     - -8.0
     - -14
     - -7.1
     - 0 edges short of tracks
     - 8
     - 85,519
     - `Bank clock tree`_
   * - clock-4
     - 82d77fb
     - santiam_fec
     - final, flow's report
     - -83.5
     - -240
     - +1.1
     - 0 edges short of tracks
     - 8
     - 85,477
     - `Bank clock tree`_
   * - eco-1
     - 4db3e93
     - santiam_fec
     - route-7 with the ECO stage, sign-off timing
     - -7.7
     - 
     - +8.97
     - 
     - 8
     - 
     - `Transport to the upper row`_
   * - route-8
     - 0ada80a
     - santiam_fec
     - detailed route
     - +9.0 (global route)
     - 0
     - +10.3
     - 1,850 tracks
     - 171
     - 81,263
     - `Transport to the upper row`_
   * - route-9
     - 0ada80a with a strip under the lower row
     - santiam_fec
     - detailed route
     - -0.2 (global route)
     - -0.2
     - +10.2
     - 4,163 tracks
     - 155
     - 81,267
     - `Transport to the upper row`_
   * - route-10
     - 09e06c2
     - santiam_fec
     - GDS, sign-off timing
     - +115.1
     - 0
     - +5.2
     - 3,566 tracks
     - 0
     - 81,252
     - `Transport to the upper row`_
   * - route-11
     - 1135658
     - both
     - GDS, sign-off stopped on the netlist
     - +44.4 (flow)
     - 0
     - +9.5
     - 
     - 0
     - 
     - `Transport to the upper row`_
   * - route-12
     - 621eba0
     - fec_lane
     - GDS, whole sign-off run
     - +34.1
     - 0
     - +9.6
     - 
     - 0
     - 4,825 (cells)
     - `Transport to the upper row`_
   * - route-12
     - 621eba0
     - santiam_fec
     - GDS, whole sign-off run
     - +77.9
     - 0
     - +7.9
     - 8,211 tracks, 0 edges short
     - 0
     - 81,222
     - `Transport to the upper row`_
   * - route-13
     - trial of the first budgets by group
     - santiam_fec
     - GDS, transport check
     - +53.5 (flow)
     - 0
     - +10.0
     - 
     - 0
     - 81,209
     - `Budgets by port group`_
   * - route-14
     - 44b3faa
     - fec_lane
     - GDS, sign-off timing
     - +43.9
     - 0
     - +9.6
     - 2 tracks
     - 0
     - 4,858
     - `Budgets by port group`_
   * - route-14
     - 44b3faa
     - santiam_fec
     - GDS, sign-off timing
     - +61.6
     - 0
     - +1.2
     - 2,180 tracks, 0 edges short
     - 0
     - 81,272
     - `Budgets by port group`_
   * - route-14
     - cb5e8b3
     - fec_lane
     - GDS, whole sign-off run
     - +43.9
     - 0
     - +9.6
     - 2 tracks
     - 0
     - 4,825 (cells)
     - `Release 1.1`_
   * - route-14
     - cb5e8b3
     - santiam_fec
     - GDS, whole sign-off run
     - +61.6
     - 0
     - +1.2
     - 2,180 tracks, 0 edges short
     - 0
     - 81,272
     - `Release 1.1`_
   * - crosstalk P1 to P3
     - 2b0c630 to 448daff, trials
     - fec_lane
     - ECO on the coupled extraction, crosstalk check
     - -100.9 to +9.4 (couplings doubled)
     - 
     - +6.4 to +11.6 (couplings removed)
     - 
     - 0
     - 
     - `Crosstalk timing`_
   * - crosstalk T1 to T8
     - 2b0c630 to 93f9667, trials
     - santiam_fec
     - ECO on the coupled extraction, crosstalk check
     - -839.5 to +10.1 (couplings doubled)
     - 
     - -8.3 to +10.0 (couplings removed)
     - 5,248 tracks, 0 edges short
     - 0
     - 
     - `Crosstalk timing`_
   * - route-15
     - 93f9667
     - fec_lane
     - GDS, crosstalk check
     - +65.9 (flow)
     - 0
     - +12.3 (flow)
     - 2 tracks
     - 0
     - 4,962
     - `Crosstalk timing`_
   * - route-15
     - 93f9667
     - santiam_fec
     - GDS, crosstalk check, sign-off timing
     - +46.6
     - 0
     - +11.0
     - 5,248 tracks, 0 edges short
     - 0
     - 81,320
     - `Crosstalk timing`_
   * - route-15
     - 128f222
     - fec_lane
     - GDS, whole sign-off run
     - +78.6
     - 0
     - +11.8
     - 2 tracks
     - 0
     - 4,929 (cells)
     - `Release 1.2`_
   * - route-15
     - 128f222
     - santiam_fec
     - GDS, whole sign-off run
     - +46.6
     - 0
     - +11.0
     - 5,248 tracks, 0 edges short
     - 0
     - 81,320
     - `Release 1.2`_
   * - forecast A to I
     - 0cf0658 to ced17ad, trials
     - santiam_fec
     - ECO on the coupled extraction and under the forecast, crosstalk check
     - -203 to +10.1 (couplings doubled), -237 to +4.1 (forecast)
     - 
     - -137 to +10.3 (forecast)
     - 3,010 to 8,097 tracks
     - 0
     - 
     - `Crosstalk forecast`_
   * - route-16
     - 621e69c
     - fec_lane
     - GDS, crosstalk check
     - +65.9 (flow)
     - 0
     - +12.3 (flow)
     - 2 tracks
     - 0
     - 4,962
     - `Crosstalk forecast`_
   * - route-16
     - 621e69c
     - santiam_fec
     - GDS, crosstalk check
     - +81.1 (flow)
     - 0
     - +11.9 (flow)
     - 3,010 tracks, 4 edges short
     - 0
     - 81,870
     - `Crosstalk forecast`_
   * - route-16
     - f321a76
     - fec_lane
     - GDS, whole sign-off run
     - +78.6
     - 0
     - +11.8
     - 2 tracks
     - 0
     - 4,929 (cells)
     - `Release 1.3`_
   * - route-16
     - f321a76
     - santiam_fec
     - GDS, whole sign-off run
     - +83.2
     - 0
     - +11.8
     - 3,010 tracks, 4 edges short
     - 0
     - 81,870
     - `Release 1.3`_
   * - route-17 to route-24
     - 0727426 to d108aa0, trials
     - santiam_fec
     - GDS, crosstalk check; spare groups placed in four ways, ECO margins
     - -58.2 to -10.3 (forecast), -26.8 to +8.0 (couplings doubled)
     - 
     - -7.0 to +10.3 (forecast); hold cells 10.58% to 11.81%
     - 869 to 1,627 gcells
     - 0
     - 
     - `Spare cells`_
   * - route-25
     - 1f1f063
     - fec_lane
     - GDS, crosstalk check
     - +65.8 (flow)
     - 0
     - +13.6 (flow)
     - 1 track
     - 0
     - 5,118
     - `Spare cells`_
   * - route-25
     - 1f1f063
     - santiam_fec
     - GDS, crosstalk check
     - +66.2 (flow), -58.2 (forecast)
     - 0
     - +10.3 (flow)
     - 1,608 tracks on 1,594 edges
     - 0
     - 82,313
     - `Spare cells`_
   * - route-25
     - 7deac64
     - fec_lane
     - GDS, whole sign-off run
     - +72.9
     - 0
     - +13.3
     - 1 track
     - 0
     - 5,084 (cells)
     - `Release 1.4`_
   * - route-25
     - 7deac64
     - santiam_fec
     - GDS, whole sign-off run
     - +61.6
     - 0
     - +10.3
     - 1,608 tracks on 1,594 edges
     - 0
     - 82,313
     - `Release 1.4`_
   * - route-26
     - 32d8f80
     - santiam_fec
     - ECO, stopped in its fifth round
     - -23.0 (ECO, static), -83.4 (couplings doubled)
     - 
     - 
     - 
     - 
     - 
     - `Release 1.5`_
   * - route-27
     - 87adb2c
     - fec_lane
     - GDS
     - +70.8 (flow)
     - 0
     - +13.2 (flow)
     - 1 track
     - 0
     - 5,117
     - `Release 1.5`_
   * - route-27
     - 3540462
     - santiam_fec
     - GDS
     - +31.1 (flow), -97 (forecast, in the ECO)
     - 0
     - +8.7 (flow)
     - 
     - 0
     - 
     - `Release 1.5`_
   * - route-28
     - 6292ae9
     - santiam_fec
     - GDS
     - +33.5 (flow), -57.4 (forecast)
     - 0
     - +9.6 (flow)
     - 6,062 tracks on 5,656 edges
     - 0
     - 81,891
     - `Release 1.5`_
   * - route-28
     - 26f5e73
     - fec_lane
     - GDS, whole sign-off run
     - +73.6
     - 0
     - +12.9
     - 1 track
     - 0
     - 5,083 (cells)
     - `Release 1.5`_
   * - route-28
     - 26f5e73
     - santiam_fec
     - GDS, whole sign-off run
     - +57.2
     - 0
     - +9.5
     - 6,062 tracks on 5,656 edges
     - 0
     - 81,891
     - `Release 1.5`_
   * - route-29
     - 73a41fa
     - fec_lane
     - GDS
     - +27.2 (flow, with the 80 ps port margin)
     - 0
     - +14.0 (flow)
     - 0
     - 0
     - 5,127
     - `Release 1.6`_
   * - route-29
     - 84a459c
     - santiam_fec
     - ECO, stopped
     - -95 (couplings doubled, in the ECO, at the fill's state register)
     - 
     - 
     - 7,100 tracks on 6,875 edges
     - 
     - 
     - `Release 1.6`_
   * - route-30
     - 2e551e0
     - santiam_fec
     - GDS
     - -96.0 (couplings doubled, 22 endpoints), -94.2 (forecast, 61 endpoints)
     - 
     - 
     - 2,904 tracks
     - 
     - 
     - `Release 1.6`_
   * - route-31
     - 49ab850 with the trim stage at d66d36a
     - santiam_fec
     - GDS
     - +47.4 (flow), -21.9 (forecast)
     - 0
     - +7.7 (flow)
     - 4,310 tracks on 4,278 edges
     - 0
     - 82,107
     - `Release 1.6`_
   * - route-29
     - d66d36a
     - fec_lane
     - GDS, whole sign-off run
     - +67.6
     - 0
     - +13.9
     - 0
     - 0
     - 5,094 (cells)
     - `Release 1.6`_
   * - route-31
     - d66d36a
     - santiam_fec
     - GDS, whole sign-off run
     - +84.4
     - 0
     - +7.7
     - 4,310 tracks on 4,278 edges
     - 0
     - 82,107
     - `Release 1.6`_
   * - route-32
     - 38c047b
     - fec_lane
     - GDS
     - +25.8 (flow, with the 80 ps port margin)
     - 0
     - +13.1 (flow)
     - 0
     - 0
     - 5,138
     - `Release 1.7`_
   * - route-32
     - 38c047b
     - santiam_fec
     - GDS, not kept (first search rule)
     - +65.1 (flow), +9.7 (couplings doubled), -18.2 (forecast, 9 endpoints)
     - 0
     - +8.0 (flow)
     - 4,069 tracks on 3,967 edges
     - 0
     - 82,031
     - `Release 1.7`_
   * - route-33
     - ef11e36
     - fec_lane
     - GDS
     - +28.2 (flow, with the 80 ps port margin)
     - 0
     - +13.1 (flow)
     - 0
     - 0
     - 5,143
     - `Release 1.7`_
   * - route-33
     - ef11e36
     - santiam_fec
     - GDS
     - +39.0 (flow), -0.4 (couplings doubled), -47.4 (forecast, 25 endpoints)
     - 0
     - +9.0 (flow); hold buffers 10.27%
     - 9,506 tracks on 8,891 edges
     - 0
     - 
     - `Release 1.7`_
   * - route-34
     - 86090b2
     - santiam_fec
     - GDS
     - -29.0 (couplings doubled, 3 endpoints), -53.1 (forecast, 41 endpoints)
     - 
     - -17.0 (forecast, FF, shift mode)
     - 5,673 tracks on 5,497 edges
     - 0
     - 
     - `Release 1.7`_
   * - route-35
     - d0ac4e3, from route-34's detailed route
     - santiam_fec
     - GDS
     - +49.1 (flow), +7.5 (couplings doubled), -72.5 (forecast, 76 endpoints)
     - 0
     - +7.5 (flow)
     - 5,673 tracks on 5,497 edges (route-34's)
     - 0
     - 82,210
     - `Release 1.7`_
   * - route-35
     - d0ac4e3
     - fec_lane
     - GDS, whole sign-off run
     - +75.2
     - 0
     - +13.0
     - 0
     - 0
     - 5,109 (cells)
     - `Release 1.7`_
   * - route-35
     - d0ac4e3
     - santiam_fec
     - GDS, whole sign-off run
     - +56.2
     - 0
     - +7.1
     - 5,673 tracks on 5,497 edges (route-34's)
     - 0
     - 82,210
     - `Release 1.7`_
   * - route-36
     - 586cbc9
     - santiam_fec
     - GDS, not kept (final netlist not equal to the later RTL)
     - +53.0 (extracted), +3.9 (couplings doubled), -38.4 (forecast, 44 endpoints)
     - 
     - 
     - 
     - 
     - 
     - `Release 1.8`_
   * - route-37
     - 9792fc0
     - santiam_fec
     - GDS
     - -89.4 (extracted, 12 endpoints), -439.7 (couplings doubled), -350.7 (forecast, 49 endpoints)
     - 
     - 
     - 2,244 (congestion report's total, 4,350 on route-40)
     - 0
     - 82,531
     - `Release 1.8`_
   * - route-38
     - f286e97
     - santiam_fec
     - GDS
     - +52.7 (extracted), -14.6 (couplings doubled, 5 endpoints), -47.1 (forecast, 46 endpoints)
     - 
     - 
     - 4,460 tracks on 4,229 edges
     - 0
     - 
     - `Release 1.8`_
   * - route-39
     - d6d9d96
     - santiam_fec
     - detailed routing, stopped
     - -214.7 (after global route; the banks' tap 52 ps late)
     - -5,424.0
     - 
     - 
     - 
     - 
     - `Release 1.8`_
   * - route-40
     - a14773d
     - fec_lane
     - GDS
     - +28.6 (flow, with the 80 ps port margin)
     - 0
     - +13.3 (flow)
     - 0
     - 0
     - 5,122
     - `Release 1.8`_
   * - route-40
     - a14773d
     - santiam_fec
     - GDS
     - +69.6 (flow), +3.5 (couplings doubled), +12.8 (forecast)
     - 0
     - +8.1 (flow)
     - 4,640 tracks on 4,348 edges
     - 0
     - 82,094
     - `Release 1.8`_
   * - route-40
     - 2d65727
     - fec_lane
     - GDS, whole sign-off run
     - +74.5
     - 0
     - +13.1
     - 0
     - 0
     - 5,089 (cells)
     - `Release 1.8`_
   * - route-40
     - 2d65727
     - santiam_fec
     - GDS, whole sign-off run
     - +81.0
     - 0
     - +8.1
     - 4,640 tracks on 4,348 edges
     - 0
     - 82,094
     - `Release 1.8`_
.. _Trial netlist: trial_netlist.rst
.. _First pass: first_pass.rst
.. _RTL freeze: rtl_freeze.rst
.. _Layout after the freeze: layout_closure.rst
.. _Bank clock tree: bank_clock_tree.rst
.. _Transport to the upper row: transport.rst
.. _Budgets by port group: port_budgets.rst
.. _Release 1.1: release_1_1.rst
.. _Crosstalk timing: crosstalk.rst
.. _Release 1.2: release_1_2.rst
.. _Crosstalk forecast: forecast.rst
.. _Release 1.3: release_1_3.rst
.. _Spare cells: spares.rst
.. _Release 1.4: release_1_4.rst
.. _Release 1.5: release_1_5.rst
.. _Release 1.6: release_1_6.rst
.. _Release 1.7: release_1_7.rst
.. _Release 1.8: release_1_8.rst
.. _Decoupling cell measurement: decap_capacitance.rst
.. _IR drop reports tied to the layout: ir_drop_layout.rst

Testbench records
-----------------

`Partition mutant survivors`_ records the mutant checks of the partition that led to the
testbench's missed-marker and relock checks.

.. _Partition mutant survivors: lane_mutants.rst

Measurement and check records
-----------------------------

`Decoupling cell measurement`_ gives the capacitance and leakage of the kit's decoupling
cells from the circuit simulator, and `IR drop reports tied to the layout`_ the summed IR
drop check's tie to the final layout, seen failing on a report of route-15 and on a GDS
written again with new dates.

Open items
----------

Route-40 is the final layout of both levels (release 1.8). Route-35 is the layout of
release 1.7 at both levels. Route-29 and route-31 are the
layouts of release 1.6, and route-28 the layout of release 1.5, whose partition is that of
route-27, rebuilt byte for byte. Route-25 is the layout of release 1.4, route-16 that of
release 1.3, route-15 that of release 1.2, route-14 that of release 1.1 and route-12 that
of release 1.0. The README gives their sign-off runs and what stays open, and
``signoff/pending`` lists any miss of those runs with its figure.
