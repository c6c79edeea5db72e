Santiam-FEC integration notes
=============================

Santiam-FEC is placed once for each of the chiplet's eight fibers. Each copy is one hard
macro, ``santiam_fec``, which contains eight copies of the hardened lane partition
``fec_lane``. These notes give what chip integration needs to place, supply, clock,
constrain and test a copy. The ports and registers are specified in the Santiam-FEC
interface note, and the floorplan, clocks and resets in the Santiam-FEC specification.

The layout figures below come from the final layouts in the table of runs, run route-40 of
both levels, which ``make flow`` built at commit a14773d. Both carry spare cells and
decoupling cells and the RTL of that commit. Release 1.7 was built on route-35. Release 1.6
was signed off on route-29 (partition) and route-31 (top), release 1.5 on route-28, release
1.4 on route-25, release 1.3 on route-16, release 1.2 on route-15, release 1.1 on route-14
and release 1.0 on route-12.

Outline and placement
---------------------

The block is an L around the host-side die-to-die PHY. The die is its bounding box of
516.672 x 346.140 um with the northeast notch of 218.052 x 194.940 um cut out, frozen with
the RTL as the specification's Floorplan section gives it. With the origin at the
southwest corner, its vertices are:

.. list-table::
   :header-rows: 1

   * - vertex
     - x (um)
     - y (um)
   * - southwest
     - 0
     - 0
   * - northwest
     - 0
     - 346.140
   * - notch, west face top
     - 298.620
     - 346.140
   * - notch, inner corner
     - 298.620
     - 151.200
   * - notch, south face east end
     - 516.672
     - 151.200
   * - southeast
     - 516.672
     - 0

We expect the host-side PHY and its adapter in the notch. The payload port leaves on the
notch's south face, in the 24 um strip between x = 298.620 and 322.620 um, so the
adapter should sit on that face over the strip. The notch's west face carries no pins. The
lane buses leave on the south edge toward the optical PHY, and AHB-Lite enters on the west
edge.

The abstract blocks M1 to M7 over the L polygon only. M8 and M9 are free over the whole
block, and so is every layer in the notch. The block is placed in R0, since its pins
face the PHYs named here.

Pins
----

Every signal pin stands on the die edge, on one routing track each, in the order given.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - span (um)
     - order
   * - lane N bus (N = 0 to 5)
     - south
     - M5
     - under column N div 2 of the west arm, lane 2c in its west half, lane 2c + 1 in
       its east half (lane 0 at x = 4.092 to 46.812, lane 5 at 251.820 to 294.492)
     - west to east ``laneN_data[0]`` to ``[63]``, ``laneN_clk``, ``laneN_rst_n``,
       ``scan_in[2N]``, ``scan_out[2N]``, ``scan_in[2N+1]``, ``scan_out[2N+1]``
   * - lane 6 and lane 7 buses
     - south
     - M5
     - under ``u_lane6`` (323.628 to 411.084) and ``u_lane7`` (425.100 to 512.556)
     - as for lanes 0 to 5
   * - core clock and reset
     - south
     - M5
     - 298.620 and 322.620, under the payload strip
     - ``core_clk`` west of ``core_rst_n``
   * - payload
     - notch south face, y = 151.200
     - M5
     - 299.628 to 321.564
     - west to east ``pay_valid``, ``pay_ready``, ``pay_last``, ``pay_error``,
       ``pay_data[0]`` to ``[63]``
   * - AHB-Lite, its clock and reset
     - west
     - M4
     - y = 3.084 to 135.516
     - south to north ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_hready``,
       ``ahb_htrans[0:1]``, ``ahb_hwrite``, ``ahb_hsize[0:2]``, ``ahb_haddr[0:11]``,
       ``ahb_hwdata[0:31]``, ``ahb_hrdata[0:31]``, ``ahb_hreadyout``, ``ahb_hresp``
   * - scan enable and the top's chains
     - west
     - M4
     - y = 137.004 to 149.196
     - south to north ``scan_en``, ``scan_in[16:19]``, ``scan_out[16:19]``

Clocks
------

All clocks are asynchronous to each other, and no path between two of them needs a
phase relation outside the block. In shift mode every clock runs at 100 MHz.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - insertion, latest (SS / FF)
     - mean arrival (SS / FF)
   * - ``core_clk``
     - chiplet PLL
     - 1.0 GHz
     - 420.3 / 265.1 ps
     - 378.8 / 233.4 ps
   * - ``laneN_clk``
     - lane N's CDR, within 3,800 ppm of 500 MHz
     - 500 MHz, timed at 1,992.4 ps
     - 234.6 to 304.1 / 138.5 to 194.8 ps (table below)
     - not used (below)
   * - ``hclk``
     - AHB fabric
     - 400 MHz
     - 104.7 / 66.8 ps
     - 99.8 / 63.5 ps

Insertion is the delay from the clock pin to the latest register clock pin. The mean
arrival is the timer's, midway between the early and the late arrival under the 5% OCV
derate, and is taken over the registers of the level that the clock drives, which is the
top for ``core_clk`` and ``hclk``. A lane clock drives only its partition, so its
insertion is the top's wire and buffers to the partition pin plus the partition's own
tree.

The scheduled offsets of the skew schedule are part of these figures. The core clock's
latest sink at SS and at FF is a fill register (``u_fill.fill_slot[0]``), scheduled 30 ps
late. As built, against the mean arrival of the top's registers without an offset
(398.3 ps at SS), the bank clocks are 34.3 ps (``rclk``) and 34.9 ps (``wclk``) early, the
payload buffers 47.8 ps early and the 11 select registers of the sequencer and the fill
34.7 to 37.1 ps early. The 2,048 read registers are 20.8 ps late, the 1,024 write registers
27.7 ps late and the 22 fill registers (``u_fill.first_flags``, ``first_write`` and
``fill_slot``) 40.2 to 43.1 ps late. At FF these offsets are between 4.5 and 30.7 ps, as
the skew schedule's section "Measured" gives. All 90 of the top's spare flip-flops are
sinks of the core clock's tree.

.. list-table::
   :header-rows: 1

   * - lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - insertion at SS (ps)
     - 247.9
     - 297.2
     - 253.1
     - 304.1
     - 252.7
     - 297.7
     - 237.4
     - 234.6
   * - insertion at FF (ps)
     - 154.4
     - 187.2
     - 157.4
     - 194.8
     - 157.2
     - 187.7
     - 140.7
     - 138.5

These figures were measured on the final layout of route-40 by the project's clock tree
check (``make santiam_fec-check-clock-tree``), with the extracted parasitics, which also
reports the mean arrivals as the functional constraints measure them at each corner. With
the scheduled offsets taken out, the core clock's skew is 38.4 ps at SS and 61.7 ps at FF,
and that of ``hclk`` is 3.1 ps at SS and 3.3 ps at FF, against the limit of 100 ps. The
constraints of both levels time the lane clocks at their fastest period, 1,992.4 ps
(3,800 ppm above 500 MHz).

Resets
------

Each reset is active low, asserts at once even with its clock stopped, and is released
two edges of its own clock after the port rises. Each must be held low for at least four
cycles of its own running clock. Shift mode needs every reset port held high.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - clears
   * - ``core_rst_n``
     - ``core_clk``
     - 4 ns
     - fill, sequencer, decoders' control, payload path, counters and the core side of
       every crossing. ``pay_valid`` falls at the first core edge. The AHB registers keep
       their values.
   * - ``laneN_rst_n``
     - ``laneN_clk``
     - 8 ns
     - lane N's framer and the write side of its elastic buffer. The other lanes realign
       once lane N locks again.
   * - ``hresetn``
     - ``hclk``
     - 10 ns
     - every register to its reset value and the hclk side of the crossings. The core
       takes the reset configuration at its next codeword boundary.

Port budgets
------------

Budgets count from the mean clock arrival at the top's registers, not from the clock pin,
so the time outside the block starts at the clock edge at the pin plus that mean. Ports timed
on a lane clock are the exception. Their registers are inside the partitions, which the
top times through their models, so their budgets count from the edge at the ``laneN_clk``
pin and the partition's tree is part of the path inside the block.
Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with
10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func: delay outside the block
     - shift: delay outside the block
   * - ``laneN_data``
     - ``laneN_clk``
     - input 900 ps
     - input 4.0 ns
   * - ``pay_data``, ``pay_valid``, ``pay_last``, ``pay_error``
     - ``core_clk``
     - output 350 ps
     - output 4.0 ns
   * - ``pay_ready``
     - ``core_clk``
     - input 350 ps
     - input 4.0 ns
   * - ``ahb_*`` inputs and outputs
     - ``hclk``
     - 1.25 ns each way
     - 4.0 ns each way
   * - ``scan_in``, ``scan_out`` of core chains
     - ``core_clk``
     - 400 ps
     - 4.0 ns
   * - ``scan_in``, ``scan_out`` of lane chains
     - ``laneN_clk``
     - 800 ps
     - 4.0 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - 1.0 ns
     - 4.0 ns
   * - ``scan_en``
     - every clock
     - 40% of each period
     - 4.0 ns
   * - ``core_rst_n``, ``laneN_rst_n``, ``hresetn``
     - own clock
     - at most one period from the pin, no hold check
     - held high

Every minimum delay outside the block is 0 ps.

The partition is built alone against budgets at its core ports, which share the
transport stages of the iteration loop with the top. Each group of core ports has its own
budget, counted from the mean arrival of the partition's core clock:

.. list-table::
   :header-rows: 1

   * - partition ports
     - direction
     - budget outside the partition
   * - ``fill_pop``
     - input
     - 520 ps
   * - ``degrade``, ``realign_toggle``, ``dec_in_*``, ``dec_read_buffer``, ``dec_read_row``
     - input
     - 640 ps
   * - ``fill_valid``, ``fill_cw_start``, ``fill_sf_start``, ``dec_read_data``
     - output
     - 640 ps
   * - ``fill_data``
     - output
     - 450 ps
   * - ``lane_locked``, ``lane_clock_lost``, ``lane_alternate``, ``overflow_event``,
       ``underflow_event``
     - output
     - 560 ps
   * - ``dec_out_*``
     - output
     - 510 ps

On route-40 the top keeps at least 155.5 ps of each budget, and the partition keeps at
least 108.1 ps of its share, at SS (the specification's section "Transport budgets" gives
each group). The partition's views are built against these budgets, and the top's
transport check holds its routes to them. Timing across the hierarchy, which reads both
extracted layouts at once, passes on route-40 with 60.6 ps of setup at SS and 8.1 ps of
hold at FF.
The lane buses have one budget of 710 ps at SS for the top's route from each port to the
partition pin, plus the spread of the lane clock route's late and early arrival. The
partition's views are built with its lane inputs at 1,610 ps after its mean lane clock, the
900 ps outside and that budget, and the top's transport check holds every lane route to it.
On route-40 the longest route, on ``u_lane0``, is 500.3 ps with its clock route's spread
of 11.5 ps included, and it keeps 209.7 ps of the budget. The partition's lane clock group,
at the lane clock's fastest period of 1,992.4 ps, keeps 74.4 ps of setup at SS.

Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are the M7 straps, 0.416 um
wide every 10.8 um over the whole L, and a VDD and a VSS M7 strap over the middle of each
bank (97 VDD and 102 VSS pin shapes of the top on route-40, as sign-off run S10 reads
them). The chip's grid must land on every one of them from M8. The block draws its current through no
other layer.

The specification allows 3% of static drop per rail. We take 2% at the top and leave 1%
to the partition, since the partitions' pins sit on the top's grid and the drops add. The
drop is measured from the M7 straps, so the chip's grid and bumps are not in it. The banks
were charged 3 mW each and the payload buffers 2 mW each, as the specification asks, in
addition to their own Liberty power at the workload (about 8.6 mW per bank in all).

.. list-table::
   :header-rows: 1

   * - rail
     - top (limit 2%)
     - partition (limit 1%)
     - sum (limit 3%)
   * - VDD
     - 1.331%
     - 0.546%
     - 1.877%
   * - VSS
     - 1.387%
     - 0.421%
     - 1.807%

The drops of each level are from sign-off run S10 at 2d65727 on route-40,
which feeds each net over all its pin shapes (M7 at the top, M6 in the partition). The sums
are from the project's IR drop check (``make santiam_fec-check-ir-drop``) on the same run.
The check ties each report to the final layout of both levels by the checksums of the DEF
and GDS that the report records, and fails on a report of any other layout.

Spare cells and decoupling
--------------------------

Both levels carry groups of spare cells in their base layers, for a fix of the metal and
via layers alone. A group holds 22 spares (three ``INVx2``, a ``BUFx2``, two each of
``NAND2x1``, ``NOR2x1``, ``AND2x2`` and ``AO22x1``, one each of ``OR2x2``, ``XOR2x1``,
``XNOR2x1``, ``AOI22x1``, ``OAI22x1``, ``AO21x1`` and ``AO32x1``, and three
``SDFHx1``) and five ``TIELOx1`` that hold their inputs. Every spare is named
``spare_gNNN_FUNCTION_K``, its tie cells ``spare_gNNN_tieK``.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells with their ties
     - share of the design's cell area
     - decoupling cells
     - capacitance between VDD and VSS, TT and SS
   * - ``fec_lane``
     - 30
     - 810 (98.4 um2)
     - 1.97%
     - 12,979
     - 34.2 pF, 29.7 pF
   * - ``santiam_fec``
     - 30
     - 810 (98.4 um2)
     - 1.28%
     - 132,439
     - 589.4 pF, 511.5 pF

The groups stand on a grid of 18 um in the partition and 36 um at the top, with a few
more where the control registers gather. At the top they keep out of the bank array's
region, the channels between partitions and the rows of highest wire demand above the
banks, so they stand in the rows above the rotators, along the west edge and in the south
arm's corridor (the README's picture outlines them). The whole block holds eight
partitions' groups and decoupling cells besides the top's own. ``make fec_lane-spare-reach`` and ``make
santiam_fec-spare-reach`` list every group with the distance from the farthest design
cell. The spare flip-flops are clocked by the tree of their domain and are on no scan
chain.

A metal-only change takes spares as follows: the change is made on the final databases of
this release, a spare's input is cut from its tie net and joined to its new driver, its
output is joined to its load, and only the changed nets are routed again. A spare
flip-flop that joins a scan chain lengthens that chain by one and may change its
inversion, so the test patterns are regenerated. The sign-off command's frozen check then
compares the new layout with this release's base layers.

Every gap in the rows holds a decoupling cell where one fits, and a filler elsewhere. The
decoupling cells are not in the netlists' timing or power views, since the kit's Liberty
has none.

Scan
----

Scan is mux-D on every flip-flop but the reset synchronizers and the flag that marks the
release of ``hresetn`` (``u_hclk_release_flag``). There are 20 chains, each in
one clock domain, and ``scan_en`` high selects shift and also enables every clock gate.
Chains shift on the rising edge of their own clock at 100 MHz, with every reset port held
high. The scan flip-flops have an inverting output, so a chain returns its input after as
many cycles as it has flip-flops, inverted when that count is odd.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flip-flops
     - where
   * - 2p (p = 0 to 7)
     - ``scan_in[2p]``, ``scan_out[2p]``
     - ``core_clk``
     - 3,532 each
     - ``u_lanep``
   * - 2p + 1 (p = 0 to 7)
     - ``scan_in[2p+1]``, ``scan_out[2p+1]``
     - ``lanep_clk``
     - 2,293 each
     - ``u_lanep``
   * - 16, 17, 18
     - ``scan_in[16:18]``, ``scan_out[16:18]``
     - ``core_clk``
     - 2,641, 2,638, 2,639
     - top
   * - 19
     - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - 245
     - top

The chain lengths are those of route-40 at both levels. On their netlists a shift through
all 20 chains (54,763 flip-flops) passed in the simulator, with every pattern back after
the chain's length (``make santiam_fec-scan-shift``, run by ``make signoff``). The spare
flip-flops are on no chain: 90 in each partition and 90 at the top, which the scan shift
check names.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/``, one folder for
each level, and copies the skew schedule beside them. Every view comes from the level's
final layout.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner
     - mode
   * - layout
     - ``LEVEL.gds``
     - 
     - 
   * - abstract
     - ``LEVEL.lef``
     - 
     - 
   * - timing model
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - SS (0.63 V, 100 C), TT, FF
     - func
   * - netlist
     - ``LEVEL.v``
     - 
     - 
   * - parasitics
     - ``LEVEL.spef``
     - every corner
     - 
   * - constraints
     - ``LEVEL.MODE.CORNER.sdc``
     - SS, TT, FF
     - func, shift

The top's GDS contains the partitions' layouts. The SRAMs are empty cells in it, since
the kit has no layout for them. The top's netlist instantiates ``fec_lane``, whose netlist
is in the partition's folder. ASAP7 has one set of extraction rules, so one SPEF serves
every corner.

Each timing model is written with one corner loaded, from the functional constraints
without their driving cells, and with the clocks propagated, so it carries every clock
pin's insertion delay. The top's model is written with the partition's model of the same
corner in place of each partition.

The constraints are the project's own, written back by the timer after they are read on
the final layout, so they need no other file. Each port budget then counts from one named
register clock pin, the one nearest the mean arrival at that corner, so each corner has a
file of its own. ``make handoff`` reads every file in a fresh session and requires no
message and the same setup and hold slack as the project's constraints at every port and
register input. On route-40 the functional files give these worst slacks, equal for both
sets, with the lane clocks at 1,992.4 ps:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
   * - ``fec_lane``
     - +60.7 ps
     - +13.3 ps
   * - ``santiam_fec``
     - +71.4 ps
     - +8.1 ps

These are the timer's figures on the flow's extraction, and differ by up to 14 ps from the
sign-off figures of the same layouts (+74.5 and +13.1 ps for ``fec_lane``, +81.0 and +8.1 ps
for ``santiam_fec``), which come from a fresh extraction.

Estimates
---------

* The banks and payload buffers have a typical Liberty view only, which serves every
  corner with a 10% derate either way. Every figure through an SRAM at SS or FF is an
  estimate, and so are the top's models at those corners.
* The top's models and figures see each partition through its timing model. A timing
  model leaves out exceptions that name ``-through`` or ``-to`` points, so it may be
  tighter than the partition's own timing.
* The power of the SRAMs, and with it the IR drop, rests on their typical views and the
  specification's figures per macro.

Crosstalk
---------

The sign-off timing takes every coupling to ground. Both levels are also held to the
specification's two crosstalk targets on their final layouts, extracted with the coupling
of every pair of nets: the static bound (setup at SS with every coupling doubled, hold at
SS and FF with every coupling removed, clock nets included) and the router's crosstalk
forecast (setup at SS and hold at SS and FF), in both modes. On route-40:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, doubled
     - hold at FF, removed
     - setup at SS, forecast
     - hold at SS, forecast
     - hold at FF, forecast
   * - ``fec_lane``
     - +9.6 ps
     - +12.4 ps
     - +15.9 ps
     - +36.5 ps
     - +10.2 ps
   * - ``santiam_fec``
     - +3.5 ps
     - +3.5 ps
     - +12.8 ps
     - +9.2 ps
     - +3.2 ps

These are the worse of the functional and the shift mode. Hold with the couplings removed
is at least 13.6 ps at SS on both levels. Both levels meet both targets at every endpoint.
The top times each partition through its view, whose arcs come from the partition's layout
as extracted, so the partition's inside is covered by the partition's own figures. Wires that the chip routes over the block or beside its pins are
not in either figure, and their coupling into the block's pins is the chip's to bound.

The forecast brings forward the early edge of a cell that drives a long wire, most of all
that of a weak cell. A lane bus pin of the block should therefore be driven from outside
by a cell no weaker than the ``BUFx4`` that the constraints assume, and the chip's own hold
margin on the lane buses should not rest on a delay cell driving the route to the pins.
Glitches on quiet wires are not analysed, because the ASAP7 libraries carry no noise data.
The run records "Crosstalk timing" and "Crosstalk forecast" give the runs and traces.

Open items
----------

The final layouts are route-40 of both levels. Both levels give SIGNOFF PASS in sign-off
run S10 at 2d65727, and every own check of that run passes, among them both crosstalk
targets on both levels (the run record "Release 1.8" gives the run).

The top's hold buffers take 7.10% of its cell area. The crosstalk section above lists what
the crosstalk targets leave out.

Integration should take the views of route-40, which ``make handoff`` writes into
``build/handoff/``.
