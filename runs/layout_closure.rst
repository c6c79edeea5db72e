Top layout after the freeze
===========================

After the RTL freeze the top's layout had four open problems: 8,301 router markers, IR drop
over its 2% share, clock skew over 100 ps and slew on detoured wires. These runs changed the
top's floorplan, power grid and clock tree script only. The partition's layout is unchanged
(its final DEF has the same checksum as on route-2) and its whole sign-off run on it gives
SIGNOFF PASS.

SRAM pin access
---------------

Of route-2's 7,621 router markers, 5,495 lay within 0.6 um of a register file's pin edge,
all on the 16 mirrored banks, all on M4 and all between a signal wire and the SRAM's own
M4 supply bars: end-of-line spacing (1,731), metal spacing (1,680), end-of-line keep-out
(940) and corner spacing (863). A pin is a 24 nm square at the macro's edge, 24 nm in front
of the bars. On the mirrored banks an M5 track lies 2 nm inside the pins' outer edge, and
the router dropped its V4 via there, whose 46 nm M4 landing reached 1 nm past the pin and
23 nm from the bar. On the unmirrored banks it ran M4 into the pin and placed the via in
the channel. A V4 obstruction along each register file's pin edge now makes every pin
reached along M4. On the netlist of route-2 the router's count fell to 1,088, all of them
between supply wires, and sign-off found no routing marker, short or open, and no LVS short.

Power grid
----------

The sign-off IR check charges each bank 8.56 mW (its Liberty power at the workload plus the
specification's 3 mW). On route-2 about half of a bank's drop sat in the V5 cuts between
its M5 straps and M6 (two cuts on a 0.12 um strap, up to 1.7 mA each), a quarter in the
M6-M7 cuts, and the rest in M6, since a bank with no M7 strap of its net above it drew its
current several um along M6. The bank grid's own M6-M7 vias also stood 16 nm from the core
grid's arrays, the 413 V6 errors of route-2's DRC. The grid now has SRAM straps of
0.216 um (four V5 cuts), M6-M7 cuts on an 80 nm pitch (15 to a crossing, 48 nm apart),
VDD and VSS M7 straps of each bank's own over its middle, and no second set of M6-M7 vias.
On the netlist of route-2 the check read 1.13% on VDD and 1.41% on VSS, from 2.55% and
2.96%.

Clock tree
----------

The skew schedule note describes the new tree script: SRAM branches and late write
registers placed from arrivals measured on global routes priced by the extraction rules,
and partitions balanced by their timing views. On the netlist of route-2 the own clock
check read 58.5 ps of skew at SS, from 132.8 ps.

Corridor and channels
---------------------

With these changes and the frozen RTL, the detailed route no longer converged (route-4):
its markers rose from about 950 to 2,503 over its later iterations, and 2,427 of 2,463 of
them lay in a box of 34 x 18 um in the corridor under ``u_lane6``'s west end. That box held
2,261 repair buffers after global routing (587 after placement): the buffers of the long
wires between the south arm's partitions and the corner region, packed in front of the
pin face where those wires leave. An 8 um strip in front of the south arm's pin faces is
now kept free of cells like the channels. With it the route closed to 8 markers, all
between core M6 straps and ``u_lane6`` 68 nm apart, where the deck wants 72 nm (route-5).

Stopping the core M6 straps a halo short of the partitions removed those 8, but the
changed grid gave global placement a different layout, and global routing then ended with
215 gcell edges short of free tracks where the west arm's channels cross (route-6). The halo
was taken back. The tree script's measuring routes now accept congestion, since they only
price the clock, which changed the tree and with it the layout of route-7.

The remaining crowding is at that crossing of the row channel and the column channel
between columns 1 and 2, where the upper row's lane buses run west along the row channel
to their pins at the partitions' west ends. A trial with the upper row mirrored moved the
crowding to column 0 and left worse setup (-74.1 ps, TNS -1.76 ns, in the flow's report)
than route-7, so it was not kept.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - state
     - router markers
     - setup at SS, flow's report (ps)
     - hold at FF (ps)
   * - route-4
     - 39886f1 with the new grid and tree script
     - stopped at 2,503, rising
     - 
     - 
   * - route-5
     - route-4 with the strip in front of the pin faces
     - 8
     - -19.9 (TNS -28)
     - +4.8
   * - route-6
     - 6cf26be (route-5 with the grid halo and a lock view offset)
     - stopped at global routing (GRT-0116)
     - 
     - 
   * - route-7
     - 54cee41
     - 8
     - -86.9 (TNS -117)
     - -0.6

Sign-off of route-7
-------------------

The top's whole sign-off run on route-7 (59 minutes at 8 jobs) passes lock, size,
structure, design, equivalence, bench, crossings, placement, coverage (99.8% of lines and
branches), rtl, gate-level simulation, power (415 mW), parasitics, corners, mutants (28 of
30, 15 of 20), grid, IR (VDD 1.10%, VSS 1.20%), macros, clocks, exceptions, constrained,
sdc, routing (no marker, short or open), LVS (no short) and DRC. It fails on:

.. code-block:: none

   fail setup/func/SS: -0.088426 ns, u_read_rotator.partition_channel[756]$_DFF_P_/QN to
        u_lane5/dec_in_channel[116]; 2 of 23484 endpoints miss
   fail output_setup/func/SS: -0.008722 ns, u_lane3/scan_out[0] to scan_out[6]
   fail hold/func/FF: -0.00024 ns, u_write_rotator.aligned[447]$_DFF_P_/QN to
        u_write_rotator.aligned[654]$_DFF_P_/SI
   fail slew/func/SS: 120 pins over; worst load_slew250137/A 0.8801 ns (at most 0.32)

The worst setup path and the worst slew are one net: a BUFx16f in the corner region drives
88.5 fF of wire that detours round the crowded crossing of the west arm's channels and then
crosses ``u_lane4`` on M7 to ``u_lane5``, where no buffer can stand. The run also failed
its record check, because its figures had moved from route-2's; ``runs/signoff.csv`` now
holds this run's. The partition's whole run (27 checks) gives SIGNOFF PASS.

The project's own checks on route-7: summed IR drop 1.61% on VDD and 1.59% on VSS (pass);
hold buffers 3.75% of the top's cell area and 3.19% of the block's (pass); SLVT 0%;
channels 11.88 to 11.99 um; the floorplan checks of both levels pass; clock skew at SS
102.1 ps (fail); flat timing -87.3 ps of setup at SS and -0.6 ps of hold at FF (fail), on
the same paths as the sign-off run. The flat timing check had refused to run on route-3
and route-7 because 280 drivers had no parasitics. They are unused full adder outputs
(272) and tie outputs (8), whose nets have no load and no wire, so the check now requires
parasitics only where a driver has a load. With one loaded net taken out of the SPEF it
still stops, as it should.

A new survivor of the top's mutant draw is ``fill_control.v:109``, ``fill_slot[1]`` stuck
at 0 in ``release_slot == fill_slot``. Catching it needs a run in which the sequencer
releases a slot that differs from the fill's next slot only in its upper bit, in the
cycle in which the fill checks that slot's first word, while that slot is still busy.
No input can make that case. A slot is released at least 43 cycles before the fill checks its
first word again, so the compare never decides anything and the mutant changes nothing at
the ports. The bounds and the probe that measured them are in the testbench's notes on
coverage. The top's draw stays at 28 of 30 and 15 of 20, above the bars of 26 and 14.
