  // ALIGNMENT RUN SETTINGS
  function automatic void setup_alignment_run(string name);
    case (name)
      "marker_escape": begin
        selected_run = RUN_MARKER_ESCAPE;
        run_case = "marker_escape";
      end
      "marker_escape_idle", "marker_five_lanes", "marker_lockstep": begin
        selected_run = RUN_MARKER_ESCAPE;
        run_case = name;
      end
      "marker_skew_after", "marker_skew_before": begin
        selected_run = RUN_MARKER_SKEW;
        run_case = name;
        skew_pattern_settings(name);
      end
      "core_reset_phase": begin
        selected_run = RUN_CORE_RESET_PHASE;
        run_case = "core_reset_phase";
      end
      "core_reset_sweep": begin
        selected_run = RUN_CORE_RESET_SWEEP;
        run_case = name;
        sweep_settings();
      end
      default: ;
    endcase
  endfunction

  function automatic real alignment_watchdog_ns(string name);
    case (name)
      "marker_escape":      return 14000.0;
      "marker_escape_idle": return 48000.0;
      "marker_five_lanes":  return 66000.0;
      "marker_lockstep":    return 76000.0;
      "marker_skew_after",
      "marker_skew_before": return 26000.0;
      "core_reset_phase":   return 14000.0;
      "core_reset_sweep":   return 145000.0;
      default:              return 0.0;
    endcase
  endfunction

  // The cases start in the superframe before superframe 0, so the k-th listed superframe start is
  // superframe k counted from each lane's first marker
  function automatic int listed_superframe(int k);
    int seen = 0;
    for (int c = 0; c < codeword_total; c++)
      if (superframe_start[c]) begin
        if (seen == k)
          return c;
        seen++;
      end
    return -1;
  endfunction

  // MARKER PATTERN ESCAPE
  localparam int ESCAPE_RUN = 8;            // codewords in sequence that show the escape
  localparam int RESET_BEFORE_MARKER = 20;  // lane words
  localparam int RESET_AFTER_MARKER = 27;
  localparam int ESCAPE_REQUESTS_SPARSE = 3;
  localparam int ESCAPE_REQUESTS_IDLE = 18;
  // first failure, 7 steps of lane B alone, error run and first failure after it, 1 step of lane B,
  // a turn of nine to the three lanes on the marker, 8 steps of the five lanes
  localparam int ESCAPE_REQUESTS_FIVE = 28;
  // first failure, 7 steps of lane B alone, error run and first failure after it, 1 step of lane B,
  // then an error run of the eight lanes locked together at each codeword from 1 to 7
  localparam int ESCAPE_REQUESTS_LOCKSTEP = 18;
  localparam int ERROR_SUPERFRAMES = 2;     // one error run
  // one error run one word off, then 8 superframes with codeword 0 in error at each codeword 1 to 7
  localparam int ERROR_SUPERFRAMES_LOCKSTEP = 58;

  // A request costs at most four superframes: the wait for the next expected marker, the hunt to the
  // next candidate, its verification and a failed window. The request of an error run costs more,
  // because that window aligns and its 8 errored codewords take a superframe to fill and less than
  // another to decode and leave. Lanes locked together on the pattern at word 0 of codeword k (1 to 7)
  // fail codeword 0 in every superframe, and their request waits for 8 such superframes. Two more go to lane B's
  // first lock and two to the final alignment and the first codeword.
  function automatic real escape_bound_ns(int requests, int error_superframes);
    return (4.0 + 4.0 * requests + error_superframes) * SUPERFRAME_NS;
  endfunction

  // Lanes whose payload holds the marker signs, requests and superframes of error runs, by case
  function automatic void escape_settings(string name, output int lanes, output int requests,
                                          output int error_superframes);
    case (name)
      "marker_escape": begin
        lanes = 2;
        requests = ESCAPE_REQUESTS_SPARSE;
        error_superframes = 0;
      end
      "marker_five_lanes": begin
        lanes = 5;
        requests = ESCAPE_REQUESTS_FIVE;
        error_superframes = ERROR_SUPERFRAMES;
      end
      "marker_lockstep": begin
        lanes = LANES;
        requests = ESCAPE_REQUESTS_LOCKSTEP;
        error_superframes = ERROR_SUPERFRAMES_LOCKSTEP;
      end
      default: begin
        lanes = 2;
        requests = ESCAPE_REQUESTS_IDLE;
        error_superframes = ERROR_SUPERFRAMES;
      end
    endcase
  endfunction

  initial begin
    bit idle;
    int pattern_count;
    int error_superframes;
    int pattern_lanes [$];
    string pattern_names;
    int lane_b;
    int marker_word;
    int request_limit;
    int run;
    int last_matched;
    int last_garbled;
    int matched_before;
    int first_of_run;
    real bound_ns;
    real reset_ns;
    real escape_ns;
    logic [31:0] value;
    wait (active_run == RUN_MARKER_ESCAPE);
    idle = case_name != "marker_escape";
    escape_settings(case_name, pattern_count, request_limit, error_superframes);
    bound_ns = escape_bound_ns(request_limit, error_superframes);
    wait_codewords(1, FIRST_CODEWORD_NS, "first codeword");
    check_first_delivered();
    wait_codewords(3, 3 * CODEWORD_NS, "traffic before the lane reset");
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "before the lane reset");
    ahb_expect(REG_REALIGNS, 32'h0, "before the lane reset");

    // lanes whose payload holds the marker signs, the last of them being lane B
    locate_markers();
    for (int n = 0; n < LANES; n++)
      if (foreign_marker(n, 0, marker_first[n] + 2 * SUPERFRAME_WORDS))
        pattern_lanes.push_back(n);
    if (pattern_lanes.size() != pattern_count) begin
      fail($sformatf("case %s: %0d lanes carry the marker pattern, the run needs %0d", case_name,
                     pattern_lanes.size(), pattern_count));
      finish_run();
    end
    lane_b = pattern_lanes[pattern_count - 1];

    // Lane B's reset spans its next marker, so its hunt starts after the marker and locks on the pattern
    marker_word = marker_first[lane_b];
    while (marker_word < current_word(lane_b) + RESET_BEFORE_MARKER + 2)
      marker_word += SUPERFRAME_WORDS;
    do begin
      @(posedge lane_line_clk[lane_b]);
      #(0.3 * lane_period[lane_b]);
    end while (current_word(lane_b) < marker_word - RESET_BEFORE_MARKER);
    lane_rst_n[lane_b] = 1'b0;
    reset_ns = $realtime;
    resync_allowed = 1'b1;
    tolerate_garbled = idle;
    do begin
      @(posedge lane_line_clk[lane_b]);
      #(0.3 * lane_period[lane_b]);
    end while (current_word(lane_b) < marker_word + RESET_AFTER_MARKER);
    lane_rst_n[lane_b] = 1'b1;
    pattern_names = "";
    foreach (pattern_lanes[i])
      pattern_names = {pattern_names, i == 0 ? "" : " ", $sformatf("%0d", pattern_lanes[i])};
    note($sformatf("lane %0d reset around its marker at word %0d, lanes %s carry the pattern",
                   lane_b, marker_word, pattern_names));

    // codewords already filled leave, then nothing until the lanes align again
    wait_quiet(300.0, 1500.0, "lane reset");

    // The escape is the first of ESCAPE_RUN correct codewords in sequence. An idle stream repeats one
    // codeword, so its superframe starts cannot be told apart and misaligned codewords are allowed.
    run = 0;
    last_matched = matched;
    last_garbled = garbled;
    matched_before = matched;
    escape_ns = -1.0;
    first_of_run = -1;
    while (run < ESCAPE_RUN) begin
      @(posedge core_clk);
      check_data_left("the escape from the marker pattern");
      if (garbled != last_garbled) begin
        run = 0;
        last_garbled = garbled;
      end
      if (matched != last_matched) begin
        if (run == 0) begin
          escape_ns = $realtime;
          first_of_run = last_index - (matched - last_matched - 1);
        end
        run += matched - last_matched;
        last_matched = matched;
      end
      if ($realtime - reset_ns > bound_ns + ESCAPE_RUN * CODEWORD_NS) begin
        ahb_read(REG_REALIGNS, value);
        fail($sformatf("no escape from the marker pattern %0.0f ns after lane %0d's reset: REALIGNS reads %0d, %0d codewords garbled, %0d correct",
                       $realtime - reset_ns, lane_b, value, garbled, matched - matched_before));
        finish_run();
      end
    end
    resync_allowed = 1'b0;
    tolerate_garbled = 1'b0;
    if (!idle && !superframe_start[first_of_run])
      fail($sformatf("codeword %0d is the first after the escape and does not start a superframe", first_of_run));
    note($sformatf("escaped %0.0f ns after lane %0d's reset, at codeword %0d, %0d codewords garbled",
                   escape_ns - reset_ns, lane_b, first_of_run, garbled));
    if (escape_ns - reset_ns > bound_ns)
      fail($sformatf("escape %0.0f ns after lane %0d's reset, more than %0.0f ns", escape_ns - reset_ns,
                     lane_b, bound_ns));

    // every request is counted once, whatever lanes it goes to
    ahb_read(REG_REALIGNS, value);
    note($sformatf("REALIGNS reads %0d", value));
    if (value == 0)
      fail("REALIGNS reads 0, so lane B never locked on the pattern");
    else if (int'(value) > request_limit)
      fail($sformatf("REALIGNS reads %0d, at most %0d", value, request_limit));
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "after the escape");
    wait_codewords(2, 2 * CODEWORD_NS + 200.0, "traffic after the escape");
    check_counters("marker pattern escape");
    finish_run();
  end

  // MARKER PATTERN WITHIN THE SKEW
  localparam int SKEW_LANE_RESET = 2;       // lane B
  localparam int SKEW_LANE_OTHER = 5;       // lane C
  localparam int SKEW_SUPERFRAMES = 42;
  localparam int SKEW_RESET_LEAD = 10;      // lane words of lane B's reset before its marker
  localparam int SKEW_RESET_WORDS = 10;     // lane words of the reset in the middle of a superframe
  localparam int SEARCH_RUNS_AFTER = 2;     // every lane, then the flagged lanes
  localparam int SEARCH_RUNS_BEFORE = 3;    // every lane, the flagged lanes, then the others
  localparam int SEARCH_RUN_SUPERFRAMES = 6;
  localparam real ERROR_RUN_GAP_NS = 300.0; // codewords of one error run leave 64 cycles apart
  localparam real PATTERN_LOCK_NS = 6.0 * SUPERFRAME_NS;

  localparam int SKEW_OFFSETS [LANES] = '{3, 8, 13, 2, 7, 12, 1, 6};
  localparam int SKEW_AFTER [LANES] = '{3, 6, 0, 8, 5, 0, 2, 7};
  localparam int SKEW_BEFORE [LANES] = '{3, 6, 8, 0, 5, 8, 2, 7};

  // A pattern after the marker puts lanes B and C first, one before it puts them last, so that the lanes'
  // starts stay within 8 words in every combination of marker and pattern
  function automatic void skew_pattern_settings(string name);
    bit after = name == "marker_skew_after";
    pattern_lane_mask = (8'h1 << SKEW_LANE_RESET) | (8'h1 << SKEW_LANE_OTHER);
    pattern_codeword = after ? 0 : CODEWORDS_PER_SUPERFRAME - 1;
    pattern_word = after ? 0 : WORDS_PER_CODEWORD - 8;
    for (int n = 0; n < LANES; n++) begin
      built_offset[n] = SKEW_OFFSETS[n];
      built_skew[n] = after ? SKEW_AFTER[n] : SKEW_BEFORE[n];
      lane_phase[n] = lane_phase[0];
    end
  endfunction

  initial begin
    bit after;
    bit previous_garbled;
    int lane_b;
    int pattern_distance;
    int marker_word;
    int reset_word;
    int release_word;
    int error_runs;
    int run;
    int last_matched;
    int last_garbled;
    int last_delivered;
    int first_of_run;
    int search_runs;
    real bound_ns;
    real reset_ns;
    real first_error_ns;
    real last_delivery_ns;
    real escape_ns;
    logic [15:0] found;
    logic [31:0] realigns;
    wait (active_run == RUN_MARKER_SKEW);
    after = case_name == "marker_skew_after";
    lane_b = SKEW_LANE_RESET;
    search_runs = after ? SEARCH_RUNS_AFTER : SEARCH_RUNS_BEFORE;
    bound_ns = search_runs * SEARCH_RUN_SUPERFRAMES * SUPERFRAME_NS;
    wait_codewords(1, FIRST_CODEWORD_NS, "first codeword");
    wait_codewords(3, 3 * CODEWORD_NS, "traffic before the lane reset");
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "before the lane reset");
    ahb_expect(REG_REALIGNS, 32'h0, "before the lane reset");

    // lanes B and C carry the pattern at their marker's offset, within 8 words of a marker
    locate_markers();
    pattern_distance = 1 + pattern_codeword * WORDS_PER_CODEWORD + pattern_word;
    for (int n = 0; n < LANES; n++)
      if (pattern_lane_mask[n]) begin
        found = marker_matches(n, marker_first[n] + SUPERFRAME_WORDS + pattern_distance);
        if (marker_lane_offset[n] < 0 || !found[marker_lane_offset[n]]) begin
          fail($sformatf("case %s: lane %0d has no pattern %0d words after its marker", case_name, n,
                         pattern_distance));
          finish_run();
        end
      end

    // After the marker, lane B's hunt starts at the word after its marker's first word. Before it, the
    // reset falls in the middle of a superframe and the hunt meets the pattern before the next marker.
    marker_word = marker_first[lane_b];
    while (marker_word < current_word(lane_b) + SKEW_RESET_LEAD + 2)
      marker_word += SUPERFRAME_WORDS;
    reset_word = after ? marker_word - SKEW_RESET_LEAD : marker_word + SUPERFRAME_WORDS / 2;
    release_word = after ? marker_word + 1 : reset_word + SKEW_RESET_WORDS;
    do begin
      @(posedge lane_line_clk[lane_b]);
      #(0.3 * lane_period[lane_b]);
    end while (current_word(lane_b) < reset_word);
    lane_rst_n[lane_b] = 1'b0;
    reset_ns = $realtime;
    resync_allowed = 1'b1;
    tolerate_garbled = 1'b1;
    do begin
      @(posedge lane_line_clk[lane_b]);
      #(0.3 * lane_period[lane_b]);
    end while (current_word(lane_b) < release_word);
    lane_rst_n[lane_b] = 1'b1;
    note($sformatf("lane %0d reset for %0.1f ns from its word %0d, the marker at %0d, lanes %0d and %0d carry the pattern %0d words after their markers",
                   lane_b, $realtime - reset_ns, reset_word, marker_word, SKEW_LANE_RESET, SKEW_LANE_OTHER,
                   pattern_distance));

    // codewords already filled leave, then nothing until lane B is locked on the pattern
    wait_quiet(300.0, 1500.0, "lane reset");

    // An error run is a burst of codewords that match nothing. The escape is the first of ESCAPE_RUN
    // correct codewords in sequence.
    error_runs = 0;
    run = 0;
    previous_garbled = 1'b0;
    last_matched = matched;
    last_garbled = garbled;
    last_delivered = delivered;
    last_delivery_ns = $realtime;
    first_error_ns = -1.0;
    escape_ns = -1.0;
    first_of_run = -1;
    while (run < ESCAPE_RUN) begin
      @(posedge core_clk);
      check_data_left("the escape from the pattern within the skew");
      if (garbled != last_garbled) begin
        if (first_error_ns < 0.0)
          first_error_ns = $realtime;
        if (!previous_garbled || $realtime - last_delivery_ns > ERROR_RUN_GAP_NS) begin
          error_runs++;
          note($sformatf("error run %0d begins", error_runs));
        end
        previous_garbled = 1'b1;
        run = 0;
        last_garbled = garbled;
      end
      if (matched != last_matched) begin
        if (first_error_ns < 0.0) begin
          fail($sformatf("lane %0d's hunt did not take the pattern: codeword %0d is the first after its reset and is correct",
                         lane_b, last_index));
          finish_run();
        end
        if (run == 0) begin
          escape_ns = $realtime;
          first_of_run = last_index - (matched - last_matched - 1);
        end
        run += matched - last_matched;
        last_matched = matched;
        previous_garbled = 1'b0;
      end
      if (delivered != last_delivered) begin
        last_delivered = delivered;
        last_delivery_ns = $realtime;
      end
      if (first_error_ns < 0.0 && $realtime - reset_ns > PATTERN_LOCK_NS) begin
        fail($sformatf("no codeword %0.0f ns after lane %0d's reset", $realtime - reset_ns, lane_b));
        finish_run();
      end
      if (first_error_ns >= 0.0 && $realtime - first_error_ns > bound_ns + ESCAPE_RUN * CODEWORD_NS) begin
        ahb_read(REG_REALIGNS, realigns);
        $display("FIGURE realigns %0d", realigns);
        $display("FIGURE error_runs %0d", error_runs);
        fail($sformatf("no escape from the pattern within the skew %0.0f ns after the first errored codeword: REALIGNS reads %0d, %0d error runs, %0d codewords garbled",
                       $realtime - first_error_ns, realigns, error_runs, garbled));
        finish_run();
      end
    end
    resync_allowed = 1'b0;
    tolerate_garbled = 1'b0;

    // The first errored and the first correct codeword each leave one codeword's fill and decoding
    // after their alignment, so their distance is that of the two alignments
    ahb_read(REG_REALIGNS, realigns);
    $display("FIGURE realigns %0d", realigns);
    $display("FIGURE error_runs %0d", error_runs);
    $display("FIGURE escape_after_pattern_ns %0.0f", escape_ns - first_error_ns);
    note($sformatf("escaped %0.0f ns after the first errored codeword and %0.0f ns after lane %0d's reset, at codeword %0d",
                   escape_ns - first_error_ns, escape_ns - reset_ns, lane_b, first_of_run));
    if (!superframe_start[first_of_run])
      fail($sformatf("codeword %0d is the first after the escape and does not start a superframe", first_of_run));
    if (escape_ns - first_error_ns > bound_ns)
      fail($sformatf("escape %0.0f ns after the first errored codeword, more than %0.0f ns",
                     escape_ns - first_error_ns, bound_ns));
    if (error_runs > search_runs)
      fail($sformatf("%0d error runs before the escape, at most %0d", error_runs, search_runs));
    if (realigns == 0)
      fail("REALIGNS reads 0 after the error runs");
    else if (int'(realigns) > search_runs)
      fail($sformatf("REALIGNS reads %0d, at most %0d", realigns, search_runs));
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "after the escape");

    // the search is over, so no request follows
    wait_codewords(ESCAPE_RUN, ESCAPE_RUN * CODEWORD_NS + 200.0, "traffic after the escape");
    ahb_expect(REG_REALIGNS, realigns, "traffic after the escape");
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "traffic after the escape");
    check_counters("marker pattern within the skew");
    finish_run();
  end

  // CORE RESET NEAR A SUPERFRAME START
  localparam real PHASE_NEAR_NS [4] = '{18.0, 21.2, 23.0, 27.6};  // each 0 to 0.4 ns later
  localparam real PHASE_JITTER_NS = 0.4;
  localparam real PHASE_FAR_NS = 60.0;
  localparam real PHASE_RESET_NS = 6.0;
  localparam real PHASE_DELIVERED_NS = 45.0;  // a start this long after the release is delivered first
  localparam real PHASE_SKIPPED_NS = 24.0;    // a start no later than this after the release never is

  // Time at which the lane drives the given bus word, from its last rising edge at the nominal period
  function automatic real word_time(int lane_number, int word);
    return lane_last_rise[lane_number] + (word - current_word(lane_number) + 0.25) * lane_period[lane_number];
  endfunction

  // The earliest lane's start is taken at the word after its marker, where codeword 0 begins
  task automatic core_reset_before_start(real lead_ns, string what);
    int earliest = earliest_lane();
    int superframe;
    int expected;
    int expected_after;
    int matched_before;
    int first;
    int unlocked;
    real start_ns;
    real release_ns;
    real start_after_ns;
    real limit;
    logic [31:0] value;
    ahb_write(REG_LANE_FAULT, 32'hFFFF_FFFF);

    superframe = 0;
    while (word_time(earliest, marker_first[earliest] + 1 + superframe * SUPERFRAME_WORDS)
           < $realtime + lead_ns + PHASE_RESET_NS + 2.0)
      superframe++;
    start_ns = word_time(earliest, marker_first[earliest] + 1 + superframe * SUPERFRAME_WORDS);
    #(start_ns - lead_ns - PHASE_RESET_NS - $realtime);
    matched_before = matched;
    pulse_core_reset(PHASE_RESET_NS);
    release_ns = $realtime;

    // The start is classed by its measured distance from the release, so that the delay's rounding
    // to the time precision cannot move it across a bound.
    start_after_ns = start_ns - release_ns;
    expected = listed_superframe(superframe);
    expected_after = listed_superframe(superframe + 1);
    if (expected < 0 || expected_after < 0) begin
      fail($sformatf("case %s too short: superframe %0d is not listed", case_name, superframe + 1));
      finish_run();
    end

    // every lane stays locked until the first codeword has left
    #(150.0);
    limit = start_ns + 3.0 * SUPERFRAME_NS + 1000.0;
    unlocked = 0;
    while (matched == matched_before) begin
      ahb_read(REG_LANE_STATUS, value);
      if (value[7:0] != 8'hFF) begin
        if (unlocked == 0)
          fail($sformatf("%s: LANE_STATUS reads 0x%08h %0.0f ns after the release", what, value,
                         $realtime - release_ns));
        unlocked++;
      end
      if ($realtime > limit) begin
        fail($sformatf("%s: no codeword %0.0f ns after the release", what, $realtime - release_ns));
        finish_run();
      end
    end
    first = next_index - (matched - matched_before);
    note($sformatf("%s: released %0.3f ns before superframe %0d's first lane start, first codeword %0d ends %0.0f ns after the release",
                   what, start_after_ns, superframe, first, $realtime - release_ns));

    // Superframe delivered first
    if (start_after_ns >= PHASE_DELIVERED_NS) begin
      if (first != expected)
        fail($sformatf("%s: first codeword after the release is %0d, codeword 0 of superframe %0d is %0d",
                       what, first, superframe, expected));
    end else if (start_after_ns <= PHASE_SKIPPED_NS) begin
      if (first != expected_after)
        fail($sformatf("%s: first codeword after the release is %0d, codeword 0 of superframe %0d is %0d",
                       what, first, superframe + 1, expected_after));
    end else if (first == expected) begin
      note($sformatf("%s: superframe %0d, which starts %0.3f ns after the release, was delivered first",
                     what, superframe, start_after_ns));
    end else if (first == expected_after) begin
      note($sformatf("%s: superframe %0d, which starts %0.3f ns after the release, was skipped",
                     what, superframe, start_after_ns));
    end else begin
      fail($sformatf("%s: first codeword after the release is %0d, codeword 0 of superframe %0d or %0d is %0d or %0d",
                     what, first, superframe, superframe + 1, expected, expected_after));
    end

    // no realign request and no lock lost, so REALIGNS stays 0
    #(200.0);
    ahb_expect(REG_REALIGNS, 32'h0, what);
    check_lane_fault(32'h0, 32'hFF00_FF00, what);
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, what);
  endtask

  initial begin
    real lead_ns;
    wait (active_run == RUN_CORE_RESET_PHASE);
    wait_codewords(1, FIRST_CODEWORD_NS, "first codeword");
    check_first_delivered();
    wait_codewords(2, 2 * CODEWORD_NS, "traffic before the core resets");
    locate_markers();
    for (int step = 0; step <= $size(PHASE_NEAR_NS); step++) begin
      if (step < $size(PHASE_NEAR_NS))
        lead_ns = PHASE_NEAR_NS[step] + PHASE_JITTER_NS * random_fraction();
      else
        lead_ns = PHASE_FAR_NS + 10.0 * random_fraction();
      core_reset_before_start(lead_ns, $sformatf("core reset %0d", step));
    end
    wait_codewords(2, 2 * CODEWORD_NS + 200.0, "traffic after the core resets");
    check_counters("core reset near a superframe start");
    finish_run();
  end

  // CORE RESET IN EVERY CYCLE OF TWO CODEWORD PERIODS
  localparam int SWEEP_CYCLES = 128;
  localparam int SWEEP_STEP_SUPERFRAMES = 2;
  localparam int SWEEP_SUPERFRAMES = 270;
  localparam real SWEEP_LEAD_NS = 60.0;     // release before the earliest lane's superframe start
  localparam int SWEEP_SKEW [LANES] = '{4, 0, 7, 2, 8, 5, 1, 6};

  // Clean random codewords, every lane at 500 MHz, so that the lane words repeat their timing every
  // superframe of 514 core cycles
  function automatic void sweep_settings();
    pattern_lane_mask = '0;
    pattern_codeword = 0;
    pattern_word = 0;
    for (int n = 0; n < LANES; n++) begin
      built_offset[n] = SKEW_OFFSETS[n];
      built_skew[n] = SWEEP_SKEW[n];
    end
  endfunction

  // Every step releases the reset at the same core edge before a superframe start, two superframes
  // after the step before, so the traffic in each step's window is the same. Step k asserts the reset
  // in cycle k of its window, and the steps together cut that traffic in every cycle of the window.
  initial begin
    int earliest;
    int superframe;
    int expected;
    int first;
    int matched_before;
    int cuts_before;
    int cut;
    int cut_steps;
    longint window_cycle;
    longint offset;
    longint lead_in_offset;
    real start_ns;
    real limit;
    wait (active_run == RUN_CORE_RESET_SWEEP);
    wait_codewords(1, FIRST_CODEWORD_NS, "first codeword");
    wait_codewords(2, 2 * CODEWORD_NS, "traffic before the core resets");
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "before the core resets");
    locate_markers();
    earliest = earliest_lane();

    superframe = 0;
    while (word_time(earliest, marker_first[earliest] + 1 + superframe * SUPERFRAME_WORDS)
           < $realtime + SWEEP_LEAD_NS + (SWEEP_CYCLES + 8) * core_period)
      superframe++;
    lead_in_offset = -1;
    cut_steps = 0;

    // Step -1 is a lead-in, so that step 0 follows a release like every later step
    for (int step = -1; step < SWEEP_CYCLES; step++) begin
      cut = step < 0 ? 0 : step;
      start_ns = word_time(earliest, marker_first[earliest] + 1 + superframe * SUPERFRAME_WORDS);
      if (start_ns - SWEEP_LEAD_NS - (SWEEP_CYCLES + 5) * core_period < $realtime) begin
        fail($sformatf("step %0d: the window before superframe %0d has already begun", step, superframe));
        finish_run();
      end
      #(start_ns - SWEEP_LEAD_NS - (SWEEP_CYCLES + 5) * core_period - $realtime);
      @(posedge core_clk);
      #(0.3 * core_period);
      window_cycle = core_cycle;
      matched_before = matched;
      cuts_before = cut_codewords;
      repeat (cut) @(posedge core_clk);
      if (cut > 0)
        #(0.3 * core_period);
      core_rst_n = 1'b0;
      repeat (SWEEP_CYCLES + 4 - cut) @(posedge core_clk);
      #(0.3 * core_period);
      core_rst_n = 1'b1;
      if (step >= 0 && cut_codewords != cuts_before)
        cut_steps++;

      // the release comes 60 ns before the start, so codeword 0 of that superframe is delivered first
      expected = listed_superframe(superframe);
      if (expected < 0) begin
        fail($sformatf("case %s too short: superframe %0d is not listed", case_name, superframe));
        finish_run();
      end
      matched_before = matched;
      limit = start_ns + 2.0 * SUPERFRAME_NS;
      while (matched == matched_before) begin
        @(posedge core_clk);
        check_data_left("the first codeword after a core reset");
        if ($realtime > limit) begin
          fail($sformatf("step %0d: no codeword %0.0f ns after the release", step, $realtime - start_ns + SWEEP_LEAD_NS));
          finish_run();
        end
      end
      first = next_index - (matched - matched_before);
      if (first != expected)
        fail($sformatf("step %0d: first codeword after the release is %0d, codeword 0 of superframe %0d is %0d",
                       step, first, superframe, expected));

      // the same first beat in every step shows that the steps repeat one traffic pattern
      offset = first_beat_cycle - window_cycle;
      if (step < 0) begin
        lead_in_offset = offset;
        note($sformatf("lead-in: codeword %0d offered %0d cycles after the window opened", first, offset));
      end else if (offset != lead_in_offset) begin
        fail($sformatf("step %0d: codeword %0d offered %0d cycles after the window opened, the lead-in gave %0d",
                       step, first, offset, lead_in_offset));
      end
      superframe += SWEEP_STEP_SUPERFRAMES;
    end
    note($sformatf("%0d core resets, one in each cycle of a %0d-cycle window, %0d of them cut a leaving codeword",
                   SWEEP_CYCLES, SWEEP_CYCLES, cut_steps));

    wait_codewords(2, 2 * CODEWORD_NS + 200.0, "traffic after the core resets");
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "after the core resets");
    ahb_expect(REG_REALIGNS, 32'h0, "after the core resets");
    check_lane_fault(32'h0, 32'hFFFF_FFFF, "after the core resets");
    check_counters("core resets in every cycle");
    finish_run();
  end
