Design review
=============

The plan was reviewed twice by reviewers who had only the requirements and
the plan. Each finding below was shown with a failing case. The first round
(R1 to R8) was settled in the plan before this specification was written,
and the second round (S1 to S6) in the specification itself, before any RTL.
S7 to S9 were found later, with legal input on the RTL of release 1.5,
and S10 on that of release 1.6.
The last column names the testbench run or the flow run that covers the
finding. Testbench runs are listed in the test plan of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The streams are tied to even and odd slots, so codewords finish 48
       and 80 cycles apart, and first payload beats come 57 and 71 apart.
       The median interval of a sustained run is 71, above the goal of 64.
     - serious
     - The payload output paces first beats at least 64 cycles apart
       (changed again in S3).
     - run ``workload``, ``FIGURE cycles_per_codeword``
   * - R2
     - With three channel slots a codeword that waits 30 cycles for its
       stream still reads rows 0 to 31 of columns 24 to 31 at F+133, when
       the fill of codeword n+3 writes lane word 1 there at F+132.
     - serious
     - Four channel slots. The fill drops a codeword rather than write a
       slot still in use.
     - the memory models' read/write assertion in every run; run ``skew``
       at the skew budget and both clock offset limits
   * - R3
     - Scan flip-flops have no reset pin, so a reset pulsed while lane 3's
       clock is stopped never reaches its write pointer, and 9 stale words
       are popped after the restart.
     - serious
     - Reset synchronizers of ``DFFASRHQNx1`` off the scan chains, asserting
       at once and releasing two edges after the clock runs.
     - run ``lane_loss`` (lane reset with its clock stopped); the scan
       shift simulation is not written yet
   * - R4
     - A stopped lane clock leaves its lock at locked; the fill waits for it
       and the other seven buffers overflow 8 ns later, blaming the healthy
       lanes.
     - serious
     - Clock activity monitor (16 core cycles), discard of the other lanes'
       words, drop of the partial codeword, realignment, status naming the
       lane.
     - run ``lane_loss``
   * - R5
     - ``pay_valid`` stays high for 2 to 3 edges after ``core_rst_n`` falls,
       and an AHB address phase in the first cycle after ``hresetn`` rises
       is dropped while ``ahb_hreadyout`` reads 1.
     - serious
     - ``pay_valid`` from a register cleared at the first edge after the
       reset asserts (see S5). Address phase in flip-flops without reset,
       with wait states until the logic is out of reset (see S4).
     - runs ``reset_alone`` and ``registers``
   * - R6
     - Without a mux cell every mux bit is an AO22, and the rotators and
       loop registers alone come to about 17,900 cells, so the top cannot
       fit 20,000 cells.
     - serious
     - The top is estimated at about 26,000 cells and the corner region is
       sized from it.
     - first synthesis, cell count by unit in the run records
   * - R7
     - A 72 x 72 um partition at 58% holds 3,007 um2, of which 4,000 scan
       flip-flops take 1,480 um2, leaving 0.073 um2 a cell for the rest.
     - serious
     - Partitions near 78 x 78 um, set from the first synthesis and
       placement.
     - first placement of ``fec_lane`` at 58%
   * - R8
     - A late offset on a partition's transport register moves it outside
       the sign-off window of its port registers.
     - minor
     - Offsets only on top registers and bank clock pins; the partition's
       core clock is balanced as a whole.
     - sign-off clocks check of ``fec_lane``
   * - S1
     - Idle traffic repeats one codeword whose row 0, columns 0 to 15, carry
       the marker's signs. Lane 0 starts hunting mid-superframe and locks on
       codeword 3, 97 words after the true marker. The eight starts never
       fall within the skew budget, and nothing sends lane 0 back to
       hunting. A match in codeword 0 would lock lane 0 one word off and
       every codeword would fail.
     - serious
     - Starts outside a 32-cycle window send every lane back to hunting one
       value past its rejected marker position, and so do 8 consecutive
       codewords delivered in error. A window that fails again sends only
       one side back, nine times the smaller side and then nine times the
       larger side in turn (see S7 and S8).
     - runs ``false_marker``, ``marker_escape`` and ``marker_escape_idle``
   * - S2
     - The adapter holds ``pay_ready`` low for 300 cycles. Both payload
       buffers and both decision halves fill, and the next last
       half-iteration overwrites a half that was never read, so a codeword
       is lost or leaves as a mixture of two.
     - serious
     - The payload writer drops a whole codeword when it cannot start
       reading its decisions within 48 cycles, and counts it in DROPPED.
       The sequencer never stalls.
     - run ``backpressure`` (300-cycle stall)
   * - S3
     - A 33-cycle stall every 10 codewords: with each first beat at least 64
       cycles after the previous actual one, only 0.25 cycle a codeword is
       recovered, the delay grows by about 17 cycles a stall, and codewords
       are lost by the fifth stall although the adapter was ready 95% of
       the time.
     - serious
     - Pacing from a due time, ``due(n) = max(complete(n) + 65, due(n-1) +
       64)`` with ``complete(n)`` the sequencer's completion pulse, so a late
       codeword follows the previous one at once, and the payload writer's
       wait for a free buffer never moves a later due time.
     - runs ``backpressure`` (repeated 33-cycle stall) and ``stalls``
   * - S4
     - A write's address phase is captured, then ``hresetn`` asserts. The
       capture flip-flops have no reset, ``ahb_hreadyout`` is held low in
       reset, the IDLE of the reset is never captured, and the old write
       completes after the reset with whatever is on ``ahb_hwdata``.
     - serious
     - ``ahb_hreadyout`` is high while in reset, and an access made in
       reset or captured before it completes at once and does nothing. A
       flag cleared at once by ``hresetn`` and set at the first ``hclk``
       edge after it marks the release, and an access captured from that
       edge waits until the logic is out of reset.
     - run ``registers``; the AHB register unit testbench (power-up,
       accesses in reset, also four-state)
   * - S5
     - ``core_rst_n`` asserted alone in mid-traffic drops ``pay_valid``
       through a gate at an arbitrary time, for example 20 ps before the
       adapter's capture edge, and the adapter's pointers can go
       metastable.
     - serious
     - ``pay_valid`` comes from a register and changes only at a core clock
       edge; the reset takes effect there.
     - run ``reset_alone``; output port budget in every timing run
   * - S6
     - Lane 0 is 8 words ahead of lane 7 and lane 7's clock stops. The fill
       stops, and in the 16 core cycles before lane 7 is marked lost lane 0
       writes 8 more words, 17 in a 16-word buffer, and raises overflow on
       a healthy lane.
     - serious
     - The elastic buffer is 32 words deep, and discarding pops every lane
       at every cycle, so the words gathered while a lane is lost are
       drained before the next alignment window.
     - runs ``lane_loss`` (latest lane's clock stopped at the full skew)
       and ``lost_clock_overflow``
   * - S7
     - Idle traffic carries the marker's signs in word 0 of every codeword
       on five lanes. After a lane reset the five lanes lock together on a
       pattern inside the window and the three lanes on the true marker
       show their start outside it. Every repeated failure sends the
       request to the smaller side, the three true lanes, which come back
       to the same marker, and the fill realigns for ever.
     - serious
     - Repeated failures go nine times to the smaller side and then nine
       times to the larger side in turn, so a group that cannot reach the
       other within nine moves stays while the other moves.
     - run ``marker_five_lanes``; the fill unit testbench
   * - S8
     - The same pattern on all eight lanes, which lock together on it at
       codeword 3. The window passes, and the 3 codewords after the true
       marker decode correctly in every superframe, so no run of 8 errored
       codewords ever forms. Five of every eight codewords leave in error
       for good.
     - serious
     - Eight superframes in a row whose codeword 0 fails the payload
       writer's check also send every lane a request.
     - run ``marker_lockstep``; the fill unit testbench
   * - S9
     - ``core_clk`` stops for 100 to 600 ns in traffic. Every buffer is full
       when it runs again, the first tag check fails, and the fill aligns
       straight away, popping each lane at its own rate. The full buffers
       keep dropping words, and only codeword 0 of each superframe leaves,
       for good with lane clocks 3,800 ppm fast.
     - serious
     - A dropped codeword sends the fill back to discarding, which drains
       the buffers before the next alignment.
     - run ``core_clock_stop``; the fill unit testbench
   * - S10
     - Two lanes carry the marker's signs in word 0 of codeword 0, one word
       after the marker, and one of them is reset so that it locks on the
       pattern. The window passes, every codeword fails, and the error run
       sends every lane a request. Each lane moves to its next candidate,
       so the lane on the pattern goes to the marker and the other to its
       pattern, and the two swap for ever.
     - serious
     - The framer flags a second match in the 8 words before its marker.
       Error runs in a row without a correct codeword move every lane, then
       the flagged lanes, then the others, and then the flagged lanes one
       at a time in Gray code order, so every combination is tried within
       ``2^k + 2`` runs.
     - runs ``marker_skew_after`` and ``marker_skew_before``; the fill and
       framer unit testbenches
