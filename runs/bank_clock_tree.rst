Bank clock tree
===============

On route-7 the own clock check read 102.1 ps of skew at SS, over the 100 ps limit. Both
ends were bank read clocks, ``u_extrinsic14`` at 448.7 ps and ``u_extrinsic11`` at
346.6 ps with the 40 ps offset taken out. The tree script gave each SRAM a buffer of its
own and hung it from whichever pin of the register tree came nearest its target, then
changed taps and sizes round by round. A branch that moved changed the load on its
neighbours' nets, and on the tree stage's last global route the 34 branches still lay
between -50.8 and +54.3 ps of their targets.

The banks now have a tree of their own, laid out from the bank array: a BUFx12f in front of
every bank, a BUFx16f in each pair's channel, and a three-level trunk of BUFx16f along the
row above the banks, each buffer midway between the two it drives. The skew schedule note
gives the levels and wire lengths. The tree hangs from one tap on the register tree, and
the payload buffers share one buffer. The register tree, the late write registers and the
partition balancing are built as before.

These runs start from the netlist and placement of route-7 (the placed DEF is the same
line for line) and change only the tree script and its settings. The machine was shared
with other routing and sign-off jobs, so the detailed route's times are long.

Runs
----

* clock-1 drove the eight clock pins of a pair (200 fF) from one BUFx16f. Its edges at
  the bank pins took 175 to 200 ps at SS, the pair stage alone took about 110 ps, and the
  tree about 250 ps. Where the wire to one column of a pair took a detour, that column was
  8 ps late, and the banks spread over 27.0 ps at SS.
* clock-2 gave every bank its own BUFx12f. The banks of the west half then lay within
  3.0 ps of each other, but the east half was 11 ps later. Its trunk nets took the longer
  routes through the crowded rows (92 and 87 um against 80 and 60 to 66 um in the west
  half), and its edges were 4 to 6 ps slower at each level.
* clock-3 (commit 4c2fcfb) drew the trunk and pair nets at twice the width and spacing,
  which halved the gap between the halves in a trial global route (4.5 ps against 11),
  though not on the flow's own routes. It also measures the tree's delay from the
  estimate at the chosen tap point. Its taps jumped between two nets of the register tree
  24 ps apart and ended 9.5 ps late.
* clock-4 (commit 82d77fb) picks the root's cell with the tap. Its log:

.. code-block:: none

   tap round 1: sram_clock_trunk3_0 (BUFx16f_ASAP7_75t_L) mean 334.5 ps against 348.7 ps (register mean 388.7 ps), error -14.2 ps, fed by clkbuf_3_0_0_core_clk/Y
   tap round 2: sram_clock_trunk3_0 (BUFx8_ASAP7_75t_L) mean 349.4 ps against 347.7 ps (register mean 387.7 ps), error +1.7 ps, fed by clkbuf_3_0_0_core_clk/Y
   tap round 3: sram_clock_trunk3_0 (BUFx8_ASAP7_75t_L) mean 348.0 ps against 347.8 ps (register mean 387.8 ps), error +0.3 ps, fed by clkbuf_3_0_0_core_clk/Y
   tap round 4: sram_clock_trunk3_0 (BUFx8_ASAP7_75t_L) mean 353.3 ps against 347.6 ps (register mean 387.6 ps), error +5.7 ps, fed by clkbuf_3_0_0_core_clk/Y
   sram_clock_trunk3_0: 32 SRAMs, fed by clkbuf_3_0_0_core_clk/Y at 141.5 ps
     SS: arrivals 345.3 to 361.1 ps, spread 15.7 ps, mean 351.8 ps against 347.4 ps, error +4.4 ps
     FF: arrivals 205.0 to 215.4 ps, spread 10.5 ps, mean 209.2 ps against 188.6 ps, error +20.6 ps

Rounds 3 and 4 differ by 5.4 ps with the same tap and cell, which is the noise between
two global routes of the same tree. The west four pairs lie within 2.6 ps of each other,
and the east four 7 to 14 ps behind them, later the further east.

The clock tree check on the final layout of clock-4:

.. code-block:: none

   core_clk SS: insertion 434.2 ps at u_write_rotator.bank_data[492]$_DFF_P_/CLK, 7851 sinks, ... limit 595 ps: pass
   core_clk SS: skew 54.4 ps, latest u_write_rotator.aligned[188]$_DFF_P_/CLK 429.0 ps (offset 0 taken out), earliest u_payload_writer.wait_cycles1[4]$_DFF_P_/CLK 374.6 ps (offset 0 taken out), limit 100 ps: pass
   core_clk FF: insertion 273.8 ps at u_sequencer.write_row[31]$_DFF_P_/CLK, ... limit 595 ps: pass
   core_clk FF: skew 46.4 ps, latest u_sequencer.write_row[31]$_DFF_P_/CLK 273.8 ps (offset 0 taken out), earliest u_write_rotator.bank_data[490]$_DFF_P_/CLK 227.4 ps (offset 30 taken out), limit 100 ps: pass

No SRAM is an end of the skew any more. Read by hand from the extracted final layout with
the timer, without derates, the 32 bank read clocks lie between 357.4 and 372.6 ps at SS
(15.2 ps) and between 220.8 and 230.7 ps at FF (9.9 ps). Their mean is 30.6 ps ahead of
the mean of the top's core_clk registers at SS and 18.3 ps ahead at FF, and the payload
buffers' clocks 38.2 and 21.9 ps ahead. The extracted tree came out about 5 ps slower
against the registers than on the tree stage's global routes, on clock-3 as on clock-4,
and the tap rounds do not see that.

The worst slack into and out of the SRAMs, read the same way (one SPEF, both corners
loaded, as the final report does): bank read to the read registers +63.9 ps, write
registers to the bank pins +69.6 ps setup and +14.2 ps hold, into the write registers
+72.9 ps. On route-7 the flow's final report had the worst bank read path at +46.7 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - clock-3
     - clock-4
   * - core_clk skew at SS, offsets out (ps)
     - 102.1
     - 66.5
     - 54.4
   * - core_clk skew at FF, offsets out (ps)
     - 72.5
     - 54.3
     - 46.4
   * - insertion at SS / FF (ps)
     - 438.3 / 277.7
     - 439.7 / 281.1
     - 434.2 / 273.8
   * - SRAMs against their targets, tree stage (ps)
     - -50.8 to +54.3
     - +3.3 to +18.4
     - -2.1 to +13.7
   * - bank spread, extracted, SS / FF (ps)
     - 102.1 / not read
     - 16.2 / 11.7
     - 15.2 / 9.9
   * - bank mean against the register mean, extracted, SS / FF (ps)
     - not read
     - -25.5 / -11.4
     - -30.6 / -18.3
   * - setup WNS / TNS at global route, flow's report (ps)
     - -413.6 / -4,398.3
     - -266.8 / -1,669.7
     - -399.0 / -3,988.2
   * - hold at global route, flow's report (ps)
     - +6.5
     - +9.8
     - +9.2
   * - setup WNS / TNS, final, flow's report (ps)
     - -86.9 / -117.0
     - -8.0 / -13.6
     - -83.5 / -240.4
   * - hold WNS / TNS, final, flow's report (ps)
     - -0.6 / -0.6
     - -7.1 / -31.0
     - +1.1 / 0
   * - router markers
     - 8
     - 8
     - 8
   * - tree stage / global route / detailed route (s)
     - 241 / 70 / 430
     - 172 / 68 / 1,099
     - 265 / 78 / 633

The worst setup paths at global route and on the final layout are the same kinds as on
route-7: transport wires into ``u_lane5`` that detour round the crossing of the west arm's
channels, and the fill writer's broadcast to the bank data registers. Their clocks come
from the register tree, their slack moves by over 100 ps from one layout to the next, and
none of them starts or ends at an SRAM. The final hold miss of clock-3 lay on scan paths
into the write-align registers, whose gated subtree had a 50.8 ps stage at FF on a
detoured wire. Clock-4 has none.

On the global routes of clock-4, priced as the flow's report prices them, the bank read
paths have -8.4 ps and the paths into the bank pins +7.9 ps of setup slack. Global routes
read setup 60 to 70 ps worse than the extracted layout on these paths.

The own hold buffer check on clock-4 passes with 4.38% of the top's cell area (7,777
cells, 180 of them at SRAM pins) and 3.33% of the whole block, against 3.75% and 3.19% on
route-7. The own flat timing check on clock-4 reads -85.4 ps of setup at SS in func mode,
from ``lane5_data[43]`` into ``u_lane5``'s framer (-87.3 ps on route-7), and +1.1 ps of
hold at FF (-0.6 ps on route-7), so it still fails on setup.

Not run or still open
---------------------

* The sign-off command, the GDS and the own checks other than the clock tree, hold buffer
  and flat timing checks were not run on these layouts, so slew stands unchecked and setup
  and hold stand as the flow's reports and the flat timing check give them.
* The bank mean lies 30.6 ps ahead of the register mean at SS against the schedule's
  40 ps. Half of the shortfall is the noise between global routes and the other half the
  tree's drift from global routes to extraction.
* The east half of the bank tree is 7 to 14 ps behind the west half on the flow's own
  routes, from the router's detours in the crowded rows above the east banks.
