Santiam-FEC interface
=====================

This note gives what is seen at the ports and registers of ``santiam_fec``
and of its lane partition ``fec_lane``, with the timing of each interface
and the outcome wherever two requests meet on one address or resource. The
decoding itself is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - function
   * - core_clk
     - 1.0 ns
     - core clock from the chiplet PLL. While ``core_clk`` is stopped
       outside a core reset, the elastic buffers of locked lanes may
       overflow and set their overflow bits. During a core reset they never
       overflow, also with ``core_clk`` stopped. Once it runs again, the codeword in progress is dropped, the
       buffers drain, and every codeword is delivered again from the next
       or the following common superframe start, with no realign request.
   * - lane0_clk .. lane7_clk
     - 2.0 ns
     - recovered clock of each lane's CDR, at most 3,800 ppm from 500 MHz
   * - hclk
     - 2.5 ns
     - AHB fabric clock, which may stop. The core then keeps the
       configuration it has, but after ``core_rst_n`` it starts no codeword
       until ``hclk`` has delivered the configuration. Other periods are not
       supported.
   * - core_rst_n, lane0_rst_n .. lane7_rst_n, hresetn
     - 
     - active-low resets, asynchronous assertion, at least 4 cycles of
       their own clock long

All clocks are asynchronous to each other. In shift mode every clock runs
at 10 ns and the reset ports are held high.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - laneN_data
     - in
     - 64
     - 16 soft values a ``laneN_clk`` cycle, value ``i`` in bits ``4i + 3``
       to ``4i``, sampled at every rising edge

Every word is data: there is no valid signal. The lane carries superframes
of a marker word and eight codewords, as the specification's Code and line
format section describes. Each bus input has 900 ps of the 2.0 ns period
outside the block. The lane clocks share one average frequency, and
lane-to-lane skew at the ports is at most 8 words.

Payload port
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - pay_data
     - out
     - 64
     - payload word, bit ``i`` of beat ``w`` is payload bit ``64w + i``
   * - pay_valid
     - out
     - 1
     - beat valid
   * - pay_ready
     - in
     - 1
     - adapter accepts the beat
   * - pay_last
     - out
     - 1
     - beat 50, the last of the codeword
   * - pay_error
     - out
     - 1
     - on every beat of a codeword with a decided payload row that is not
       a codeword

A beat is transferred at a rising ``core_clk`` edge that samples
``pay_valid`` and ``pay_ready`` both high. Once ``pay_valid`` is high it
stays high with the beat unchanged until the transfer, except at a core
reset. A codeword is always 51 beats, the 15 top bits of beat 50 being zero.
All outputs come from registers and change only after a ``core_clk`` edge.
Outputs have 350 ps of the period outside the block, and ``pay_ready``
arrives 350 ps after the edge.

Successive codewords leave in the order in which they were filled. The
first beat of a codeword is offered no earlier than its due time and no
earlier than the codeword is complete in its payload buffer. The due time
is 64 cycles after the previous due time, or 65 cycles after the codeword's
decoding is complete, whichever is later, so a sustained run gives one
codeword per 64 cycles at an even pace. A stall of the adapter never moves
a due time, and a codeword that is late because of it follows the previous
one at once. If the adapter stalls for so long that both payload
buffers are full and a codeword's decisions are about to be overwritten,
that codeword is dropped whole and counted in DROPPED. A delivered codeword
is never a mixture of two.

AHB-Lite port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ahb_hsel
     - in
     - 1
     - slave select
   * - ahb_haddr
     - in
     - 12
     - byte address within the 4 KiB window
   * - ahb_htrans
     - in
     - 2
     - NONSEQ and SEQ start an access; IDLE and BUSY do not
   * - ahb_hwrite
     - in
     - 1
     - write
   * - ahb_hsize
     - in
     - 3
     - must be word (``3'b010``)
   * - ahb_hwdata
     - in
     - 32
     - write data, in the data phase
   * - ahb_hready
     - in
     - 1
     - the bus's ready, qualifies the address phase
   * - ahb_hrdata
     - out
     - 32
     - read data
   * - ahb_hreadyout
     - out
     - 1
     - this slave's ready
   * - ahb_hresp
     - out
     - 1
     - ERROR

Inputs and outputs have 1.25 ns of the 2.5 ns period outside the block. An
access with a size other than word, or an address not a multiple of 4, gets
the two-cycle ERROR response and changes nothing. Every other access
completes with zero wait states. A write followed at once by a read of the
same register returns the written value.

While ``hresetn`` is low ``ahb_hreadyout`` is high. An access made while
``hresetn`` is low completes at once with OKAY, reads 0 and changes nothing. So
does an access whose address phase was captured before the reset asserted.
An access whose address phase is taken at the first ``hclk`` edge after
``hresetn`` rises is held with ``ahb_hreadyout`` low for one or two cycles,
until the register logic is out of reset, then completes normally, so an
access in the first cycle after the reset ends succeeds. An access taken at
an edge that meets the rise of ``hresetn`` is either held or completed as in
reset.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - scan_en
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - scan_in, scan_out
     - in, out
     - 20
     - chains ``2p`` and ``2p + 1`` are the core and lane chains of
       ``u_lanep``, chains 16 to 18 the top's core chains and chain 19 its
       hclk chain

Scan is mux-D, so each chain shifts on the rising edge of its own clock.
Shift mode holds every reset port high.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x53464543
     - identification
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 ENABLE, new codewords start filling only while set
   * - 0x008
     - DEGRADE
     - RW
     - 0x00000000
     - bits 7:0, degrade flag of lanes 7 to 0
   * - 0x00C
     - WEIGHTS
     - RW
     - 0x00005432
     - ALPHA1 bits 2:0, ALPHA2 bits 6:4, ALPHA3 bits 10:8, BETA bits 14:12
   * - 0x010
     - LANE_STATUS
     - RO
     - 0x00000000
     - bits 7:0 lane locked in the core's view, bits 15:8 lane clock lost,
       bit 16 lanes aligned and filling, also while ENABLE is clear
   * - 0x014
     - LANE_FAULT
     - W1C
     - 0x00000000
     - bits 7:0 overflow, 15:8 underflow, 23:16 clock lost, 31:24 lock
       lost, one bit per lane. A lock-lost bit is set whenever the lane's
       lock in the core's view falls (lane reset, four missed markers, lost
       clock, realign request), and not by ``core_rst_n``.
   * - 0x018
     - CODEWORDS
     - RO
     - 0x00000000
     - codewords delivered, counted at the accepted ``pay_last`` beat
   * - 0x01C
     - ERRORED
     - RO
     - 0x00000000
     - codewords delivered with ``pay_error``
   * - 0x020
     - DROPPED
     - RO
     - 0x00000000
     - codewords dropped for lack of a payload buffer
   * - 0x024
     - REALIGNS
     - RO
     - 0x00000000
     - realign requests sent to the lanes

Counters are 32 bits and wrap. Unlisted addresses read as 0 and ignore
writes. Bits not listed read as 0 and ignore writes. Writes to RO registers
are ignored. The reset column gives the value after ``hresetn``. The
counters are kept in the core clock domain, so they are cleared by
``core_rst_n`` and not by ``hresetn``. LANE_FAULT is cleared by
``hresetn``, and fault events that had not yet crossed appear after the
release.

From 40 ``hclk`` cycles after the release of ``hresetn`` or ``core_rst_n``,
the status registers show a snapshot at most 40 ``hclk`` cycles old. During
either reset and until then, they may show their reset values or the last
snapshot taken before the reset. After ``hresetn`` that snapshot can also be
one taken in the first 3 ``hclk`` cycles of the reset. Lane status, lane
fault events and the alignment flag enter the snapshot two core cycles
after the partitions and the fill show them.

Lane partition ports
--------------------

``fec_lane`` has every signal pin on its south edge. The ``dec_in_*`` and
``dec_read_*`` inputs are captured in port registers at the ``core_clk``
edge after they are driven. ``fill_pop`` is not registered.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - core_clk, lane_clk
     - in
     - 1
     - core clock, the lane's recovered clock
   * - core_rst_n, lane_rst_n
     - in
     - 1
     - raw resets, synchronized inside
   * - lane_data
     - in
     - 64
     - lane bus
   * - fill_pop
     - in
     - 1
     - consume the head word
   * - fill_valid
     - out
     - 1
     - head word present
   * - fill_cw_start, fill_sf_start
     - out
     - 1
     - codeword and superframe start tags of the head word, defined only while ``fill_valid`` is high
   * - fill_data
     - out
     - 64
     - head word, clamped when ``degrade`` is set, defined only while ``fill_valid`` is high
   * - degrade
     - in
     - 1
     - clamp the lane from the ``core_clk`` edge after it changes, whatever
       head word is shown
   * - realign_toggle
     - in
     - 1
     - each change requests a realignment
   * - lane_locked, lane_clock_lost
     - out
     - 1
     - lock in the core's view, lane clock lost
   * - lane_alternate
     - out
     - 1
     - the framer saw a second marker match in the 8 words before its marker
       in the last superframe (Santiam-FEC specification, Framer)
   * - overflow_event, underflow_event
     - out
     - 1
     - one-cycle pulses
   * - dec_in_valid, dec_in_second
     - in
     - 1
     - half-row present, second half (positions 32 to 63)
   * - dec_in_channel, dec_in_extrinsic
     - in
     - 128
     - 32 values, position ``j`` in bits ``4j + 3`` to ``4j``
   * - dec_in_alpha, dec_in_beta
     - in
     - 3
     - weights of this row or column
   * - dec_in_last, dec_in_buffer, dec_in_index
     - in
     - 1, 1, 3
     - last half-iteration, decision half, column ``p + 8k`` of the last
       half
   * - dec_out_valid, dec_out_extrinsic
     - out
     - 1, 128
     - extrinsic half-row, 10 cycles after its input half. It follows every
       input half, including those of the last half-iteration, whose
       extrinsic values are not used.
   * - dec_read_buffer, dec_read_row
     - in
     - 1, 6
     - decision row to read
   * - dec_read_data
     - out
     - 8
     - bit ``i`` is column ``p + 8i``
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 2, 2
     - chain 0 on core_clk, chain 1 on lane_clk

A head word shown with ``fill_valid`` is consumed by ``fill_pop`` at the
next edge, and the next word, if one is stored, is shown from that edge. A
pop while ``fill_valid`` is low is ignored and raises ``underflow_event`` if
``lane_locked`` is high. The first half-row captured at edge
``E`` leaves its extrinsic values in the output register at edge ``E + 10``
and the second half at ``E + 11``. A decision read captured at edge ``E``
shows its row at edge ``E + 1``.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - fill write and decoder read on a channel bank
     - Never the same slot. The fill takes the four slots in turn and a slot
       is free only after the last read of its codeword. If the next slot is
       still busy the fill drops the codeword it is filling, drains the
       buffers and aligns again at a later common superframe start.
   * - extrinsic write and read on one address
     - Never in one cycle. A half's last write lands 16 cycles after its
       last read and the same codeword's next half reads 16 cycles later.
   * - decision write and payload read on one decision half
     - The payload writer starts reading within 48 cycles of completion or
       drops the codeword; the next write to that half comes about 110 cycles
       after completion at the earliest.
   * - payload writer and payload output on one payload buffer
     - A buffer is written only while it holds no undelivered codeword, and
       read only once its codeword is complete. The RAM is single-port and
       never sees both in one cycle.
   * - AHB write of LANE_FAULT and a new fault event on the same bit
     - The event wins, so the bit stays set.
   * - AHB write of DEGRADE during a codeword
     - The fill applies the flags from the next codeword that starts
       filling; a codeword is clamped either wholly or not at all.
   * - AHB write of WEIGHTS during a codeword
     - A codeword uses the weights taken when its first half-iteration
       starts, for all four halves.
   * - CONTROL.ENABLE cleared during a codeword
     - The codeword being filled is completed and decoded; no new codeword
       starts filling until ENABLE is set again, at the next common
       superframe start.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it clears and what is seen
   * - core_rst_n
     - The fill, the sequencer, the decoders' control,
       the payload path, the counters, and the core side of every
       crossing. ``pay_valid`` falls at the first ``core_clk`` edge
       after the reset asserts. A codeword that was leaving ends without
       ``pay_last``. After the release the lanes, still locked and sent no
       realign request, are aligned at the first superframe whose first
       lane start comes 45 ns or more after the release (one that starts
       24 ns or less after it is never delivered first, one between may
       be), and its codeword 0 is the first delivered. The AHB registers keep their values and
       the core takes them again.
   * - laneN_rst_n
     - Lane N's framer returns to hunting and the write side of its elastic
       buffer empties. The core sees lane N unlocked, discards the other
       lanes' words, drops the partial codeword, sets the lock-lost fault
       bit of lane N, and realigns once lane N locks again. Codewords
       already filled are delivered.
   * - hresetn
     - Every register to its reset value, and the hclk side of the
       crossings. The core takes the reset configuration at its next
       codeword boundary. Counters and status are unaffected and are seen
       again after the release. An access pending at the reset is
       discarded.

Each reset must be low for at least 4 cycles of its own clock while that
clock runs. A reset asserted while its clock is stopped takes effect at
once on the synchronizer, and on the logic at the first two edges after
the clock restarts, for which the synchronizer still holds the reset. Both
edges are needed: in a lane partition the first clears the lock and the
second the elastic buffer's write pointer.

No domain takes a flag, pointer, request or acknowledge from a domain that
is in reset, and the reset is seen at once, also while the sending
domain's clock is stopped. A register that keeps its power-up value under
a stopped clock is therefore never taken by another domain. A lane in
reset is unlocked in the core's view, so a lane that has not locked since
power-up sets no status or fault bit. The configuration crosses only once
``hclk`` has run after ``hresetn``.
