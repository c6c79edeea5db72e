Budgets by port group
=====================

Release 1.0 gave the partition one budget for all core inputs (600 ps) and one for all core
outputs (550 ps). On route-12 the top's measured transport exceeded both, and a single split
that both levels met alone was not found. The new transport check
(``make santiam_fec-check-transport``) on route-12 shows why. Each direction's longest top
route and its slowest path inside the partition sit in different port groups:

.. code-block:: none

   input  dec_in_*        2152  600  648.1  -48.1  u_read_rotator.partition_channel[1014]$_DFF_P_/QN -> u_lane7/dec_in_channel[118]
   output fill_valid ...    24  550  657.8 -107.8  u_lane5/fill_sf_start -> u_fill.pop[4]$_SDFF_PP0_/D
   output dec_read_data*    64  550  605.0  -55.0  u_lane1/dec_read_data[5] -> u_payload_writer.row_bits[41]$_DFFE_PP_/D
   FAIL

Inside the partition the slowest input was ``fill_pop`` (320 ps to the elastic buffer's read
pointer and the clamp's clock gate enable), and the slowest output ``dec_out_*`` (339 ps
from the mean clock, since each sign bit's register also feeds the decision buffer's
write, 34 loads). This run is also the check's failing case: route-12's layout against
release 1.0's budgets, exit 1. An altered budget line in the partition's constraints
stopped the check with "unexpected line in the CORE PORTS section" (exit 2).

Causes at the top
-----------------

The route to ``u_lane7/dec_in_channel[118]`` ran from an ``SDFHx2`` read register through
``INVx1``, ``BUFx3``, ``INVx3``, an ``HB1xp67`` (99.6 ps), ``INVx1`` and ``BUFx3``, with
slews of 130 ps. The route from ``u_lane1/dec_read_data[5]`` had an ``HB1xp67`` of 102.5 ps,
and the one to ``u_lane5/degrade`` one of 124.8 ps. Two things made them so:

* the hold repair's delay cells were free in every step, so ``buffer_ports`` and the setup
  and slew repairs used them as port buffers and repeaters;
* the top's flow times a partition pin through the partition's timing view, whose real
  pin-to-register times left these routes 125 to 218 ps of slack, so no repair had reason
  to make them faster.

The delay cells now serve the hold repair alone, and the top's flow reads the budgets from
the partition's constraints and holds every route to its budget less 60 ps, by a path
delay through each partition pin.

Runs
----

* route-13 took the first budgets by group (600 ps for ``fill_pop``, 700 ps for the other
  inputs, 680 ps for the fill flags, 600 ps for ``fill_data`` and the lane status, 550 ps
  for ``dec_out_*`` and 700 ps for ``dec_read_data``) with both flow changes. The longest
  routes fell by 30 to 130 ps, and every group kept at least 49.2 ps in the partition and
  155.7 ps at the top.
* route-14 moved each budget to the middle of its group's spare time on route-13, rounded
  to 10 ps. It is the final layout of both levels.
* A trial after route-14 repaired hold on the top's global routes to 20 ps instead of
  10 ps, because detailed routing takes hold from the write data pins of
  ``u_bank_array.u_channel10``, which lie in a square that the ECO leaves alone for
  congestion. The pin ended at +1.0 ps instead of +2.6 ps, since detailed routing then took
  more (-1.4 ps before the ECO), and the trial was not kept.

.. list-table::
   :header-rows: 1

   * - port group
     - route-12 budget / transport (ps)
     - route-13 budget / transport / partition (ps)
     - route-14 budget / transport / partition (ps)
   * - ``fill_pop``
     - 600 / 476.0
     - 600 / 392.3 / 320.8
     - 520 / 294.3 / 350.5
   * - ``degrade``, ``realign_toggle``
     - 600 / 590.8
     - 700 / 496.3 / 189.4
     - 640 / 378.3 / 198.2
   * - ``dec_in_*``
     - 600 / 648.1
     - 700 / 526.3 / 203.8
     - 640 / 430.6 / 209.4
   * - ``dec_read_buffer``, ``dec_read_row``
     - 600 / 590.5
     - 700 / 479.3 / 171.1
     - 640 / 429.5 / 188.9
   * - fill flags
     - 550 / 657.8
     - 680 / 524.3 / 212.0
     - 640 / 472.9 / 223.7
   * - ``fill_data``
     - 550 / 241.7
     - 600 / 211.8 / 291.8
     - 450 / 211.0 / 392.9
   * - lane status
     - 550 / 540.7
     - 600 / 424.2 / 268.1
     - 560 / 342.6 / 260.7
   * - ``dec_out_*``
     - 550 / 478.3
     - 550 / 389.9 / 341.4
     - 510 / 310.4 / 364.4
   * - ``dec_read_data``
     - 550 / 605.0
     - 700 / 521.7 / 187.6
     - 640 / 429.2 / 187.3

The partition's time is 970 ps less its budget and its worst slack in the group
(``make fec_lane-port-slack``). Route-12's partition times were not measured with the new
script, and its transport counts from that partition's own mean insertion (143.6 ps).

On route-14 the sign-off timing check (``--only slack,electrical``) read +43.9 ps of setup
and +9.6 ps of hold in the partition, and +61.6 ps and +1.2 ps at the top, whose hold
minimum is the ``u_channel10`` write data pin above. Timing across the hierarchy read
+30.2 ps of setup at SS and +2.6 ps of hold at FF, on the same pin. The own checks of the
clock tree, hold buffers, SLVT, channels, utilization, floorplans and transport passed.
