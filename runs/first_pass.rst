First pass to GDS
=================

The first run of both levels through clock trees, routing, fill, extraction and the GDS
merge, and the first whole sign-off run of each level. Its failures are the next work.

Partition
---------

``fec_lane`` went through every stage at the first attempt. The clock trees came out at
161 ps (core_clk) and 185 ps (lane_clk) of insertion at SS with 9 to 14 ps of skew, hold
repair at FF added 2,769 hold cells (4.7% of cell area), global routing finished with no
overflow and detailed routing with no violation. Extracted, the layout has +22.8 ps of
setup slack at SS and +9.5 ps of hold slack at FF.

Its first sign-off run failed on:

* hold in shift mode, -43 ps from ``scan_en`` to one scan flip-flop's SE pin, because the
  flow timed only the functional mode, where ``scan_en`` is held at 0. The flow now times
  ``scan_en`` for hold in every stage (its setup stays with shift mode);
* 53 ports without a buffer of their own, which the flow now adds with ``buffer_ports``;
* 2,132 crossings with no entry, now listed in the partition's sign-off configuration;
* the ``degrade`` run and the gate-level ``reset_min`` run, which a testbench check of
  CONTROL.ENABLE had found at the same time (below);
* the mutant check, whose no-mutant run failed on the register-file model (below).

The hold cells were first plain buffers. With the delay cells HB1 to HB4 freed for hold
repair, the count fell and the top's hold repair needed about half as many cells.

Top
---

The top took eight runs of placement and global routing to route at all. Each was judged
at global routing from the congestion report, drawn as a map over the macros, and from the
placement density. The causes, in the order they were found:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global routing
   * - A
     - banks in three rows hanging from the west arm, as in the trial netlist
     - 230,515 overflowed edges in total; 8,114 nets across a cut of 5,595 tracks
   * - B
     - banks in two rows along the south edge, rows above them left for the rotators
     - 100,333; the channel between ``u_lane2`` and ``u_lane4`` at 599%, filled with
       repair buffers of the wires to the upper row
   * - C
     - channels between partitions kept free of cells
     - 76,936; 4,100 nets across the corner region's middle against 3,542 tracks
   * - D
     - placement density 0.35, no buffers kept from timing-driven placement
     - 92,586; the same cut
   * - E
     - corridor, and with it the corner region, 20 um taller; M2 adjustment 0.35
     - the first route passed, and the hold buffers of the repair after it then overflowed
       the corridor
   * - F
     - delay cells for hold, bank channels 15 um, banks 10 um off the south edge
     - 22,944; the middle bank channels
   * - G
     - bank mask from the write enable (2,048 tie cells gone), channels 17 um, channels
       held to 25% density during global placement
     - passed: 12,976 edges over, at most 10 tracks, "most such dies close"

The banks block M1 to M4, so only M6 runs east and west over them, while the rotators move
most of their 2,048 bits that way. Every change that kept the rotators off the banks and
out of the channels helped, and every one that gave their east-west wires more rows helped.

Detailed routing first stopped on 6,358 SRAM pins with no access point. The macros stood
on the placement rows, off the M4 tracks on which their pins lie; placing them without
``-exact`` moves them onto the tracks. The route then finished with 7,960 violations, most
of them M4 spacing between router wires and the SRAMs' own M4 supply bars, 24 nm from
each pin. Cutting V3 and V4 along the pin edges, to make the router reach the pins along
M4, cleared those markers but left the router stalled on pins behind the cuts; it was
stopped after 15 minutes and taken out.

The extracted top missed setup by 165 ps at SS (TNS -59 ns). The worst paths:

.. code-block:: none

   -531.0 ps  u_fill.u_writer.captured[329] -> u_fill.u_writer.g_bank[4].data[25]    (global route)
   -212.5 ps  u_bank_array.u_channel1.u_memory -> u_read_rotator.partition_channel[854]
   -196.2 ps  u_lane7 -> u_fill.fill_slot[1]

* The fill's capture register, in the middle, feeds a rotation mux and a data register
  beside every bank in one cycle, across the whole bank block.
* The read stage spent 240 ps in the bank and about 550 ps in wire and buffers between
  the bank pins and the read register.
* ``u_lane7``, the farthest partition, reaches the fill's decision logic through 300 um of
  wire and six gate levels after its 388 ps clock-to-output.

Estimating the top's wires on M5 and M6 before routing left global routing to add 34,000
buffers and a WNS of -531 ps; on M4 and M5 it added 32,600 and left -219 ps, and -135 ps
after detailed routing (TNS -10.8 ns). That estimate is kept.

First sign-off of the top
-------------------------

The run took 52 minutes at 8 cores. It passed lock, size, design, equivalence, bench,
placement, coverage (99.8% of lines and branches), rtl, gate-level simulation, grid,
power (335 mW), parasitics, corners, macros, exceptions, constrained and goals
(cycles per codeword 64). It failed on:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause and what followed
   * - slack
     - setup -157 ps at SS, 1,193 endpoints, TNS -54.6 ns; hold met
     - the paths above
   * - routing, drc, lvs
     - 7,960 router markers; 346 shorts; DRC in the congested corner by ``u_lane6``
     - congestion and the SRAM pins
   * - ir
     - VDD 6.95%, VSS 5.38% (the top's share is 2%)
     - the banks draw about 4.7 W/mm2; the M7 straps now stand every 10.8 um
   * - clocks
     - clock pin slew 65 ps at TT on 3 pins (60 ps allowed)
     - one overloaded leaf
   * - electrical
     - slew at 24 pins up to 588 ps
     - the detoured wires of the worst paths
   * - sdc
     - shift mode: ``lane0_data`` and ``scan_out[1]`` 105 ps off the mean arrival
     - not yet explained; the other seven lanes pass
   * - crossings, structure
     - 222 unlisted crossings; ``ahb_htrans[0]`` unread
     - now listed, with their reasons
   * - mutants
     - the no-mutant run fails
     - Verilator misreads Yosys's variable-base part-select writes in the sequencer; the
       sequencer now writes through constant part-selects
   * - levels
     - the partition's own run had not judged this GDS
     - order of runs

The mutant check's failure had been open since the trial netlist. Bisecting by module,
with the Yosys reading of one module at a time in place of the RTL, found the sequencer:
Yosys writes ``fifo_slot[2*fifo_write +: 2] <= ...`` as a select with a negative base,
which IEEE 1800-2017 (section 11.5.1) reads as x where out of range, Icarus Verilog reads
so, and Verilator 5.046 reads as other bits. Stream 1 then kept half 0 and read channel
slot 0 while the fill wrote it.

Mutants
-------

With the sequencer's writes rewritten, the mutant check ran on both levels. The decoder's
survivors needed noisier codewords than one noise level gives without eight errored
codewords in a row, which makes the fill realign. The noisy case now takes its noise in
turn, sigma 2.6, 2.3, 2.6 and 1.6 per codeword (seed 103), and the testbench gained checks
of every lane's clock loss, of overflow on every lane in the short stops, of DROPPED after
``hresetn``, of a lane reset during marker verification and of a core reset after a
realignment.

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - time at 4 cores
   * - fec_lane, before
     - 25
     - 15
     - 301 s
   * - fec_lane, after
     - 28
     - 16
     - 270 s
   * - santiam_fec, before
     - 22
     - 14
     - 1,630 s
   * - santiam_fec, after
     - 29
     - 15
     - 1,244 s

Of the survivors left, the metric bit of ``chase_decoder.v:306`` is equivalent (pattern 1's
metric never reaches bit 6), the realignment toggle, ``misses`` and ``overflow_toggle``
mutants change nothing that reaches a port [#corrected]_, and the ``payload_writer`` arm is unreachable
(it is excluded from coverage too). The ``waiting`` mutant of the framer relocks a lane one
superframe early after a realignment, which the specification does not bound [#corrected]_, and one
``chase_output.v`` mutant changes about one payload in 300 codewords; neither has a test yet.

.. [#corrected] Corrected later: the claims on ``misses`` here and on ``waiting`` below are
   wrong. Both mutants reach the partition's ports (a lane unlocks after two missed markers
   instead of four, and relocks one superframe early after a realign request), and both are
   now caught by checks written from the specification. The record "Partition mutant
   survivors" holds the right account.

