Transport to the upper row
==========================

Route-7 missed setup at SS by 88.4 ps on two paths from ``u_read_rotator.partition_channel``
into ``u_lane5``, and slew at 120 pins, worst 880 ps. The worst path and the worst slew
are one net:

.. code-block:: none

   0.4188 ^ u_read_rotator.partition_channel[756]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
   0.6522 ^ load_slew250136/Y (BUFx16f_ASAP7_75t_L)   86.5 fF
   1.1026 ^ load_slew250137/Y (HB1xp67_ASAP7_75t_R)   input slew 0.880 ns
   1.2747 ^ u_lane5/dec_in_channel[116] (fec_lane)    slack -0.0884

The BUFx16f stood at (206.0, 146.1) um, at the top of the corner region under the column
channel between columns 1 and 2. Its net ran 239 um on M7 and 47 um on M6 for a distance
of about 100 um: west over ``u_lane2`` to x = 135 um, north to the row channel, and east
along it to the next buffer at (204.5, 244.9) um. Five more buffers followed in the row
channel before the pin.

Cause
-----

The row channel of the west arm, 11.9 um tall in front of the upper row's pin faces, held
6,500 cells: 4,600 repair buffers, the fill's capture and checked registers (about 560)
and hold cells. Their own wires took 65,500 um of the channel's east-west track length,
78% of all, against 9,000 um for the wires to the upper partitions' pins. Global routing
ended with its worst overflow there (10,507 tracks in all), and the transport wires took
detours round it.

The repair buffers came mostly from the router's own cures against coupling. Its repairs
counted 21,361 nets into or over the partitions to be buffered at global routing, and
added about 30,000 buffers there (26,144 at detailed placement), most along the wires over
the partitions, which they cut where a cell could stand, in the row channel. Neither the
specification nor the sign-off limits ask for such cures, and they are now turned off for
the top in the router's settings (the tool folder).

Runs
----

* route-8 turned the cures off and closed the row channel to cells. Global routing read
  +9.0 ps of setup and +10.3 ps of hold, with 1,850 overflowed tracks, and detailed
  placement inserted 9,983 buffers instead of 26,144. But every wire to the upper row then
  came down from M7 at the lower row's south edge, where the drivers stood packed (5,900
  cells in the top 6 um of the corner region). The detailed route held at about 8,000
  markers, M7 shorts where 500 wires a partition dropped onto the first M6 tracks below
  the edge ("more nets than tracks" at y = 151.04 um), and stopped with 171.
* route-9 added a cell-free strip of 8 um in front of the lower row's pin faces, as the
  south arm has, and closed the margin above the upper row. Global routing read -0.2 ps
  with 4,163 overflowed tracks, and the detailed route stopped with 155 markers, the same
  V6 spacing and M6 and M7 shorts at the lower row's south edge.
* route-10 opened the row channel again, with the cures off. The channel now held 2,903
  cells. Global routing read +101.4 ps of setup and +10.5 ps of hold with 3,566
  overflowed tracks, the detailed route closed with no marker, and the sign-off timing
  check (``--only slack,electrical``) read +115.1 ps of setup at SS and +5.2 ps of hold at
  FF, with 3 pins over the slew limit (hold cells' outputs, worst 377 ps).

Route-10 also carries the core M6 straps' halo of 0.1 um at the partitions, which removed
the 8 markers between the straps and ``u_lane6``.

.. list-table::
   :header-rows: 1

   * - run
     - row channel
     - global route setup / hold (ps)
     - overflowed tracks
     - detailed route markers
     - sign-off setup / hold (ps)
   * - route-7
     - open, crosstalk cures on
     - -413.6 / +6.5
     - 10,507
     - 8
     - -88.4 / -0.24
   * - route-8
     - closed, cures off
     - +9.0 / +10.3
     - 1,850
     - 171
     -
   * - route-9
     - closed, strip under the lower row
     - -0.2 / +10.2
     - 4,163
     - 155
     -
   * - route-10
     - open, cures off
     - +101.4 / +10.5
     - 3,566
     - 0
     - +115.1 / +5.2

Integrated runs
---------------

* route-11 joined route-10's floorplan with the SRAM clock tree (the bank clock tree
  record), the ECO stage after detailed routing and the partition's output budget of
  550 ps. The flow read +44.4 ps of setup and +9.5 ps of hold, with no router marker, and
  the own checks passed. The sign-off command could not read its final netlist: the SRAM
  tree gave each buffer and the net it drives one name, and 48 such names stopped its
  netlist reader in nine checks (rtl, structure, crossings, equivalence, gate-level
  simulation, power, IR and those that follow). The nets now carry a suffix.
* The new output budget changed the partition's synthesis, and its core, sized at 58%,
  came out one site column narrower, so the top's L moved to 516.402 um. The top's
  floorplan check failed on it. The partition's core is now frozen at 325 rows of 1,617
  sites (57.95% on this netlist), and its floorplan check holds the outline too.
* route-12 is the final layout of both levels. The flow reads +72.6 ps of setup at SS and
  +10.0 ps of hold at FF at the top, +25.7 ps and +10.0 ps in the partition, with no router
  marker, and every own check passes (clock skew 37.1 ps at SS and 45.4 ps at FF, timing
  across the hierarchy +25.7 ps of setup and +10.0 ps of hold, hold buffers 6.35% of the
  top's cell area). Its sign-off runs are in the run table.

Transport budget
----------------

The partition's constraints took the top's longest route as 360 ps of buffered wire. On
the extracted route-10 at SS (``make santiam_fec-transport-delay``) the longest route to a
partition input is 493 ps, from ``partition_extrinsic[944]`` to ``u_lane7``, and an input
arrives at most 587 ps after the partition's registers are clocked, inside the 600 ps
input budget. An output must leave 513 ps before the top's register takes it, on the
route from ``u_lane1/dec_read_data`` to the payload writer, which breaks the 400 ps output
budget with the register's setup. The output budget is now 550 ps; the partition's
outputs had over 210 ps of slack at 400 ps, so they meet it.

On route-12 the same measurement reads 637 ps for inputs and 625 ps for outputs with the
setup, over both budgets. The specification's transport section gives the figures and why
the budgets stand, with timing across the hierarchy holding the sum.
