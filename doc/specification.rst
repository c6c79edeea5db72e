Santiam-FEC specification
=========================

Santiam-FEC decodes one fiber of the optical I/O chiplet. The fiber carries
eight wavelengths, each a lane of 4-bit soft values on a 64-bit bus at
500 MHz. The block frames each lane on its codeword marker, moves it into the
core clock through an elastic buffer, stores whole codewords in a bank array,
and decodes them as 64 x 64 product codes of extended Hamming (64,57) codes
with a Chase decoder, two iterations per codeword. The 3,249 payload bits of
each codeword leave on a 64-bit valid/ready port. The chiplet has eight
fibers, so eight copies of this block are placed.

The block is built in ASAP7 and closes at 1.0 GHz at SS, 0.63 V, 100 C.
It has two hardened levels: the top ``santiam_fec`` and the lane partition
``fec_lane``, placed eight times as ``u_lane0`` to ``u_lane7``. Lane N of the
fiber is decoded in partition ``u_laneN``.

Code and line format
--------------------

Code
~~~~

We number rows and columns 0 to 63. Rows and columns 0 to 56 carry payload,
57 to 62 carry Hamming parity and 63 carries the overall parity, so the
payload is the 57 x 57 corner of the codeword.

The Hamming code is defined by one 6-bit column value ``col(j)`` for each
position ``j`` from 0 to 62:

* the parity positions ``57 + i`` (``i`` from 0 to 5) have ``col = 2**i``;
* the data positions 0 to 56 take the 57 non-zero 6-bit values that are not
  powers of two, in increasing order (position 0 has 3, position 1 has 5,
  position 2 has 6, position 3 has 7, position 4 has 9, and so on up to 63).

Position 63 has no column. For a 64-bit word ``y`` the syndrome ``S(y)`` is
the XOR of ``col(j)`` over the positions ``j <= 62`` with ``y[j] = 1``, and
the parity ``P(y)`` is the XOR of all 64 bits. A word is a codeword when
``S = 0`` and ``P = 0``.

The encoder fills rows 0 to 56 first: the Hamming parity bit at column
``57 + i`` is the XOR of the data bits ``j`` whose ``col(j)`` has bit ``i``
set, and column 63 is the XOR of columns 0 to 62. It then encodes every
column 0 to 63 the same way over rows 0 to 56. The result is a codeword in
every row and every column.

Payload bit ``k`` (0 to 3,248) is the codeword bit at row ``k div 57``,
column ``k mod 57``.

Soft values
~~~~~~~~~~~

A soft value is 4 bits, sign and magnitude: bit 3 is the sign ``s`` and bits
2 to 0 the magnitude ``m``. The sign is the hard decision (``s = 1`` means a
received 1) and magnitude 0 is the lowest reliability. Where a signed number
is needed it is ``x = +m`` for ``s = 0`` and ``x = -m`` for ``s = 1``.
Extrinsic values use the same format.

Lane format
~~~~~~~~~~~

Row ``r`` of a codeword travels on lane ``r mod 8``. A lane word is 64 bits
holding 16 values, value ``i`` in bits ``4i + 3`` to ``4i``. Word ``t`` (0 to
31) of a codeword on lane ``L`` holds row ``8 (t div 4) + L``, columns
``16 (t mod 4)`` to ``16 (t mod 4) + 15``, value ``i`` being column
``16 (t mod 4) + i``.

Each lane sends superframes of 257 words: one marker word followed by eight
codewords, 514 ns at 500 MHz. The marker is 16 values whose signs are
``MARKER = 16'hF4A3`` (the sign of marker value ``i`` is bit ``i``); the
transmitter sends them at magnitude 7. The lane is a stream of values, and
the bus word boundary may fall anywhere in it: the marker may start at any
of the 16 value positions of a bus word, and all later words are offset the
same way.

The decoder takes 512 core cycles for eight codewords, so each superframe
leaves two idle core cycles. That covers 3,891 ppm of frequency offset
between a lane clock and half the core clock. We specify the lane clock at
most 3,800 ppm faster than half the core clock, which leaves margin for the
crossing, and at most 3,800 ppm slower, which only lowers the throughput.

Lane-to-lane skew at the ports is at most 8 words (16 ns).

Throughput
~~~~~~~~~~

At the line rate the block delivers one codeword per 64.25 core cycles on
average (the marker word costs a quarter cycle per codeword). The first
beats of consecutive codewords are paced at least 64 cycles apart, so the
median interval in a sustained run is 64.

Decoding algorithm
------------------

Every row and column decode uses the same function, which is bit-exact
between the reference model and the RTL. Its inputs are 64 channel values
``ch[j]``, 64 extrinsic values ``ext[j]`` (position ``j`` is the column
within a row, or the row within a column), the weight ``alpha`` (0 to 7)
and ``beta`` (0 to 7). ``P`` is log2 of ``TEST_PATTERNS``.

1. Input. ``e[j]`` is the signed extrinsic value, and 0 when ``alpha`` is 0.
   ``a[j] = sat15(x[j] + ((alpha * e[j]) >>> 2))``, where ``>>>`` is an
   arithmetic shift (rounding towards minus infinity) and ``sat15`` limits
   to -15 .. 15.
2. Hard decision and reliability. ``h[j] = 1`` when ``a[j] < 0``, and when
   ``a[j] = 0`` it is the channel sign ``s`` of ``ch[j]``.
   ``r[j] = |a[j]|``, 0 to 15.
3. Least reliable positions. ``LRP[0]`` to ``LRP[P-1]`` are the ``P``
   positions with the smallest ``r[j]``, ties going to the lower ``j``,
   listed from the smallest (``LRP[0]``) up.
4. Test patterns. For ``t`` from 0 to ``TEST_PATTERNS - 1`` the test word
   ``y_t`` is ``h`` with the bits ``LRP[i]`` inverted for every bit ``i``
   set in ``t``.
5. Hamming decoding of each test word:

   * ``S = 0`` and ``P = 0``: valid, no correction;
   * ``S != 0`` and ``P = 1``: valid, invert the position ``j`` with
     ``col(j) = S``;
   * ``S = 0`` and ``P = 1``: valid, invert position 63;
   * ``S != 0`` and ``P = 0``: not valid.

   The candidate ``c_t`` is the corrected word.
6. Metric. ``M_t`` is the sum of ``r[j]`` over the positions where ``c_t``
   differs from ``h`` (at most ``P + 1`` positions, so at most 90).
7. Decision. ``D`` is the valid candidate with the smallest metric, ties
   going to the smaller ``t``. Some candidate is always valid, because the
   test words of ``t`` and ``t + 1`` (``t`` even) differ in parity and every
   word of odd parity is corrected.
8. Soft output. For each position, the competitor metric is the smallest
   ``M_t`` among the valid candidates with ``c_t[j] != D[j]``. Then
   ``w[j]`` is that metric minus ``M_D``, or ``beta`` when there is no
   competitor. The extrinsic output has sign ``D[j]`` and magnitude
   ``min(w[j], 7)``.

A codeword is decoded in four half-iterations: rows, columns, rows, columns.
The extrinsic array starts at zero and each half writes its outputs over it
in place. Half 0 uses ``alpha = 0``, and halves 1 to 3 use ``ALPHA1`` to
``ALPHA3`` from the WEIGHTS register, all with ``BETA``. The last half keeps
the decisions instead of writing extrinsic values. The payload is the
decision array's 57 x 57 corner. The codeword is flagged in error when any
of rows 0 to 56 of the decision array is not a codeword. The columns always
are, since the last half decides them.

``TEST_PATTERNS`` is a parameter of ``chase_decoder`` and ``fec_lane``
(8, 16 or 32; the design uses 32). Throughput does not depend on it.

Architecture
------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - fec_lane
     - lane_framer
     - lane clock. Marker search at 16 offsets, lock state machine (hunt,
       verify, locked), realignment of words, codeword and superframe tags
   * - fec_lane
     - lane_elastic_buffer
     - lane clock to core clock, 32 words of 66 bits in flip-flops, Gray
       pointers, overflow and underflow events, clock activity monitor
   * - fec_lane
     - lane_clamp
     - core clock. Sets every magnitude to 0 while the lane's degrade flag
       is set
   * - fec_lane
     - chase_decoder
     - 32 values a cycle, one row or column every 2 cycles
   * - fec_lane
     - decision_buffer
     - two halves of 8 columns x 64 rows, written in the last
       half-iteration, read one row of 8 bits a cycle
   * - santiam_fec
     - bank_array
     - 16 channel banks and 16 extrinsic banks, each a two-port 128x64
       ``fakeregfile_128x64`` behind ``fec_bank``
   * - santiam_fec
     - fill_control
     - aligns the lanes at a superframe start, pops the eight elastic
       buffers together, rotates and writes the channel banks
   * - santiam_fec
     - iteration_sequencer
     - half-iteration slots, bank addresses, rotation amounts, weights, the
       loop delay line, codeword completion
   * - santiam_fec
     - read_rotator, write_rotator
     - bank-to-partition rotation and its inverse
   * - santiam_fec
     - payload_writer
     - reads decision rows, packs 57-bit rows into 64-bit words, writes the
       payload buffers
   * - santiam_fec
     - payload buffers
     - two single-port 128x64 ``fakeram7_128x64`` behind
       ``fec_payload_ram``
   * - santiam_fec
     - payload_output
     - pacing and the valid/ready port with ``pay_last`` and ``pay_error``
   * - santiam_fec
     - ahb_regs
     - AHB-Lite slave on ``hclk``, registers, crossings to the core clock

SRAMs, clock gates (``ICGx1_ASAP7_75t_R``) and synchronizers sit behind the
wrapper modules ``fec_bank``, ``fec_payload_ram``, ``fec_clock_gate``,
``fec_reset_sync`` (two ``DFFASRHQNx1_ASAP7_75t_R``), ``fec_release_flag``
(one ``DFFASRHQNx1_ASAP7_75t_R``) and ``fec_sync`` (two-flop synchronizer).
The kit has no usable model of either SRAM, so the project has its own
behavioral models, written from the LEF and Liberty pins.

Size
~~~~

The requirements estimate 25,000 cells for a partition and 20,000 for the
top, and our own itemized estimate of the top was about 26,000 (design
review, R6). Synthesis of the frozen RTL gives 26,935 cells for ``fec_lane``
at ``TEST_PATTERNS`` = 32 and 32,421 for the top, and we now plan with these
figures. The counts are of standard cells, so they leave out the SRAMs and
the partitions placed in the top.

The counts by unit come from the same synthesis with every unit kept whole
(``make fec_lane-units`` and ``make santiam_fec-units`` at commit bf2bdfb,
whose RTL is that of the freeze). Kept units cost 57 cells in the partition
and 72 in the top. The RTL has changed since the freeze, by the repairs of
releases 1.5 to 1.8, so the counts of the sign-off run below differ from
these.

.. list-table::
   :header-rows: 1

   * - fec_lane unit
     - cells
     - flip-flops
     - area (um2)
   * - chase_decoder
     - 20,967
     - 2,378
     - 2,681.7
   * - lane_elastic_buffer
     - 3,458
     - 2,182
     - 811.5
   * - decision_buffer
     - 1,675
     - 1,039
     - 394.4
   * - lane_framer
     - 746
     - 154
     - 102.3
   * - lane_clamp
     - 135
     - 67
     - 24.9
   * - fec_lane itself
     - 11
     - 5
     - 2.2
   * - units kept
     - 26,992
     - 5,825
     - 4,017.0
   * - flat netlist
     - 26,935
     - 5,825
     - 4,019.4

The partition is 1,935 cells (8%) over the estimate. The test-pattern count
is the parameter that moves it most. At 16 patterns the partition had 19,160
cells (run trial-1 of the run record "Trial netlist"), so 32 is the count
nearest to 25,000. The decoder takes 78% of the cells. The partition has
5,825 flip-flops against the 4,000 of design review R7, because the elastic
buffer is 32 words deep (design review, S6) and the decoder holds 2,378.

.. list-table::
   :header-rows: 1

   * - santiam_fec unit
     - cells
     - flip-flops
     - area (um2)
     - planned cells
   * - read_rotator
     - 12,121
     - 2,048
     - 1,642.1
     - 8,200 and loop registers
   * - write_rotator
     - 7,208
     - 2,048
     - 1,164.5
     - 4,100 and loop registers
   * - fill_control
     - 6,669
     - 2,191
     - 1,029.7
     - 2,700
   * - ahb_regs
     - 2,515
     - 702
     - 358.2
     -
   * - payload_writer
     - 1,546
     - 267
     - 206.2
     -
   * - payload_output
     - 1,443
     - 375
     - 205.4
     -
   * - iteration_sequencer
     - 963
     - 392
     - 152.7
     -
   * - santiam_fec itself
     - 28
     - 4
     - 6.3
     -
   * - units kept
     - 32,493
     - 8,027
     - 4,765.0
     - about 26,000
   * - flat netlist
     - 32,421
     - 8,027
     - 4,718.0
     -

The top is 12,421 cells over the requirements' estimate and about 6,400
over our own. Two units make the difference:

* The rotators and their loop registers have 19,329 cells against 16,400
  planned. The 4,096 loop registers are as planned, but the rotation logic
  came out about a quarter larger (10,073 and 5,160 cells against 8,200 and
  4,100).
* The fill has 6,669 cells against 2,700 planned. It holds 2,048 data
  flip-flops that the estimate did not count: the registered heads of the
  eight lanes (512 bits), the capture register (512 bits) and the bank write
  register (1,024 bits).

The other units have 6,495 cells together, about what the estimate left for
them.

Layout adds buffers and the clock tree to both levels. The own checks count
the design's standard cells of the final layouts, taps, fill, decoupling
cells and spare cells aside, as follows.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - final layout
     - cell area (um2)
     - run
   * - fec_lane
     - 26,770
     - 34,156
     - 4,990.6
     - own checks of S10 at 2d65727, route-40
   * - santiam_fec
     - 33,127
     - 52,174
     - 7,672.9
     - own checks of S10 at 2d65727, route-40
   * - whole block (top and eight partitions)
     - 247,287
     - 325,422
     - 47,597.8
     - both runs

The whole block thus has about 325,000 cells as placed, against the
requirements' 220,000. The final figures count the design's cells alone.
The spare cells (810 in each partition and at the top, 7,290 in all)
and the decoupling cells come on top of them. The top grows from 33,127 to
52,174 cells by the repair buffers on the long wires of the L, its hold
buffers (7.10% of its cell area) and its clock trees, and the partition
from 26,770 to 34,156 by its hold, repair, port and clock buffers. The
synthesis counts are those of sign-off run S10 at 2d65727.

Bank organization
~~~~~~~~~~~~~~~~~

A codeword is stored as 256 blocks of 4 x 4 values, one block per 64-bit
word. Block ``(bi, bj)`` holds rows ``4 bi`` to ``4 bi + 3`` and columns
``4 bj`` to ``4 bj + 3``; the value at row ``u`` and column ``v`` within the
block sits in bits ``4 (4u + v) + 3`` to ``4 (4u + v)``. The block lives in
bank

    b = (bj + 2 (bi div 2) + 8 (bi mod 2)) mod 16,  address = 16 slot + bi

The channel banks hold 4 codeword slots (addresses 0 to 63) and the
extrinsic banks 2 slots, one for each decoding stream (addresses 0 to 31).
Extrinsic values are updated in place.

A half-iteration takes 16 cycles. In cycle ``t`` with ``k = t div 2`` and
``h = t mod 2``:

* row mode reads rows ``8k`` to ``8k + 7``, columns ``32h`` to
  ``32h + 31``, and partition ``p`` gets row ``8k + p``;
* column mode reads columns ``8k`` to ``8k + 7``, rows ``32h`` to
  ``32h + 31``, and partition ``p`` gets column ``8k + p``.

Each cycle reads 16 blocks from 16 different banks. With the rotation
``R = (2k + 8h) mod 16``, bank ``b`` holds the block at slot
``q = (b - R) mod 16``:

* row mode: ``q = jj + 8n`` for block ``bi = 2k + n``, ``bj = 8h + jj``;
* column mode: ``q = e + 2m + 8n`` for block ``bj = 2k + e``,
  ``bi = 8h + 2m + n``.

Partition ``p`` position ``j`` (0 to 31 within the half) takes

* row mode: slot ``(j div 4) + 8 (p div 4)``, value ``4 (p mod 4) + (j mod 4)``;
* column mode: slot ``(p div 4) + 2 ((j div 4) div 2) + 8 ((j div 4) mod 2)``,
  value ``4 (j mod 4) + (p mod 4)``.

The read path is the rotation by ``R`` (three mux levels, even amounts only)
and a fourth level that picks the row or column slices. The write path is
the inverse for the extrinsic values. A bank word is always written whole,
because its four rows or columns come from four partitions in the same
cycle.

The fill writes the 8 blocks of lane word ``t`` together, once all 8 lanes
have delivered it: blocks ``bi = 2 (t div 4) + n`` (``n`` 0 or 1),
``bj = 4 (t mod 4) + v`` (``v`` 0 to 3). Row ``u`` of such a block comes
from lane ``4n + u``, values ``4v`` to ``4v + 3`` of its word. They fall in
8 different banks, a rotation by ``(4 (t mod 4) + 2 (t div 4)) mod 16`` of
the slots ``v + 8n``. The fill uses the channel banks' write port and
decoding uses their read port.

Schedule
~~~~~~~~

Half-iterations run in 16-cycle slots of a free-running slot counter. Two
codewords are decoded at once: stream 0 runs on even slots and stream 1 on
odd slots. At the start of each of its slots a stream either runs the next
half of its codeword (row, column, row, column) or, when idle, starts the
oldest filled codeword that is waiting. A stream finishes a codeword every
128 cycles, so the block finishes one every 64. Stream ``s`` keeps its
extrinsic values in extrinsic slot ``s`` and its decisions in decision
buffer half ``s``. Codewords start, finish and leave in the order in which
they were filled. A codeword's weights are taken from the WEIGHTS register
when its first half starts and held for its four halves.

Because a filled codeword may wait up to 31 cycles for its stream, the fill
runs into a fourth channel slot meanwhile. The fill takes the slots in
turn, and a slot becomes free when the last half of its codeword has read
it. The fill never waits for a slot at the line rate; if it ever finds the
next slot still in use it drops the codeword that it is filling, drains
the buffers and aligns again at a later common superframe start, with no
realign request.

The iteration loop
~~~~~~~~~~~~~~~~~~

The loop runs from the read address register to the extrinsic write. It
must be at most 16 cycles, because a codeword's next half starts 32 cycles
after its previous half started. It is allocated as follows, in core clock
edges:

.. list-table::
   :header-rows: 1

   * - stage
     - edges
     - content
   * - address
     - 0 to 1
     - sequencer address register to bank read pins
   * - read
     - 1 to 2
     - bank access (218 ps), four mux levels, read register beside the banks
   * - transport in
     - 2 to 3
     - read register to the partition's input register
   * - decode
     - 3 to 13
     - chase_decoder, first half-row in to first half-row out
   * - transport out
     - 13 to 14
     - partition output register to the write-align register
   * - inverse
     - 14 to 15
     - four inverse mux levels to the write register
   * - write
     - 15 to 16
     - write register to bank write pins, written at edge 16

No stage may be added. Where a stage misses 1.0 ns its top registers or bank
clock pins get a scheduled clock offset of at most 60 ps, listed with its
path and reason in the skew schedule. A partition's port registers get no
offset.

Transport budgets
~~~~~~~~~~~~~~~~~

The transport stages are shared between the top and the partition, which
is built alone against budgets at its core ports. A budget is the top's
share of the stage's 970 ps (the period less 30 ps of uncertainty),
counted from the partition's mean clock arrival. An input must reach the
partition pin no later than the budget after that mean clock. An output
must leave the pin early enough for the top to take it within the budget,
the top's setup included. The partition keeps the rest of the 970 ps for
its own path between the pin and its register. A partition's port
registers get no clock offset.

Release 1.0 had one budget for all core inputs and one for all core outputs
(600 ps and 550 ps), and no split of that kind could be met by both levels.
Each direction's longest top route and its slowest partition path belong to
different port groups. On route-12 the slowest input inside the partition
was ``fill_pop`` (320 ps, since the pop selects the elastic buffer's read
pointer and the clamp's clock gate enable), while the longest top route went
to ``dec_in_*`` of ``u_lane7`` (648 ps). The slowest output was
``dec_out_*`` (339 ps from the mean clock, because the register that drives
each sign bit also feeds the decision buffer), while the longest top path
ran from the fill flags of ``u_lane5`` through the fill's pop decision
(658 ps). Each group of core ports now has its own budget.

The two slow partition paths were read and left as they are. On route-14
``fill_pop`` passes five gates to the elastic buffer's read pointer, one of
them a buffer of fanout 14, and the register of a ``dec_out_*`` sign bit
reaches its pin through an inverter of fanout 14, a buffer of fanout 20 and
the port buffer, since it also drives the decision buffer. Neither register
stands far from the pin face or is clocked late. Their budgets leave them more than 90 ps, and a
faster path would need a register of its own for the decision bits, an RTL
change that the budgets do not call for.

The top's routes were also slower than they had to be. The partition's
timing view gives its real times from pin to register, which left these
routes 100 to 200 ps of slack, so the repairs had left them on small
repeaters and had used hold delay cells as repeaters (80 to 125 ps each).
The delay cells now serve hold repair alone, and the top's flow holds every
route to its budget less a margin of 60 ps. With both changes the longest
routes of each group fell by 30 to 220 ps.

We set each budget near the middle of its group's spare time, which is the
970 ps less the top's transport and the partition's own time, as measured on
route-13 (the first layouts with budgets by group), and rounded it to
10 ps. The top's transport moved by 40 to 80 ps from one layout to the next
before its flow held it to the budgets (route-10 to route-12), so we require
at least 80 ps of margin on each side. On the final layouts (route-40 of
both levels):

.. list-table::
   :header-rows: 1

   * - port group
     - budget (ps)
     - top's transport (ps)
     - top's margin (ps)
     - partition's time (ps)
     - partition's margin (ps)
   * - ``fill_pop``
     - 520
     - 287.3
     - 232.7
     - 315.4
     - 134.6
   * - ``degrade``, ``realign_toggle``
     - 640
     - 362.9
     - 277.1
     - 190.3
     - 139.7
   * - ``dec_in_*``
     - 640
     - 391.7
     - 248.3
     - 221.9
     - 108.1
   * - ``dec_read_buffer``, ``dec_read_row*``
     - 640
     - 356.3
     - 283.7
     - 186.5
     - 143.5
   * - ``fill_valid``, ``fill_cw_start``, ``fill_sf_start``
     - 640
     - 437.5
     - 202.5
     - 181.4
     - 148.6
   * - ``fill_data*``
     - 450
     - 294.5
     - 155.5
     - 312.4
     - 207.6
   * - ``lane_locked``, ``lane_clock_lost``, ``lane_alternate``, ``overflow_event``,
       ``underflow_event``
     - 560
     - 336.5
     - 223.5
     - 221.8
     - 188.2
   * - ``dec_out_*``
     - 510
     - 294.2
     - 215.8
     - 273.0
     - 187.0
   * - ``dec_read_data*``
     - 640
     - 367.5
     - 272.5
     - 146.5
     - 183.5

The first four rows are inputs and the rest outputs. ``make
santiam_fec-check-transport`` measures the top's transport on its extracted
layout at SS and fails where a route exceeds its budget, and ``make
fec_lane-port-slack`` gives the partition's time from its own layout. Both
count from the partition's mean clock as its timing view gives it, from an
ideal edge at its clock pin. The top's clock edge at that pin has a slew of
about 15 ps, which clocks the partition's registers about 4 ps later, and
the margins cover that. The top's flow holds the routes only as a target.
The transport check, the partition's sign-off at its budgets and timing
across the hierarchy are what judge them.

The partition's flow times each group of core ports against its budget plus
the 80 ps that the partition keeps, so its repairs leave that margin. Sign-off
and the layout checks still read the budgets as they stand. On route-40 every
group keeps at least 108.1 ps (``dec_in_*``), with 134.6 ps on ``fill_pop`` and
139.7 ps on ``degrade`` and ``realign_toggle``.

The lane buses cross the same boundary on their own clocks, and one budget
``B`` is shared there too. The partition counts the 900 ps outside plus
``B`` from its mean lane clock arrival, and the top holds its route from each
``laneN_data`` port to the partition pin to ``B``. Timing across the
hierarchy counts the 900 ps from the lane clock's mean arrival at the
partition's registers, which comes after the top's clock route, so that
route delays the outside launch and the capture alike and cancels. What
counts against ``B`` is the data route at SS plus the spread between the
late and early arrival of the clock route at the partition's ``lane_clk``
pin, which the 5% OCV gives.

Release 1.3 gave the partition 1,000 ps, taking ``B`` as the difference
between the data and clock routes (100 ps), while the top's flow held the
data routes to 850 ps. Neither level was held to the other's figure, and
only timing across the hierarchy judged the sum. We measured route-16 as
follows (hold is the top's slack at the partition pins with the minimum
input delay of 0):

.. list-table::
   :header-rows: 1

   * - lane
     - clock route, early (ps)
     - spread (ps)
     - longest data route (ps)
     - route and spread (ps)
     - hold at FF (ps)
   * - 0
     - 71.4
     - 11.4
     - 590.4
     - 601.8
     - 54.1
   * - 1
     - 115.5
     - 17.2
     - 678.8
     - 696.0
     - 75.4
   * - 2
     - 75.0
     - 11.6
     - 651.9
     - 663.5
     - 69.0
   * - 3
     - 121.1
     - 18.0
     - 682.2
     - 700.2
     - 79.0
   * - 4
     - 76.6
     - 11.8
     - 635.5
     - 647.3
     - 68.0
   * - 5
     - 119.5
     - 17.6
     - 663.3
     - 680.9
     - 75.9
   * - 6
     - 60.8
     - 8.8
     - 534.1
     - 542.9
     - 40.1
   * - 7
     - 61.4
     - 8.8
     - 491.1
     - 499.9
     - 36.6

The top therefore needs ``B`` of at least 700.2 ps. Inside the partition the
slowest lane input is ``lane_data[56]``, which passes four hold cells to the
framer's first register. It leaves ``B`` at most 790.8 ps at SS, 725 ps with
every coupling doubled and 718 ps under the router's crosstalk forecast, the
partition's crosstalk targets. The two levels share between 18 and 91 ps on
these layouts, far less than the 80 ps a side of the core ports. We set
``B`` to 710 ps, so the partition's ``lane_data`` inputs have a maximum input
delay of 1,610 ps. On route-16 the top would have kept 9.8 ps (``u_lane3``),
and the partition 80.8 ps at SS, 15.3 ps with the couplings doubled and 8.0 ps
under the forecast. Timing across the hierarchy read 173.2 ps at the lane buses
(``lane3_data[5]``), more than either share, because the two levels' worst
bits differ. On the final layouts (route-40 of both levels), built to this
budget with the lane clocks at 1,992.4 ps, the top keeps at least 209.7 ps
(``u_lane0``, 500.3 ps of route and spread, 11.5 ps of it spread), and the
partition's lane inputs 74.4 ps at SS, 47.4 ps with the couplings doubled
and 18.3 ps under the forecast.

The top's flow holds each lane route and its spread to ``B`` less the 60 ps
margin, and ``make santiam_fec-check-transport`` measures every bit of every
lane against ``B`` on the extracted layout. Hold is unchanged, with a
minimum input delay of 0 at the partition and hold repair at the top.

Payload path
~~~~~~~~~~~~

After the last half, partition ``p`` holds the decisions of columns
``p, p + 8, ..., p + 56`` in decision buffer half ``s``. The payload writer
reads rows 0 to 56 of that half, one row a cycle from all eight partitions
(bit ``i`` of partition ``p``'s row is column ``p + 8i``), and packs the 57
payload bits of each row into 64-bit words: bit ``i`` of word ``w`` is
payload bit ``64w + i``. A codeword fills words 0 to 50 of a payload buffer,
and the unused top 15 bits of word 50 are zero. While it reads, the payload writer
checks every row's 64 bits for a zero syndrome and even parity. The result
is the codeword's error flag, which is known before its first beat
leaves. The two payload buffers are
used in turn.

The payload writer must start reading a codeword's decisions within 48
cycles of their completion. The next codeword of the same stream starts
rewriting that half about 110 cycles after completion at the earliest, and
the 57 row reads with their round trip through the partitions must end
before then. If neither
payload buffer is free by then, the codeword is dropped whole and counted
in the DROPPED register. The sequencer never stalls.

The payload output paces first beats from a due time. With ``complete(n)``
the cycle of the sequencer's completion pulse for codeword ``n``,

    due(n) = max(complete(n) + 65, due(n - 1) + 64)

where 65 cycles is the time in which the payload writer brings a codeword
into its buffer when it starts reading at once. The first beat of codeword
``n`` is offered from ``due(n)``, from the cycle in which the codeword is
complete in its buffer, or from the cycle after the last beat of codeword
``n - 1``, whichever is latest. Without stalls every codeword is complete by
its due time, and first beats are at least 64 cycles apart. A codeword that
is late after a stall follows the previous one straight away.

A stall also delays the payload writer once it outlasts the spare time of
the payload buffers. The spare time depends on the phase. It is 12 cycles
for a stall in a codeword that completed 80 cycles after its predecessor,
and 5 cycles for one that completed 48 cycles after it. The writer's wait then
delays its own codeword, which is offered once it is in its buffer, but it
never moves a due time. Delays therefore do not add up from stall to stall.
A single stall of up to 41 cycles never loses a codeword, and in a codeword
of the 80-cycle phase one of up to 48 cycles. Dropped codewords do not count
in this sequence.

Clocks, resets and crossings
----------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
     - drives
   * - core_clk
     - core_clk
     - 1.0 ns
     - func
     - top, partition core side, banks, payload buffers
   * - lane0_clk .. lane7_clk
     - laneN_clk
     - 2.0 ns, timed at 1,992.4 ps
     - func
     - lane_framer and the write side of lane N's elastic buffer
   * - hclk
     - hclk
     - 2.5 ns
     - func
     - ahb_regs
   * - every clock
     - its port
     - 10 ns
     - shift
     - scan shift

All clocks are asynchronous to each other. In the partition the clocks are
``core_clk`` and ``lane_clk``. The constraints of both levels time the lane
clocks at their fastest period, 3,800 ppm above 500 MHz.

Resets
~~~~~~

Each domain has its own active-low reset: ``core_rst_n``, ``laneN_rst_n``
and ``hresetn``. A reset enters each domain that it clears through
``fec_reset_sync``, two ``DFFASRHQNx1`` flip-flops, so it asserts at once,
even with that domain's clock stopped, and releases on the second rising
edge of the clock after the reset port rises. ``hresetn`` also enters
``fec_release_flag``, which falls with it at once and rises at the first
``hclk`` edge after it, so that the AHB-Lite port can hold an access taken
at that edge until the registers are out of reset. These synchronizers and
the flag are the only flip-flops outside the scan chains. Every other
flip-flop has no reset pin and takes a synchronous reset from its domain's
synchronizer, or no reset at all where it only holds data that a reset flag
qualifies.

Each reset must be held low for at least 4 cycles of its own domain's clock
while that clock runs (core_rst_n 4 ns, laneN_rst_n 8 ns, hresetn 10 ns).
A shorter pulse still resets the domain, since the synchronizer holds the
reset for two edges after release, but it is not specified.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - core_rst_n
     - Clears the fill, the sequencer, the decoders' control, the payload
       path, the counters and the core side of every crossing.
       ``pay_valid`` falls at the first core clock edge after the reset
       asserts and stays low until a new codeword is complete. A codeword
       that was leaving ends without ``pay_last``. After the release the
       fill aligns all lanes at the first common superframe start that it
       sees whole (see Fill and alignment), and the
       first codeword after that is the first delivered. The lanes stay
       locked and get no realign request. The AHB registers keep their
       values and the core takes them again after the release.
   * - laneN_rst_n
     - Clears lane N's framer (back to hunting) and the write side of its
       elastic buffer. The core sees the lane unlocked, discards what the
       other lanes deliver, drops the partial codeword and realigns all
       lanes once lane N locks again. Codewords already filled complete and
       leave normally.
   * - hresetn
     - Sets every register to its reset value and clears the hclk side of
       the crossings. The core takes the reset configuration at its next
       codeword boundary. Status counters keep counting in the core and are
       seen again after the release. An access pending before the reset is
       discarded.

Crossings
~~~~~~~~~

* Lane data: the elastic buffer, with Gray-coded 6-bit pointers synchronized
  by two-flop synchronizers, and the word storage read only at entries that
  the synchronized write pointer shows as written.
* Lock (lane to core) and realign (core to lane): two-flop synchronizers.
  The realign request is a toggle, one per lane.
* Overflow events (lane to core): a toggle per event, synchronized and
  turned back into a pulse.
* Configuration (hclk to core) and status (core to hclk): a four-phase
  request and acknowledge handshake that copies a register snapshot across.
  The configuration is quasi-static: the core applies it only at codeword
  boundaries. A register write reaches the core within 40 ``hclk`` cycles
  and applies to every codeword whose first word enters the lane ports after
  that. An earlier codeword may take either value. Once a clear ENABLE has
  held a codeword back, setting it again applies from the next common
  superframe start.

A register whose clock stands keeps its power-up value through its
synchronous reset, since the reset reaches the logic only at the first two
edges after the clock runs. No crossing therefore takes such a value:

* The request and the acknowledge of each handshake leave their side gated
  by that side's reset synchronizer, which asserts at once without a clock.
* The lock and alternate flags leave the lane gated by the lane's reset
  synchronizer, so a lane in reset is unlocked in the core's view.
* The lane's full flag ignores the core's read pointer until the framer's
  synchronized copy of the core reset has shown the core running for three
  ``lane_clk`` edges. A core reset sets the read pointer to the write
  pointer, so the buffer is empty then and cannot overrun meanwhile.
* The two stages that carry the lane status into ``ahb_regs`` take the core
  reset, so a core reset that ends while ``core_clk`` stands carries no
  power-up flag past its two edges.

Lane operation
--------------

Framer
~~~~~~

The framer examines the 32 values of the previous and the current bus word
at each lane clock edge. A marker match at offset ``o`` (0 to 15) means
that values ``o`` to ``o + 15`` of that pair have the ``MARKER`` signs,
all 16 exactly.

* HUNT: the first match is taken, the lowest offset first, and the framer
  enters VERIFY with that offset.
* VERIFY: the match must recur 257 words later at the same offset. If it
  does the lane is LOCKED; if not it returns to HUNT.
* LOCKED: the marker is checked every 257 words at the locked offset. Four
  misses in a row return the lane to HUNT. A missed marker is still taken
  as the marker.
* A realign request from the core clears the lane's lock and stops its
  writes within five ``lane_clk`` edges of the change of ``realign_toggle``.
  The framer waits for its next expected marker word and returns to HUNT
  there, ignoring in that word the matches at offsets up to and including
  the rejected one. The hunt thus resumes one value past the
  rejected marker position.

After ``lane_rst_n`` rises, the first pair examined is the words sampled at
the first and second ``lane_clk`` edges. When VERIFY fails or the fourth
marker is missed, the framer hunts in that same pair from offset 0. A
realign request while hunting is ignored, and one while verifying is taken
as when locked.

While verifying or locked, the framer also looks for a second match just
before its marker: at a lower offset of the marker word, or at any offset
in the 8 words before it. Such a match lies within the lane skew, so the
fill cannot tell it from the marker by the lanes' starts, and the lane may
be on the later of two candidates. At word 128 of each superframe the
framer shows on its alternate flag whether it saw one since word 128 of
the previous superframe, or since the hunt ended. The flag is cleared
while hunting and reaches the core as ``lane_alternate`` through a
two-flop synchronizer.

While locked, the framer writes the 256 realigned data words of every
superframe into the elastic buffer, each with two tags: codeword start
(word 0 of each codeword) and superframe start (word 0 of codeword 0). The
marker word itself is not written.

Elastic buffer
~~~~~~~~~~~~~~

The elastic buffer holds 32 words of 66 bits (64 data bits and the two
tags). A write to a full buffer is dropped and raises an overflow event. A
pop from an empty buffer is ignored, and raises an underflow event if the
lane is locked in the core's view. The head's ``fill_valid`` falls an edge
after the lock, so a pop that the fill decided in the cycle in which the
lock fell meets an empty head and raises nothing.

The core side shows the head word in an output register (``fill_valid``,
``fill_data``, ``fill_cw_start``, ``fill_sf_start``). A pop consumes it,
and the next stored word is shown from the same edge. The fill pops a lane
at most every other cycle while it aligns and fills. While it discards, it
pops every lane at every cycle, which drains the buffer to the crossing
latency.

The depth covers the worst case of a healthy lane, which is the earliest
lane held at its superframe start through a failed alignment window: at
most 16 words written in the 32-cycle window and about 3 words of crossing
latency. In lockstep filling the earliest lane holds its 8 words of skew
and the crossing latency, and the 16 core cycles in which a stopped lane
clock is detected add 8 words, which the discard then drains. A healthy
lane therefore holds at most about 20 of its 32 words and never overflows.
A stopped ``core_clk`` leaves every buffer full. The discard after the
dropped codeword pops every lane for 29 cycles and leaves at most 20 words,
and the alignment adds at most the 8 words of skew, so the buffers do not
overflow again once the core clock runs.

The core side watches the synchronized write pointer. A locked lane whose
pointer has not moved for 16 core cycles is marked as having lost its clock,
which clears its lock in the core's view until the pointer moves again and
the lane is seen locked. While a lane is not locked in the core's view, the
read pointer follows the write pointer and the buffer reads as empty.

Clamp
~~~~~

While a lane's degrade flag is set, every value that leaves its elastic
buffer has its magnitude set to 0, its sign kept. The fill takes the flags
from the DEGRADE register at each codeword's first word, so a change takes
effect from the next codeword that starts filling.

Fill and alignment
~~~~~~~~~~~~~~~~~~

The fill runs only while all 8 lanes are locked in the core's view. Once
the last lane is back, it keeps discarding until no lane has shown a
superframe start at its head for 32 cycles, so that it never begins inside
the spread of the lanes' starts, and then pops each lane until a superframe
start is at its head and holds it there. The discard pops nothing while
the count is in its last two cycles, so a start that reaches a head then is
kept for the alignment. A start seen in those cycles restarts the count and
the discard. After a relock the lanes therefore
align at the second superframe start after the last one locks, about
0.5 us later. After ``core_rst_n`` alone they align at the first
superframe whose first start reaches the fill 32 cycles or more after the
first cycle in which every ``lane_locked`` is high again. At the ports, a superframe whose first lane start
comes 45 ns or more after the release is delivered first, one that starts
24 ns or less after it never is, and between the two either can be. From the first lane to show a superframe start at its
head, all eight must show one within 32 core cycles; the fill then pops all eight together, every other cycle at
most, and writes 32 words per codeword into the next channel slot. At every
32nd word all eight heads must carry the codeword start tag, and at every
256th the superframe start tag, or the partial codeword is dropped. A
codeword whose next channel slot is still in use at its first word is
dropped too. After a drop the fill discards as it does while a lane is
out, and aligns again once no start has shown for 32 cycles, so buffers
that filled up while ``core_clk`` was stopped drain first. The popped heads are registered before their tags
are checked and before they are rotated, because the partitions of the
south arm are about one cycle of wire away from the fill, so a word is
written to its banks at the third edge after its pop.

When the eight starts do not fall within the 32-cycle window, the fill
sends every lane a realign request, so each lane resumes its hunt one value
past its rejected marker position, and counts a realignment. A marker
pattern inside the payload is escaped this way, because each request moves
a lane on to its next marker candidate. A superframe has nine candidates at
most for a lane whose payload carries the pattern in every codeword (the
marker and word 0 of each codeword), and the true marker is a candidate of
every lane.

A request also goes out when the codewords show that the lanes agree on a
wrong marker:

* after 8 consecutive codewords delivered in error, which is the case when
  the lanes lock one word off, on a pattern at word 0 of codeword 0;
* after eight superframes in a row whose codeword 0 fails the payload
  writer's check. Lanes that lock together on a pattern at word 0 of
  codeword k (1 to 7) deliver the k codewords that follow the true marker
  correctly and the other 8 - k in error, codeword 0 among them, in every
  superframe. The writer checks the codewords in the order of the fill, so
  a dropped codeword does not shift the count.

Both counts start from zero again after such a request, and the second
also after a failed window. The first such request after a correct codeword
goes to every lane, and the search described below decides the later ones. Random errors at a codeword error rate ``p``
trigger either at a rate near ``p^8``.

A window that fails again, with no alignment since the last one failed,
sends its request to one side only, so one group of lanes moves on while
the other stays locked. The first nine such requests go to the smaller
side: to the lanes whose start did not show within the window if at least
four showed theirs, else to the lanes whose start did show. The next nine
go to the larger side, and so on in turns of nine. With the pattern on at
most three lanes, the lanes on the true marker are the larger side, so the
lanes on patterns step on to the true marker within the first turn. With
the pattern on five lanes or more, the lanes on the true marker can be the
smaller side, and the second turn moves the others. Nine requests let a
group pass every candidate once. The first failure still goes to every
lane, because a window also fails when buffers have lost words, and a
realignment empties them.

A pattern that lies within the port skew of a lane's true marker, after it
(in the first words of codeword 0) or before it (in the last words of
codeword 7), is inside the window with the true lanes, so the fill aligns
and the codewords fail. A request moves such a lane between the marker and
the pattern, so requests to every lane would keep one of two such lanes on
its pattern. Error runs that follow one another with no correct codeword
delivered between them therefore form a search:

* The first run of the search sends every lane a request.
* The second sends its request to the lanes whose ``lane_alternate`` is
  high, which may be on the later of two candidates. A request moves a
  lane with one such pattern to the earlier candidate of the next
  superframe.
* The third sends its request to the lanes whose flag is low, which moves
  the lanes on an earlier candidate to the later one.
* From the fourth, the lanes whose flag is high at the fourth run become
  the search lanes, ranked in lane order from 0 to ``k - 1``. The
  ``m``-th run from the fourth (``m`` = 1, 2, ...) sends its request to
  the search lane of rank ``j``, where ``j`` is the number of trailing
  zeros of ``m``, so the search lanes pass through every combination of
  their two candidates in Gray code order.
* A run whose request would go to no lane sends it to every lane. At
  ``m = 2^k`` this happens, and the next run is taken as the second.
* A correct codeword ends the search, and the next error run starts a new
  one. A failed window does not end it.

With a single pattern within the skew on each lane that carries one, and
the lanes' starts within the window in every combination, every lane is on
its marker after at most 2 error runs from the first alignment on a pattern
when every pattern lies after its marker, 3 when every one lies before, and
``2^k + 2`` when ``k`` lanes carry a pattern on either side, 258 for eight.
Each run takes at most six superframes (3.1 us): up to three for the moved
lanes to relock, one to align, one to fill eight codewords, and the
decoding latency. Lanes with a pattern after the marker are therefore on
their markers again within about 6 us. With no lane flagged, every error
run sends every lane a request. A lane with two or more patterns
within the skew of its marker has three candidates there or more, and the
search does not try every combination of those.

With the pattern in every codeword of idle traffic on two lanes, the escape takes at most 18 requests (one for
the first lock on a pattern, eight steps of one lane, the error run, the
first failure after it and seven steps of both). With the pattern in every
codeword on five lanes, one of them locked alone on the pattern of codeword
1, it takes at most 28 (the first failure, seven steps of that lane, the
error run and the first failure after it, one more step of that lane, a
turn of nine to the three lanes on the true marker and eight steps of the
five lanes). With the pattern on all eight lanes and the same start it
takes at most 18, of which seven are error runs of the lanes locked
together, each after eight superframes. REALIGNS counts each
request once. After a request the fill waits until every lane that got it
has been seen out and back.

While any lane is out, the fill pops every lane at every cycle and discards
what they deliver, so the buffers of the others drain, drops the partial
codeword, and realigns at the next common superframe start once all lanes
are back. These pops raise no underflow event. A codeword is handed to the
sequencer only if all lanes stayed locked until 4 cycles after its last
word was popped.

Ports and registers
-------------------

The ports of both levels, the register map and the timing of each
interface are given in the Santiam-FEC interface note, which is part of
this specification.

Floorplan
---------

The outline is an L around the host-side die-to-die PHY in the northeast
corner: the bounding box with the notch cut out. The west arm holds
``u_lane0`` to ``u_lane5`` in three columns and two rows; the south arm
holds ``u_lane6`` and ``u_lane7`` in one row, with a corridor along the
south edge under them. The corner region (southwest) holds the top. The
payload buffers and payload_output sit at the notch's inner corner, in a
24 um strip between the corner region and ``u_lane6``, and the ``pay_*``
pins are on the notch's inner face. Lane pins are on the south edge in lane
order, each pair under its column of the west arm, and AHB-Lite enters on
the west.

The 32 banks stand in two rows along the south edge of the corner region,
in eight pairs of columns. The two columns of a pair face each other across
a 17 um channel, so the pins of every bank open onto the bank's own
registers. The banks block M1 to M4, which leaves only M6 for wires that
run east and west over them, while the rotators move most of their 2,048
bits that way. The rows north of the banks, under the west arm, are kept
for the rotators, the sequencer and the fill, where M2, M4 and M6 all run
east and west. During global placement the bank channels are held to 25%
density, so the rotators settle in those rows.

A partition has all its signal pins on its south edge and routes to M6.
The top routes to M7, which runs north and south, so it reaches the upper
row of partitions over the lower row. Channels between partitions are at
most 12 um wide (11.95 to 11.99 um between columns and 11.88 um between rows, whole
sites and rows), and no cell is placed in them, so the wires to the upper
row cross the lower row on M7 instead of crowding the channels.
Partitions start at 58% utilization. An 8 um strip in front of the south
arm's pin faces is kept free of cells as well, because the repair buffers
of the wires that leave those faces for the corner region otherwise pile
up there beyond what the router can serve.

The sizes follow from the partition, which is 89.48 x 89.91 um at 58%,
and from the top's routing. The corner region is three partitions, two
channels and the margins wide, and a partition, a 58 um corridor and the
margins tall. The corridor was first 38 um. The top's first global routes
needed about 4,300 tracks east and west across the corner region against
3,500, so the corridor, and with it the corner region, grew by 20 um. The
south arm is the 24 um payload strip, two partitions, one channel and the
margins wide.

The outline is frozen with the RTL. The die is the polygon below, with its
origin at the southwest corner:

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - size (um)
   * - bounding box
     - 0 to 516.672
     - 0 to 346.140
     - 516.672 x 346.140
   * - corner region
     - 0 to 298.620
     - 0 to 151.200
     - 298.620 x 151.200
   * - west arm
     - 0 to 298.620
     - 151.200 to 346.140
     - 298.620 x 194.940
   * - south arm
     - 298.620 to 516.672
     - 0 to 151.200
     - 218.052 x 151.200
   * - notch (not part of the die)
     - 298.620 to 516.672
     - 151.200 to 346.140
     - 218.052 x 194.940

The die's vertices are (0, 0), (0, 346.140), (298.620, 346.140),
(298.620, 151.200), (516.672, 151.200) and (516.672, 0). The notch's inner
faces are its south face at y = 151.200, which carries the ``pay_*`` pins
over the payload strip, and its west face at x = 298.620.

Power grid
----------

Each level has one supply pair, VDD and VSS. The partition has rails on M1
and M2, M5 straps of 0.12 um every 5.4 um and M6 straps of 0.288 um every
10.8 um, and its M6 straps are its supply pins. The top has the same rails
and straps over its own rows, and M7 straps of 0.416 um every 10.8 um over
the whole L, which cross the partitions and drop onto their M6 pins. The
M7 straps are the top's supply pins: the chip's grid lands on every one of
them, and the sign-off IR check feeds each net over them. Cuts between M6
and M7 stand on an 80 nm pitch, 48 nm apart, because the deck wants 45 nm
between them.

The banks draw the most current per area. Each bank has M5 straps of
0.216 um every 2.7 um, which join its M4 supply bars, and a VDD and a VSS
M7 strap of its own over its middle, in place of the core grid's M7 straps
over the bank rows. These bank straps are supply pins too. The payload
buffers have the same M5 straps and keep the core grid's M7.

The specification allows 3% of static drop per rail, shared as 2% at the
top and 1% in the partition, because the partition's pins sit on the top's
grid and the drops add. The sign-off IR check charges each bank its
Liberty power at the workload plus the 3 mW of the specification, about
8.6 mW in all, and each payload buffer its own power plus 2 mW, so its
figures are pessimistic against the specification's 3 mW and 2 mW.

Signal integrity
----------------

Sign-off timing takes every coupling capacitance to ground, which holds only when a wire's
neighbours are quiet on average. On both levels about four fifths of a wire's capacitance
is coupling, and most neighbours are bits of the same bus, launched by the same clock edge.
We hold both levels to two crosstalk targets on one extraction of the final layout, with
the coupling of every pair of nets, on every layer and without a threshold:

* The static bound. Every endpoint meets setup at SS with every coupling counted twice,
  and hold at SS and at FF with every coupling removed.
* The router's crosstalk forecast. Every endpoint meets setup at SS and hold at SS and at
  FF with the forecast's crosstalk terms, which weigh each neighbour by whether its timing
  window meets the victim's and by the victim's own edge, and bring early edges forward
  by the net's share of wire and the input's slew. Its fitted terms have no basis in the
  wires and are left out, and the gate's part of early edges is one of them.

Both modes are held to both targets, with the constraints' uncertainty unchanged (30 ps
for setup and 10 ps for hold) and no exception added.

Neither estimate bounds the other on every path, so both are held. The static bound was
the worse on the read rotator's select paths, whose launching register sits at the end of
a deep clock branch that also slows with its couplings doubled (-82.0 ps against -58.7 ps
under the forecast in one trial). The forecast is the worse on long runs of one bus driven
by small cells, whose neighbours switch on the same edge: on route-15 it took about 1.3
times the static loss on such wires and missed the top's setup by 66.9 ps where the static
bound met it. On hold it brings forward the edges of delay
cells that drive long wires by up to two thirds of their delay, which removing the
couplings does not show, and in shift mode it asks 8 to 36 ps more hold at the
partitions' lane bus pins.

Clock nets take the same factor as signal nets in the static bound, on both levels. Their
wires run beside signal wires like any other, and the factor delays or hastens the launch
and the capture alike, so most of it cancels between the two. One factor for every net
keeps each reading one consistent case of the neighbours' switching. Bounding the clocks
apart (their couplings doubled where they launch and removed where they capture for
setup) read the partition's route-14 setup 28 ps worse, and we do not hold the design to
that bound.

We traced the forecast's hold loss at the lane buses with control runs that change one
part of it at a time. It goes with the crosstalk terms and with the coupling factor, it
grows when every coupling is removed from the extraction, and it does not move with the
virtual clocks, the layout parts, the holds through copies of blocks or the slew at the
lane inputs. It is therefore a crosstalk term read from the layout and the cells, and it
stays in the target. Its cause on route-15 was a delay cell driving each lane bus's long
wire from its port.

The targets are met by repair where the coupling lands. The flow's ECO extracts the routed
layout with every pair and, in rounds, repairs setup with the couplings doubled and hold
with them removed, then both again under the forecast, with shift mode timed beside the
functional one. The top's repairs stay on the failing paths. They size cells, give every
buffer, inverter and scan flip-flop on a failing path at least the size that its load
calls for, swap threshold flavors (to SLVT only there), and add delay cells next to the
pins that they delay. A delay cell goes in front of a pin only where the setup slack
there, with every coupling doubled, covers its delay and the setup margin, and an L-flavor
``BUFx2`` (about 20 ps at SS) goes there instead where the slack covers only that. Delay
cells that drove long wires become buffers again before the first round. The top's ECO
adds buffers only on the paths from and to its ports and on the paths from the banks' read
data. The bank paths get them wherever they come within the setup margin with every
coupling doubled, because a bank output alone drives 80 to 95 fF of wire to the first mux
level.
``make fec_lane-check-crosstalk`` and ``make santiam_fec-check-crosstalk`` hold every
endpoint to both targets, and ``make signoff`` runs them. The partition's ECO repairs under
both estimates too, in both modes.

Two steps of the top's flow act before and after the ECO. Global routing draws the nets in
the logic cones of the fill's pop, state, first-codeword flag, first write and slot
registers at twice the spacing, because these nets carry the heads of all eight partitions
across the corner region, and the ECO, which adds buffers at the top only on the port and
bank paths, cannot shorten them. The routes
into the partitions' ``scan_in`` pins, back through their repeaters, are drawn at twice the
spacing too. These pins are timed in functional mode to 40% of the period outside, and the
long routes from the south edge to the upper row of partitions have little room for
doubled couplings. A trim stage after the ECO gives the cells of any path still under the
static bound the fast flavor of the same cell, which changes no wire. Where the swaps do
not raise the worst setup with every coupling doubled, the stage takes them all back,
because a faster cell on a route that only the flow's limits hold also loses hold at FF
under the forecast. On the final layouts (route-40 of both levels):

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup at SS, doubled
     - hold at SS, removed
     - hold at FF, removed
     - setup at SS, forecast
     - hold at SS, forecast
     - hold at FF, forecast
   * - ``fec_lane``, functional
     - +9.6 ps
     - +36.1 ps
     - +12.4 ps
     - +15.9 ps
     - +36.6 ps
     - +10.7 ps
   * - ``fec_lane``, scan shift
     - +4270.7 ps
     - +36.1 ps
     - +12.4 ps
     - +4278.4 ps
     - +36.5 ps
     - +10.2 ps
   * - ``santiam_fec``, functional
     - +3.5 ps
     - +13.6 ps
     - +3.5 ps
     - +12.8 ps
     - +13.2 ps
     - +3.7 ps
   * - ``santiam_fec``, scan shift
     - +2728.2 ps
     - +13.6 ps
     - +3.5 ps
     - +2478.3 ps
     - +9.2 ps
     - +3.2 ps

Both levels meet both targets at every endpoint in both modes. The top's worst endpoint
is a read register (``u_read_rotator.partition_channel[238]``) under the static bound and
a bit of the AHB registers' codeword counter (``u_ahb_regs.codeword_count[31]``) under the
forecast's setup. On route-40 the trim stage found no path under the static bound and
swapped no cell.

A bank output drives 80 to 95 fF of mostly coupled wire to the first mux level, which
makes the read registers beside the banks the top's worst endpoints under the static
bound. They are clocked late by the skew schedule, and on route-40 they meet the static
bound with at least 3.5 ps.

The forecast's fitted terms are left out of the target. With them in, as a control run on
the final layouts (``make fec_lane-forecast-parts`` and ``make santiam_fec-forecast-parts``,
the row "fitted terms"), on route-25 the partition read -14.2 ps of setup at 6 endpoints
and +5.0 ps (functional) and +3.9 ps (shift) of hold at FF, and the top -97.5 ps of setup at
437 endpoints and -25.2 ps (functional) and -51.2 ps (shift) of hold at FF. The control run
was not made again after route-25.

Glitches on quiet wires are not analysed. The ASAP7 libraries carry no noise data, so no
noise limit can be applied. Coupling to metal without a net, such as the supply grid and
the covers of the partitions and banks, stays grounded.

Spare cells and decoupling
--------------------------

Both levels carry groups of spare gates and scan flip-flops in their base layers, so that
a fault found after the base layers are made can be fixed by a change of the metal and
via layers alone. The fill carries the kit's decoupling cells.

Mix
~~~

A group holds the functions that the control units are made of. We counted the cells of
each function in the synthesis by unit (``make santiam_fec-units`` and ``make
fec_lane-units``, then ``scripts/measure/control_cells.py``): at the top the sequencer,
fill, payload writer, payload output and register block, and in the partition the framer,
elastic buffer and Chase decoder. The counts include the units' data paths, since the
netlists do not separate them.

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - per group
     - share at the top
     - share in the partition
     - use in a fix
   * - inverter
     - ``INVx2``
     - 3
     - 29.3%
     - 16.3%
     - an inverted condition, the true output of a flip-flop (they have only QN), a select's
       complement
   * - scan flip-flop
     - ``SDFHx1``
     - 3
     - 27.8%
     - 18.7%
     - a state bit or a pipeline register
   * - select of two terms
     - ``AO22x1``
     - 2
     - (AO32 22.0%)
     - (AO32 17.4%)
     - a 2:1 select, or an enable kept in a register (with an inverter)
   * - three-input select
     - ``AO32x1``
     - 1
     - 22.0%
     - 17.4%
     - a select term with an enable, as the units' own selects
   * - and-or
     - ``AO21x1``
     - 1
     - 1.7%
     - 3.4%
     - a term added to a select or an enable
   * - two-input AND, OR
     - ``AND2x2``, ``OR2x2``
     - 2, 1
     - 1.6%, 1.0%
     - 3.8%, 1.9%
     - a reset or an enable added to a register, a term added to a condition
   * - two-input NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - 0.6%, 0.7%
     - 0.6%, 1.5%
     - the same with the opposite sense
   * - XOR, XNOR
     - ``XOR2x1``, ``XNOR2x1``
     - 1, 1
     - 0.1%, 0.1%
     - 1.1%, 1.1%
     - a parity or a comparison bit, a conditional inversion
   * - AOI and OAI of two pairs
     - ``AOI22x1``, ``OAI22x1``
     - 1, 1
     - 0.0%, 0.3%
     - 0.0%, 0.2%
     - a select or a two-term condition with the output inverted
   * - buffer
     - ``BUFx2``
     - 1
     - 0.1%
     - (none)
     - a new wire longer than a group's reach
   * - tie cell
     - ``TIELOx1``
     - 5
     -
     -
     - holds the spare inputs, at most 12 each

A group is 22 spares and 5 tie cells, 3.28 um2 of cell area. The gates are RVT, as most of
the control logic is. The flip-flop is the design's own scan flip-flop, so a spare that is
taken into use is like every other register of the design.

Placement
~~~~~~~~~

``flow/common/spares.tcl`` places the groups at the start of detailed placement, after
global placement and its repairs and before the clock tree, so that legalization, the
trees, the routes and every repair see them. It finds its places by query:

* The standard-cell area is the rows, less the macros with a margin (3 um at the top, 2 um
  in the partition), the channels between partitions (7 um from each partition, more than
  half of a 12 um channel), the bank array's region with 12 um around it, which takes in
  the lane bus strip under the banks and the rows just above them, and the floorplan's hard
  blockages.
* The wire demand of every signal net is spread over its bounding box in tiles of 10 um
  (5 um in the partition), and the tiles with the highest demand take no group: 35% of
  them at the top, where the rotators' 2,048-bit buses cross the rows above the banks, and
  15% in the partition.
* A base grid (36 um at the top, 18 um in the partition) gets one group at the open tile
  nearest each grid point.
* A tile of 20 um at the top (10 um in the partition) that holds at least 10 (8) control
  registers gets one more group at their centroid, unless a group stands within 18 um
  (12 um). A control register is a register of a control unit whose bus is at most 16 bits
  wide: states, counters, pointers and flags, not the data words.

Legalization puts a group's cells on free sites next to one another, within about 5.9 um
by 1.6 um at the top and 5.4 um by 2.2 um in the partition (route-40). The spares are then
fixed (``FIRM``) and ``dont_touch``, the flip-flops once the tree is built, and the final
stage fails if any spare is missing, changed or no longer fixed. They reach the grid and
the taps like every other cell.

We judged the placement on the congestion map of global routing. The bank array's region
holds three quarters of the top's overflowed gcells (x from 140 to 220 um, y up to 120 um,
and the lane bus strip under the banks), and groups in its channels cost the read stage
its margin under the forecast. With that region kept clear, the final global routes
(route-40) leave every group of both levels clear of overflowed gcells.

Size and reach
~~~~~~~~~~~~~~

``make fec_lane-spare-reach`` and ``make santiam_fec-spare-reach`` measure the groups on
the final layout. The reach is the largest distance from a design cell to the nearest
group, the same for every kind since every group holds every kind. Its cost is the delay
at SS of a new wire of that length with an x1 or x2 driver, read from the design's own
extracted nets of about that length, and the control registers' slack is their worst
setup slack at SS (route-40 of both levels):

.. list-table::
   :header-rows: 1

   * - figure
     - ``fec_lane``
     - ``santiam_fec``
   * - groups (base grid, by control registers)
     - 30 (25, 5)
     - 30 (28, 2)
   * - spare cells with their ties
     - 810, 98.4 um2
     - 810, 98.4 um2
   * - share of the design's cell area
     - 1.97%
     - 1.28%
   * - reach, Manhattan
     - 20.0 um
     - 194.2 um
   * - cost of a new wire of the reach at SS
     - 35.4 ps
     - 293.8 ps (fit, carried past its longest net of 98.4 um)
   * - control registers, worst setup slack at SS
     - 60.6 ps, none below the wire's cost
     - 94.5 ps, 179 of 679 below the wire's cost

The partition's groups cover its area evenly, and a fix anywhere in it reaches a group
within about 20 um at a cost below every control register's slack. The top's groups keep
out of the bank array's region, the channels between partitions and the rows of highest
wire demand, and its farthest design cell, in a channel of the west arm at (176, 251) um,
is 194 um from a group. A new wire of that length costs more than 179 of the 679 control
registers have to spare, so a fix there takes a spare ``BUFx2`` or a design repeater's
place along the way, or is limited to registers with that slack. The groups cover 1.3% and
2.0% of the design's cell area, below the few per cent that the plan set
out with: at the top, more groups in the rows near the banks cost the read and write
stages their crosstalk margin (the run record of release 1.4).

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Every spare input sits on a ``TIELOx1`` of its own group, which drives at most 12 inputs,
and every spare output is open. A metal change that takes a spare into use cuts the input
from its tie net and joins it to the new driver, and the tie cell stays with its other
loads.

A spare flip-flop's clock pin is on the ungated clock of the design flip-flop nearest to
it, joined before the tree is built: at the top all 90 are on ``core_clk``, and in the
partition 66 are on ``core_clk`` and 24, beside the framer and the elastic buffer's write
side, on ``lane_clk`` (route-40). The
tree builder therefore treats it as a sink like any other: it stands within the tree's
skew at its leaf, it is inside the insertion figures of the sign-off runs, and no
scheduled offset reaches it. A metal change
that takes it into use rewires D and QN only, so the tree, the skew, the scheduled offsets
and the insertion stay as signed off. A register that needs a scheduled offset (the read
and write registers, the 11 select registers clocked early, the 22 fill registers clocked
late and the bank clocks) or a gated clock cannot be made from a spare: a
gated register takes its enable as a select in front of D instead (an ``AO22`` and an
inverter).

The spare flip-flops are on no scan chain. Their D, SI and SE inputs are tied low, so on a
chain they would shift only their own bit and test nothing of the design. A change that
takes one into use joins it to the nearest chain of its clock in metal: its SI from the
chain's flip-flop before it and SE from the scan enable, and the next flip-flop's SI from
its QN. Each chain's length and its inversions change, and the test patterns with them.
The scan shift check names the spare flip-flops that are on no chain.

Names
~~~~~

Every spare cell is named ``spare_gNNN_FUNCTION_K`` (for example ``spare_g012_nand2_5``),
its tie cells ``spare_gNNN_tieK`` and their nets ``spare_gNNN_tieK_out``, so that the checks,
the frozen comparison and a later change's scripts find them by the prefix ``spare_``. The
decoupling cells are found by their cells (``DECAP*``).

Decoupling
~~~~~~~~~~

The final stage fills every gap in the rows with the widest decoupling cell that fits, of
the flavor of the row, and fills the rest with fillers. The kit's decoupling cells
connect VDD to VSS through transistor gates. We measured them in the circuit simulator
with the kit's transistor netlists and models (``make decap-capacitance``), at 2.6 to 4.5
fF per um of width at TT and 2.3 to 3.9 fF per um at SS.

.. list-table::
   :header-rows: 1

   * - level
     - decoupling cells
     - area
     - capacitance, TT
     - capacitance, SS
     - leakage, TT
   * - ``fec_lane``
     - 12,979
     - 2,216 um2
     - 34.2 pF
     - 29.7 pF
     - 0.11 uW
   * - ``santiam_fec``, without the partitions
     - 132,439
     - 35,799 um2
     - 589.4 pF
     - 511.5 pF
     - 1.89 uW

``make fec_lane-decap-total`` and ``make santiam_fec-decap-total`` give these figures
from the count on the final layouts (route-40). The capacitance is
between the rails, the same for VDD and VSS, and the whole block holds eight
partitions' worth besides the top's own.

Their leakage is a few thousandths of a nW each, read from the transistors' gate currents.
The kit's Liberty files hold no decoupling cell, so the power figure of the sign-off run
leaves them out.

Use
~~~

A later fix that takes spares is made as a metal-only change on the databases and GDS of
this release, and is compared with them by the sign-off command's frozen check with
``keep = ["base_layers", ...]``. Typical changes of control logic take:

.. list-table::
   :header-rows: 1

   * - change
     - spares
     - per group
   * - a synchronous reset added to a register
     - an ``AND2x2`` from the domain's synchronized reset, or a ``NOR2x1`` with an inverter
     - 4 bits
   * - an enable added to a register
     - an ``AO22x1`` selecting D or the register's own output, an ``INVx2`` for that output
       (the flip-flops have only QN) and one for the enable
     - 2 bits, 3 with the ``AOI22x1`` and ``OAI22x1``
   * - a condition inverted
     - an ``INVx2``, or an ``XOR2x1`` or ``XNOR2x1`` where the sense depends on a bit
     - 3
   * - a term added to a select or an enable
     - an ``AO21x1``, ``AND2x2`` or ``OR2x2``, or the ``AO32x1`` for an enabled term
     - 4 or more
   * - one state bit added
     - an ``SDFHx1``, its next state from an ``AO21x1`` and an ``AND2x2`` with the reset,
       and an ``INVx2`` for its output
     - 1 to 3 bits, as the next state's terms allow

At the worst place of the partition a new wire costs 35.4 ps at SS, within the control
registers' 60.6 ps (route-40). At the top's worst place a new wire costs 293.8 ps
(route-40), so a change there uses registers with that much slack, or a spare buffer on
the way.

A change wider than a few groups (a new counter, a new state machine of more than three
bits, any change of the rotators' data paths or of a bank) needs more than the spares
near it, and a fix inside the bank array's region reaches its groups over a long wire
that the read, write and transport stages have no slack for.

Test
----

Scan is mux-D on every flip-flop but the reset synchronizers, with chains by
clock domain in each partition and in the top, and ``scan_en`` driving the
clock gates' test enable. In shift mode the reset ports are held inactive.

Throughput and power as built
-----------------------------

Throughput
~~~~~~~~~~

The testbench's ``workload`` run feeds all lanes at the line rate and
measures the intervals between the first beats of consecutive codewords from
1,528 to 4,104 ns. It prints their median as ``FIGURE cycles_per_codeword``
and their mean as ``FIGURE mean_cycles_per_codeword``. Both sign-off runs
simulate it on the RTL. Their gate-level check runs it again on the
synthesized and on the final netlist of their own level, without cell
delays, from four start states (three random seeds and all ones). The
partition's run takes ``fec_lane`` from its netlist and the top from the
RTL, and the top's run does the reverse.

.. list-table::
   :header-rows: 1

   * - design
     - median (cycles)
     - mean (cycles)
     - run
   * - RTL
     - 64
     - 64.40
     - sign-off of both levels at 2d65727
   * - ``fec_lane`` synthesized netlist
     - 64
     - 64.40
     - sign-off at 2d65727
   * - ``fec_lane`` final netlist of route-40
     - 64
     - 64.40
     - sign-off at 2d65727
   * - ``santiam_fec`` synthesized netlist
     - 64
     - 64.40
     - sign-off at 2d65727
   * - ``santiam_fec`` final netlist of route-40
     - 64
     - 64.40
     - sign-off at 2d65727

Every netlist run printed the same figures from each of its start states.
The gate-level check does not record them in the sign-off report, so they
are taken from the logs of its workload runs. The window holds 40
intervals, 39 of 64 cycles and one of 80, so over this short window the
mean is above the long-run 64.25.

Power
~~~~~

The sign-off power check takes the activity of the workload run on the
final netlist, without cell delays, so glitch power is left out. It gives
the power at TT with extracted parasitics, averaged over the whole run of
4,140 ns, start-up included. These figures are estimates, because the SRAMs
have a typical Liberty view only.

.. list-table::
   :header-rows: 1

   * - level
     - power at the workload
     - run
   * - ``fec_lane``
     - 10.33 mW
     - sign-off at 2d65727, route-40
   * - ``santiam_fec``, whole block
     - 407.0 mW
     - sign-off at 2d65727, route-40

The partition's figure is that of the copy ``u_lane0``, which its sign-off
takes as the partition's instance in the testbench. On route-25 (release
1.4, 10.37 mW) the clock tree drew 1.60 mW of it, the flip-flops 4.65 mW and
the logic 4.12 mW; the split was not derived again for later layouts. Leakage
accounts for 11 uW of the total. The decoupling cells are not in it, since
the kit's Liberty has none (their leakage is in the section on spare cells
and decoupling), and the spare cells are, with their clock pins.

The top counts each partition at that figure and adds the requirements'
3 mW per bank and 2 mW per payload buffer to their Liberty power. The split
below is that of route-25's run (release 1.4, 407.1 mW in all), and was not
derived again for route-40's 407.0 mW:

.. list-table::
   :header-rows: 1

   * - part of the top's figure
     - power (mW)
   * - the top's own cells (clock 6.2, flip-flops 10.8, logic 22.2)
     - 39.2
   * - 32 banks and 2 payload buffers, Liberty power at the workload
     - 184.9
   * - the requirements' power per bank and payload buffer
     - 100.0
   * - 8 partitions at 10.37 mW
     - 83.0
   * - total
     - 407.1
