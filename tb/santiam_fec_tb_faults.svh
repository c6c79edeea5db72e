  // FAULT BITS AFTER A LOSS OF LOCK
  localparam int LANE_RESETS = 6;
  localparam int FOURTH_MISS = 4;           // missed markers that unlock a lane
  localparam real EVENT_SPREAD_NS = 300.0;  // random start of an event after delivery resumes

  // The fault bits of one event are read once the block delivers again, and every set bit is then
  // written back and must read clear
  task automatic check_event_faults(logic [7:0] lost, bit exact, logic [31:0] also_set, string what);
    logic [31:0] value;
    ahb_read(REG_LANE_FAULT, value);
    if (value[15:8] != 8'h00)
      fail($sformatf("%s: LANE_FAULT reads 0x%08h, underflow set for lanes 0x%02h", what, value, value[15:8]));
    if ((value[31:24] & lost) != lost || (exact && value[31:24] != lost))
      fail($sformatf("%s: LANE_FAULT reads 0x%08h, lock lost for lanes 0x%02h, expected %s0x%02h",
                     what, value, value[31:24], exact ? string'("") : string'("at least "), lost));
    if ((value & also_set) != also_set)
      fail($sformatf("%s: LANE_FAULT reads 0x%08h, bits 0x%08h must be set", what, value, also_set));
    ahb_write(REG_LANE_FAULT, value);
    ahb_expect(REG_LANE_FAULT, 32'h0, {what, ", set bits written with 1"});
  endtask

  // Lanes in random order
  function automatic void shuffle_lanes(output int lanes [LANES]);
    for (int n = 0; n < LANES; n++)
      lanes[n] = n;
    for (int n = LANES - 1; n > 0; n--) begin
      int other = random_range(0, n);
      int kept = lanes[n];
      lanes[n] = lanes[other];
      lanes[other] = kept;
    end
  endfunction

  // LOCK LOSS WITHOUT UNDERFLOW
  initial begin
    int order [LANES];
    int lane_number;
    int earlier;
    int marker_word;
    real length_ns;
    logic [31:0] realigns_before;
    logic [31:0] value;
    wait (active_run == RUN_LOCK_LOSS_FAULTS);
    wait_codewords(2, FIRST_CODEWORD_NS, "traffic before the lock losses");
    check_first_delivered();
    locate_markers();
    resync_allowed = 1'b1;
    shuffle_lanes(order);

    // lane resets in mid-traffic
    for (int i = 0; i < LANE_RESETS; i++) begin
      lane_number = order[i];
      length_ns = 8.0 + 42.0 * random_fraction();
      earlier = resyncs;
      #(EVENT_SPREAD_NS * random_fraction());
      note($sformatf("lane %0d reset for %0.1f ns", lane_number, length_ns));
      pulse_lane_reset(lane_number, length_ns);
      wait_resync(earlier, RESUME_NS, $sformatf("reset of lane %0d", lane_number));
      check_event_faults(8'h1 << lane_number, 1'b1, 32'h0, $sformatf("reset of lane %0d", lane_number));
      ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, $sformatf("after the reset of lane %0d", lane_number));
    end

    // A realign request from the skew run's short stops of a lane at the full skew, which shift its
    // word count past the alignment window. It delivers shifted words until the request.
    if (order[LANE_RESETS] == earliest_lane()) begin
      order[LANE_RESETS] = order[LANE_RESETS + 1];
      order[LANE_RESETS + 1] = earliest_lane();
    end
    lane_number = order[LANE_RESETS];
    ahb_read(REG_REALIGNS, realigns_before);
    earlier = resyncs;
    tolerate_garbled = 1'b1;
    #(EVENT_SPREAD_NS * random_fraction());
    note($sformatf("short stops of lane %0d", lane_number));
    short_stop_lane = lane_number;
    short_stops_started = 1'b1;
    wait (short_stops_ended);
    wait_resync(earlier, RESUME_NS, "realign request");
    tolerate_garbled = 1'b0;
    ahb_read(REG_REALIGNS, value);
    if (value == realigns_before)
      fail($sformatf("REALIGNS still reads %0d after the short stops of lane %0d", value, lane_number));
    check_event_faults(8'hFF, 1'b0, 32'h0, "realign request");
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "after the realign request");

    // a fourth missed marker in a row
    lane_number = order[LANE_RESETS + 1];
    earlier = resyncs;
    #(EVENT_SPREAD_NS * random_fraction());
    damage_from[lane_number] = (current_word(lane_number) - marker_first[lane_number]) / SUPERFRAME_WORDS + 1;
    damage_count[lane_number] = FOURTH_MISS;
    marker_word = marker_first[lane_number] + (damage_from[lane_number] + FOURTH_MISS - 1) * SUPERFRAME_WORDS;
    note($sformatf("lane %0d misses %0d markers, the last at its word %0d", lane_number, FOURTH_MISS, marker_word));
    while (current_word(lane_number) < marker_word + 100) begin
      @(posedge core_clk);
      check_data_left("fourth missed marker");
    end
    ahb_read(REG_LANE_STATUS, value);
    if (value[lane_number] !== 1'b0)
      fail($sformatf("LANE_STATUS 0x%08h shows lane %0d locked after its fourth missed marker", value, lane_number));
    wait_resync(earlier, RESUME_NS, "fourth missed marker");
    check_event_faults(8'h1 << lane_number, 1'b1, 32'h0, $sformatf("fourth missed marker of lane %0d", lane_number));
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "after the fourth missed marker");

    // a lost lane clock, restarted with its word count shifted
    lane_number = random_range(0, LANES - 1);
    length_ns = 180.0 + 120.0 * random_fraction();
    earlier = resyncs;
    #(EVENT_SPREAD_NS * random_fraction());
    note($sformatf("lane %0d clock stopped for %0.1f ns", lane_number, length_ns));
    lane_gate[lane_number] = 1'b0;
    #(length_ns);
    lane_gate[lane_number] = 1'b1;
    wait_resync(earlier, RESUME_NS, "lost lane clock");
    check_event_faults(8'h1 << lane_number, 1'b0, 32'h1 << (16 + lane_number),
                       $sformatf("lost clock of lane %0d", lane_number));
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "after the lost lane clock");

    resync_allowed = 1'b0;
    wait_codewords(2, 2 * CODEWORD_NS + 200.0, "traffic after the lock losses");
    check_counters("lock losses");
    finish_run();
  end

  // NO OVERFLOW OF A HEALTHY LANE AFTER A LOST CLOCK
  localparam int  LOST_CLOCKS = 4;
  localparam real LOST_CLOCK_MIN_NS = 40.0;
  localparam real LOST_CLOCK_MAX_NS = 400.0;
  localparam int  LOST_CLOCK_BAND [LOST_CLOCKS] = '{1, 3, 0, 2};  // quarter of the range for each stop

  initial begin
    int order [LANES];
    int early;
    int lead;
    int lane_number;
    int stopped;
    int earlier;
    real length_ns;
    real band_ns;
    logic [31:0] value;
    logic [7:0]  healthy;
    wait (active_run == RUN_LOST_CLOCK_OVERFLOW);
    wait_codewords(2, FIRST_CODEWORD_NS, "traffic before the lost clocks");
    check_first_delivered();

    // One lane leads the other seven by the full skew
    early = earliest_lane();
    for (int n = 0; n < LANES; n++) begin
      lead = case_skew[n] + lane_extra_skew[n] - case_skew[early] - lane_extra_skew[early];
      if (n != early && lead != SKEW_WORDS) begin
        fail($sformatf("case %s: lane %0d is %0d words behind lane %0d, not %0d",
                       case_name, n, lead, early, SKEW_WORDS));
        finish_run();
      end
    end
    note($sformatf("lane %0d leads by %0d words", early, SKEW_WORDS));

    // the other lanes in random order
    shuffle_lanes(order);
    stopped = 0;
    resync_allowed = 1'b1;
    band_ns = (LOST_CLOCK_MAX_NS - LOST_CLOCK_MIN_NS) / LOST_CLOCKS;
    for (int i = 0; i < LANES && stopped < LOST_CLOCKS; i++) begin
      lane_number = order[i];
      if (lane_number == early)
        continue;
      length_ns = LOST_CLOCK_MIN_NS + band_ns * (LOST_CLOCK_BAND[stopped] + random_fraction());
      healthy = ~(8'h1 << lane_number);
      earlier = resyncs;
      #(EVENT_SPREAD_NS * random_fraction());
      note($sformatf("lane %0d clock stopped for %0.1f ns", lane_number, length_ns));
      lane_gate[lane_number] = 1'b0;
      #(length_ns);
      lane_gate[lane_number] = 1'b1;
      wait_resync(earlier, RESUME_NS, $sformatf("lost clock of lane %0d", lane_number));

      ahb_read(REG_LANE_FAULT, value);
      if (value[16 + lane_number] !== 1'b1)
        fail($sformatf("lost clock of lane %0d: LANE_FAULT reads 0x%08h without its clock-lost bit",
                       lane_number, value));
      if ((value[7:0] & healthy) != 8'h00)
        fail($sformatf("lost clock of lane %0d for %0.1f ns: LANE_FAULT reads 0x%08h, healthy lanes 0x%02h overflowed",
                       lane_number, length_ns, value, value[7:0] & healthy));
      ahb_write(REG_LANE_FAULT, value);
      ahb_expect(REG_LANE_FAULT, 32'h0, $sformatf("lost clock of lane %0d, set bits written with 1", lane_number));
      ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, $sformatf("after the lost clock of lane %0d", lane_number));
      stopped++;
    end

    resync_allowed = 1'b0;
    wait_codewords(2, 2 * CODEWORD_NS + 200.0, "traffic after the lost clocks");
    check_counters("lost clocks");
    finish_run();
  end

  // CORE CLOCK STOP
  localparam int  CORE_STOPS = 3;
  localparam real CORE_STOP_NS [CORE_STOPS] = '{100.0, 350.0, 600.0};
  localparam int  RESTART_RUN = 16;         // codewords in order that show the restart
  localparam real CORE_STOP_PPM = 3800.0;

  // The buffers overflow while the clock is stopped, so the fill meets a tag error within 64 pops of
  // the restart (32 buffered words and one codeword, 128 ns). It then discards and aligns at the next
  // common superframe start, or at the one after when a start comes while it settles (2 superframes).
  // The first codeword takes 64 cycles to fill, 4 to commit, at most 31 to start, 116 to decode, 65 to
  // its due time and 51 beats (331 ns), and the other 15 follow every 64.25 cycles (964 ns).
  localparam real RESTART_BOUND_NS = 128.0 + 2.0 * SUPERFRAME_NS + 331.0 + 15.0 * 64.25;

  // Returns once RESTART_RUN codewords have left in order since the last realignment
  task automatic stop_core_clock(real length_ns, string what);
    int run;
    int last_matched;
    int last_resyncs;
    int last_gaps;
    real restart_ns;
    logic [31:0] value;
    resync_allowed = 1'b1;
    gap_allowance = CODEWORDS_PER_SUPERFRAME;
    #(EVENT_SPREAD_NS * random_fraction());
    @(negedge core_clk);
    core_clock_running = 1'b0;
    #(length_ns);
    core_clock_running = 1'b1;
    @(posedge core_clk);
    restart_ns = $realtime;

    // A codeword in order extends the run, and a realignment or a gap starts it again
    run = 0;
    last_matched = matched;
    last_resyncs = resyncs;
    last_gaps = gaps_total;
    while (run < RESTART_RUN) begin
      @(posedge core_clk);
      check_data_left(what);
      if (resyncs != last_resyncs || gaps_total != last_gaps) begin
        run = 0;
        last_resyncs = resyncs;
        last_gaps = gaps_total;
      end
      run += matched - last_matched;
      last_matched = matched;
      if ($realtime - restart_ns > RESTART_BOUND_NS) begin
        ahb_read(REG_LANE_FAULT, value);
        fail($sformatf("%s: %0d codewords in order %0.0f ns after the restart, LANE_FAULT reads 0x%08h",
                       what, run, $realtime - restart_ns, value));
        finish_run();
      end
    end
    resync_allowed = 1'b0;
    gap_allowance = 0;
    note($sformatf("%s: %0d codewords in order %0.0f ns after the restart", what, RESTART_RUN,
                   $realtime - restart_ns));

    // Overflow bits may be set. The lanes keep their clocks, so no clock-lost or underflow bit.
    #(200.0);
    ahb_read(REG_LANE_FAULT, value);
    note($sformatf("%s: LANE_FAULT reads 0x%08h", what, value));
    if (value[23:8] != 16'h0)
      fail($sformatf("%s: LANE_FAULT reads 0x%08h, underflow or clock lost", what, value));
    ahb_write(REG_LANE_FAULT, value);
    ahb_read(REG_REALIGNS, value);
    note($sformatf("%s: REALIGNS reads %0d", what, value));
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, what);
  endtask

  initial begin
    logic [31:0] value;
    wait (active_run == RUN_CORE_CLOCK_STOP);
    wait_codewords(2, FIRST_CODEWORD_NS, "traffic before the core clock stops");
    check_first_delivered();
    for (int i = 0; i < CORE_STOPS; i++)
      stop_core_clock(CORE_STOP_NS[i], $sformatf("core clock stopped for %0.0f ns", CORE_STOP_NS[i]));

    set_lane_ppm(CORE_STOP_PPM);
    wait_codewords(8, 8 * CODEWORD_NS, "traffic at +3800 ppm");
    for (int i = 0; i < CORE_STOPS; i++)
      stop_core_clock(CORE_STOP_NS[i], $sformatf("core clock stopped for %0.0f ns at +3800 ppm", CORE_STOP_NS[i]));

    ahb_read(REG_DROPPED, value);
    note($sformatf("DROPPED reads %0d, %0d codewords skipped around the stops", value, gaps_total));
    wait_codewords(2, 2 * CODEWORD_NS + 200.0, "traffic after the core clock stops");
    check_counters("core clock stops");
    finish_run();
  end
