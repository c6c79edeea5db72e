Release 1.8
===========

Release 1.8 mends every crossing that took a power-up value from a domain whose clock
stands, and lays both levels out again with the change. On the new layout the top meets
the router's crosstalk forecast for setup again, which release 1.7 had left at -72.5 ps
(route-35). The RTL changes are in the partition and at the top, so no ECO of route-35
could carry them, and there is no ECO script or patch of that layout to keep.

Repair
------

.. list-table::
   :header-rows: 1

   * - case
     - cause
     - repair
     - runs, and their failure on release 1.7
   * - ``hclk`` stands from power-up, every reset falls at once and rises in random order,
       the lanes carry clean traffic, and no AHB access is made.
     - The configuration crossing's ``request`` has a synchronous reset. With ``hclk``
       standing it keeps its power-up value; at 1 the core, once out of reset, saw a
       request and applied the snapshot, which has no reset (ENABLE 1 among its bits).
     - The request and acknowledge of both register handshakes leave their side gated by
       that side's reset synchronizer, which asserts at once without a clock.
     - ``hclk_idle_start``: "pay_valid is 1 1768 ns after the resets, while hclk has stood
       since power-up", "19 codewords left in 3000 ns while hclk stood"
   * - As above with ``hclk`` running and lane 5's clock standing from power-up.
     - The framer's lock and alternate flags keep their power-up values, and the core
       took them as a locked lane.
     - Both flags leave the lane gated by the lane's reset synchronizer. The lane's full
       flag ignores the core's read pointer until the framer's copy of the core reset has
       shown the core running for three ``lane_clk`` edges.
     - ``lane_clock_idle_start``: "LANE_STATUS 0x00002000 and LANE_FAULT 0x20200000 show
       lane 5, whose clock has stood since power-up"
   * - As above with ``core_clk`` standing while ``core_rst_n`` is released.
     - The two stages that carry the lane status into ``ahb_regs`` had no reset, and a
       core reset that ends while ``core_clk`` stands reaches the logic at two edges only,
       so they passed the partitions' power-up flags on.
     - Both stages take the core reset.
     - ``core_clock_idle_start``: "LANE_FAULT reads 0xffffffff after core_clk started:
       overflow 0xff, underflow 0xff, clock lost 0xff, lock lost 0xff"

The three runs start with every flip-flop and memory bit at 1, a start in which a
flip-flop may power up and the one that holds every request and flag of a crossing high.
The first versions of the runs set those bits by hierarchical assignment; the sign-off
bench may reach only the design's ports (its design check counted 44 such places, and the
mutant draw could not build the bench), so the runs now take the simulator's all-ones
start and check it at the registered payload port before the resets fall. On the RTL of
this release all 27 runs of the top-level testbench pass in Verilator at seed 1, and in the
four-state simulator at seed 1 the first 24 pass from a random two-state start and the three
power-up runs from all ones. On release 1.7's RTL
the three fail as quoted above. ``core_clock_idle_start`` also failed on the RTL with the
crossings gated and the lane status stages still without reset, which is how that repair
was found.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - result
   * - route-36
     - 586cbc9
     - the gated crossings, the flow of release 1.7
     - GDS, not kept: the lane status stages' reset came after its synthesis, and its
       final netlist was not equal to the RTL at ``ahb_hrdata``. Crosstalk in functional
       mode, read on it: static bound met (+3.9 ps), forecast setup -38.4 ps at 44
       endpoints (22 read registers on the rotation selects, 20 fill registers, one
       partition scan output, one AHB counter bit)
   * - route-37
     - 9792fc0
     - the sequencer's and the fill's 11 select registers hang from one buffer 40 ps ahead
       of the register mean; the 1,053 nets of their buffer trees at twice the spacing
     - GDS. Global route's congestion report totalled 2,244 (4,350 on route-40), with 4.3%
       of the die above 100%, and the router dropped the spacing on part of the nets. The ECO's setup with every coupling doubled
       went from -222 to -533 ps; one bank output ended in a 145.7 fF wire (extracted setup
       -89.4 ps at 12 read registers). Forecast setup -350.7 ps at 49 endpoints, of which
       4 on the rotation selects (-17.4 ps)
   * - route-38
     - f286e97
     - the select trees at the plain spacing again; the cones of the fill's first-codeword
       flags, first writes and slot at twice the spacing
     - GDS. Overflow 4,460 tracks on 4,229 edges. Static bound -14.6 ps at 5 read
       registers, forecast setup -47.1 ps at 46 endpoints
   * - route-39
     - d6d9d96
     - those 22 fill registers clocked one buffer stage late (+30 ps)
     - Stopped in detailed routing: the bank tree's root found no tap within 80 um, all
       four tap rounds fed it from a net 52 ps too late, and the banks lost their
       -40 ps offset (setup -214.7 ps after global route)
   * - route-40
     - a14773d
     - a bank tree root may reach its tap over 120 and 160 um
     - GDS, final layout of both levels. Overflow 4,640 tracks on 4,348 edges. Every
       target of both crosstalk estimates met in both modes: static bound +3.5 ps,
       forecast setup +12.8 ps, forecast hold at FF +3.7 ps (+3.2 ps in shift mode)

Select registers. On route-36 before the ECO, 1,354 of the 2,400 endpoints that missed the
forecast's setup lay behind the rotation and slice selects, whose registers the tree clocked
15 ps after the register mean and whose buffer trees span the bank array. The 11 select
registers of both rotators and of the fill's rotation now hang from one buffer at their
centroid, fed from a tap of the register tree like the SRAM roots and tuned with them.
Spacing their 1,053 tree nets crowded the bank array (route-37) and was taken back.

Fill registers. The fill's first-codeword flags, first writes and slot take the
codeword-start check of all eight partitions' heads across the corner region. On route-36
they were the worst forecast endpoints (-38.4 ps at ``u_fill.first_flags[5]``, through a
buffer of 131 ps into 18.7 fF and an OR3 of 187 ps into 16.1 fF), with over 300 ps of setup
on every path they start and 37 ps or more of hold at their inputs. Their cones (261 nets)
are drawn at twice the spacing, and they are clocked one buffer stage late.

Bank tree tap. With the fill's late registers, no net of the register tree early enough
for the bank tree passed within 80 um of its root on route-39. The reach now widens to 120
and 160 um where nothing nearer lands within the 3 ps tolerance. On route-40 the root hangs
from ``clkbuf_2_0_0_core_clk`` and the banks land 2.8 ps ahead of their target after the
clock tree stage.

ECO and trim on route-40. The ECO stopped after 8 of its 12 rounds with every target met:
setup with every coupling doubled from -309.5 to +10.0 ps, the forecast's setup from
-499.8 to -33.6 ps on its own view, whose worst endpoints are the partitions' lane bus pins
under the flow's own transport limits, hold at FF with the couplings removed +3.3 ps. The
trim stage found nothing under the static bound and swapped no cell.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` (S10), started at 2d65727 on route-40, gave SIGNOFF
PASS for both levels and wrote ``runs/signoff.csv``. Its first start, at 25d928f, was
stopped when the crossings check failed on both levels: the synchronized resets that now
gate the requests and flags reached the other domain's synchronizers with no entry of their
own ("2 crossings with no [[crossing]] entry: u_lane_reset_sync.u_second (lane_clk) to
u_elastic_buffer.u_lock_sync.first (core_clk)"). 2d65727 lists them as reset crossings.

.. code-block:: none

   figures: ... synth_cells=26770 ... power_mw=10.329 period_ns=1 setup_slack_ns=0.07445 hold_slack_ns=0.013059 ...
   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=33127 ... power_mw=407 period_ns=1 setup_slack_ns=0.081004 hold_slack_ns=0.008108 ...
   PASS  mutants      4 of 4 items passed, 2815 s
   PASS  drc          3 of 3 items passed, 3202 s
   SIGNOFF PASS santiam_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed in the same run, the top's crosstalk check among them:

.. code-block:: none

   santiam_fec final.odb: hold buffers 8073 cells of 545.1 um2, 7.10% of 7672.9 um2 of the design's cells, limit under 10%: pass
   VDD: 1.877% (13.1 mV), limit 3%: pass
   VSS: 1.807% (12.7 mV), limit 3%: pass
   flat func SS setup: worst slack 60.6 ps ... flat func FF hold: worst slack 8.1 ps
   setup_SS  doubled        +3.5 ps      0 below 0  u_read_rotator.partition_channel[238]$_DFF_P_/D
   setup_SS  forecast      +12.8 ps      0 below 0  u_ahb_regs.codeword_count[31]$_SDFFE_PP0P_/D
   santiam_fec func setup_SS, forecast: pass
   santiam_fec shift hold_FF, forecast: pass
   SCAN SHIFT PASS santiam_fec: 20 chains, 54763 flip-flops, 7192 shift cycles

The mutant draws caught 27 of 30 and 16 of 20 control mutants in the partition, and 27 of
30 and 15 of 20 at the top. The partition's one new survivor, ``fec_lane.v:93`` (the
alternate flag's gate stuck at 0), fails marker_skew_after and marker_skew_before in a
scratch copy; the others were argued before and are listed in the testbench's notes. No
run with the release bars (``SIGNOFF_ARGS=--release``) was made for release 1.8.

.. list-table::
   :header-rows: 1

   * - figure
     - route-35 (release 1.7)
     - route-40 (release 1.8)
   * - sign-off setup / hold, top
     - +56.2 / +7.1 ps
     - +81.0 / +8.1 ps
   * - sign-off setup / hold, partition
     - +75.2 / +13.0 ps
     - +74.5 / +13.1 ps
   * - crosstalk, static bound setup, top
     - +7.5 ps
     - +3.5 ps
   * - crosstalk, forecast setup, top
     - -72.5 ps (76 endpoints)
     - +12.8 ps
   * - crosstalk, forecast hold at FF in shift mode, top
     - +3.0 ps
     - +3.2 ps
   * - hold buffers, top
     - 8.13%
     - 7.10%
   * - summed IR drop, VDD / VSS
     - 1.584 / 1.722%
     - 1.877 / 1.807%
   * - power at the workload, whole block
     - 408.4 mW
     - 407.0 mW

Not checked: the power-up runs start from all ones only; no other power-up state of the
crossings was simulated, and no search was made for other unreset stages than the two lane
status stages. Route-37 to route-39 were judged on their crosstalk checks or stopped, and
their other checks were not run.
