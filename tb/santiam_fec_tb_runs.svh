  // RUN HELPERS
  localparam real FIRST_CODEWORD_NS = 3000.0;
  localparam real RESUME_NS = 4000.0;
  localparam real CODEWORD_NS = 100.0;      // per codeword, with room for the marker slip
  localparam real EXHAUSTED_GRACE_NS = 600.0;
  localparam real PPM = 1.0e-6;

  real exhausted_ns = -1.0;

  function automatic real run_watchdog_ns(string name);
    case (name)
      "registers":    return 3000.0;
      "smoke":        return 5000.0;
      "false_marker": return 14000.0;
      "stalls":       return 18000.0;
      "core_clock_stop": return 26000.0;
      "hclk_idle_start",
      "lane_clock_idle_start": return 10000.0;
      "core_clock_idle_start": return 8000.0;
      "reset_alone",
      "reset_min",
      "skew",
      "lane_loss":    return 12000.0;
      "lock_loss_faults",
      "lost_clock_overflow": return 30000.0;
      default:        return 8000.0;
    endcase
  endfunction

  function automatic int requested(int count);
    return codeword_request > 0 ? codeword_request : count;
  endfunction

  // Lanes at the full skew budget share a phase with the earliest lane, so the ports see exactly 16 ns
  function automatic void align_skew_phases();
    int earliest = earliest_lane();
    int latest = latest_lane();
    for (int n = 0; n < LANES; n++)
      if (case_skew[n] + lane_extra_skew[n] == case_skew[latest] + lane_extra_skew[latest])
        lane_phase[n] = lane_phase[earliest];
  endfunction

  function automatic void check_data_left(string what);
    if (!any_lane_exhausted())
      return;
    if (exhausted_ns < 0.0)
      exhausted_ns = $realtime;
    if ($realtime - exhausted_ns > EXHAUSTED_GRACE_NS) begin
      fail($sformatf("case %s too short: lane data ran out while waiting for %s", case_name, what));
      finish_run();
    end
  endfunction

  task automatic wait_codewords(int count, real timeout_ns, string what);
    int start = matched;
    real limit = $realtime + timeout_ns;
    while (matched < start + count) begin
      @(posedge core_clk);
      check_data_left(what);
      if ($realtime > limit) begin
        fail($sformatf("%s: %0d of %0d codewords within %0.0f ns", what, matched - start, count, timeout_ns));
        finish_run();
      end
    end
  endtask

  // Returns once no codeword has left for quiet_ns
  task automatic wait_quiet(real quiet_ns, real timeout_ns, string what);
    int last = delivered;
    real since = $realtime;
    real limit = $realtime + timeout_ns;
    while ($realtime - since < quiet_ns) begin
      @(posedge core_clk);
      if (delivered != last || beat_count != 0) begin
        last = delivered;
        since = $realtime;
      end
      if ($realtime > limit) begin
        fail($sformatf("%s: codewords still leaving after %0.0f ns", what, timeout_ns));
        finish_run();
      end
    end
  endtask

  task automatic wait_resync(int earlier, real timeout_ns, string what);
    real limit = $realtime + timeout_ns;
    while (resyncs <= earlier) begin
      @(posedge core_clk);
      check_data_left(what);
      if ($realtime > limit) begin
        fail($sformatf("%s: output did not realign within %0.0f ns", what, timeout_ns));
        finish_run();
      end
    end
  endtask

  // Returns just after the core edge that takes the given beat
  task automatic wait_beat(int beat, string what);
    real limit = $realtime + 2000.0;
    do begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("%s: no codeword reached beat %0d", what, beat));
        finish_run();
      end
    end while (beat_count != beat + 1);
  endtask

  task automatic pulse_core_reset(real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_lane_reset(int lane_number, real length_ns);
    lane_rst_n[lane_number] = 1'b0;
    #(length_ns);
    lane_rst_n[lane_number] = 1'b1;
  endtask

  // Starts and ends in an hclk drive slot, so the caller can start an access in the first cycle
  task automatic pulse_hreset(int periods);
    ahb_align();
    hresetn = 1'b0;
    ahb_bus_idle();
    repeat (periods) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1)
        fail("hreadyout low while hresetn is low");
    end
    ahb_drive_slot();
    hresetn = 1'b1;
  endtask

  task automatic stop_lane_clock(int lane_number);
    lane_gate[lane_number] = 1'b0;
    #(lane_period[lane_number]);
  endtask

  // The gate drops that many rising edges, so the write pointer rests for one edge more
  task automatic skip_lane_edges(int lane_number, int edges);
    lane_gate[lane_number] = 1'b0;
    #(edges * lane_period[lane_number]);
    lane_gate[lane_number] = 1'b1;
  endtask

  task automatic restart_lane_clock(int lane_number);
    lane_gate[lane_number] = 1'b1;
    #(lane_period[lane_number]);
  endtask

  task automatic set_lane_ppm(real ppm);
    for (int n = 0; n < LANES; n++)
      lane_period[n] = lane_nominal_period / (1.0 + ppm * PPM);
  endtask

  // Counters are snapshots at most 40 hclk cycles old, so the bench allows the codewords of that window
  function automatic void check_counter(logic [31:0] value, real times [$], string name, string what);
    real now = $realtime;
    real oldest = now - (42.0 * hclk_period + 5.0);
    int low = 0;
    int high = 0;
    if (last_core_reset_ns > oldest)
      return;
    foreach (times[i]) begin
      if (times[i] <= oldest)
        low++;
      high++;
    end
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s: %s reads %0d, the port delivered %0d to %0d", what, name, value, low, high));
  endfunction

  task automatic check_counters(string what);
    logic [31:0] value;
    ahb_read(REG_CODEWORDS, value);
    check_counter(value, codeword_times, "CODEWORDS", what);
    ahb_read(REG_ERRORED, value);
    check_counter(value, errored_times, "ERRORED", what);
  endtask

  task automatic check_lane_fault(logic [31:0] must_set, logic [31:0] must_clear, string what);
    logic [31:0] value;
    ahb_read(REG_LANE_FAULT, value);
    if ((value & must_set) != must_set || (value & must_clear) != 0)
      fail($sformatf("%s: LANE_FAULT reads 0x%08h, bits 0x%08h must be set and 0x%08h clear",
                     what, value, must_set, must_clear));
  endtask

  // Reads a status register until it changes, which shows that the status crossing runs
  task automatic wait_status_change(logic [11:0] address, real timeout_ns, string what);
    logic [31:0] first;
    logic [31:0] value;
    real limit = $realtime + timeout_ns;
    ahb_read(address, first);
    do begin
      ahb_read(address, value);
      if ($realtime > limit) begin
        fail($sformatf("%s: register 0x%03h stayed at 0x%08h for %0.0f ns", what, address, first, timeout_ns));
        return;
      end
    end while (value == first);
  endtask

  task automatic check_first_delivered();
    if (case_first_delivered >= 0 && first_index != case_first_delivered)
      note($sformatf("first codeword delivered is %0d, the model's alignment predicts %0d",
                     first_index, case_first_delivered));
  endtask

  function automatic int current_word(int lane_number);
    return lane_edges[lane_number] - START_EDGES - lane_extra_skew[lane_number];
  endfunction

  // Each lane sends its next markers with a wrong sign
  function automatic void miss_markers(int count);
    for (int n = 0; n < LANES; n++) begin
      int word = current_word(n);
      damage_from[n] = word < marker_first[n] ? 0 : (word - marker_first[n]) / SUPERFRAME_WORDS + 1;
      damage_count[n] = count;
    end
  endfunction

  // Returns once every lane has sent its first intact marker after the missed ones
  task automatic wait_missed_markers(string what);
    bit passed;
    do begin
      @(posedge core_clk);
      check_data_left(what);
      passed = 1'b1;
      for (int n = 0; n < LANES; n++)
        if (current_word(n) <= marker_first[n] + (damage_from[n] + damage_count[n]) * SUPERFRAME_WORDS)
          passed = 1'b0;
    end while (!passed);
  endtask

  // All resets assert together. At minimum length they start from a random state and last 4 cycles each
  task automatic bring_up(bit minimum);
    real lane_hold = 4.0 * lane_period[0];
    align_skew_phases();
    clocks_on = 1'b1;
    #(minimum ? 20.0 : 2.0);
    ahb_align();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    for (int n = 0; n < LANES; n++)
      lane_rst_n[n] = 1'b0;

    if (minimum) begin
      #(4.0 * core_period);
      core_rst_n = 1'b1;
      checking = 1'b1;
      #(lane_hold - 4.0 * core_period);
      for (int n = 0; n < LANES; n++) begin
        lane_rst_n[n] = 1'b1;
        lane_stream_on[n] = 1'b1;
      end
      #(4.0 * hclk_period - lane_hold);
    end else begin
      #(8.0 * hclk_period);
      core_rst_n = 1'b1;
      checking = 1'b1;
      for (int n = 0; n < LANES; n++) begin
        lane_rst_n[n] = 1'b1;
        lane_stream_on[n] = 1'b1;
      end
    end
    hresetn = 1'b1;
    expect_first_cycle_read(REG_ID, ID_VALUE, "bring-up");
  endtask

  // SMOKE
  localparam int RELOCK_MARGIN = 60;        // bus words left before the earliest lock after the second reset

  initial begin
    int lock_first;
    int window_end;
    logic [31:0] value;
    wait (active_run == RUN_SMOKE);

    // Every lane is reset again halfway through the verification of its first marker. The hunt then
    // starts over, so no lane may lock within one superframe of that reset.
    lock_first = case_lock_word[0];
    for (int n = 1; n < LANES; n++)
      if (case_lock_word[n] < lock_first)
        lock_first = case_lock_word[n];
    if (lock_first < SUPERFRAME_WORDS) begin
      fail($sformatf("case %s gives no lock word a superframe after the start", case_name));
      finish_run();
    end
    wait (lane_edges[0] - START_EDGES >= lock_first - SUPERFRAME_WORDS / 2);
    for (int n = 0; n < LANES; n++)
      lane_rst_n[n] = 1'b0;
    #(4.0 * lane_nominal_period);
    for (int n = 0; n < LANES; n++)
      lane_rst_n[n] = 1'b1;
    window_end = lock_first + SUPERFRAME_WORDS - RELOCK_MARGIN;
    while (lane_edges[0] - START_EDGES < window_end) begin
      ahb_read(REG_LANE_STATUS, value);
      if (value[7:0] != 8'h00) begin
        fail($sformatf("LANE_STATUS 0x%08h: a lane reset during verification locked within a superframe", value));
        break;
      end
    end

    wait_codewords(1, FIRST_CODEWORD_NS, "first codeword");
    check_first_delivered();
    wait_codewords(requested(8), requested(8) * CODEWORD_NS, "smoke traffic");
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "smoke");
    ahb_expect(REG_LANE_FAULT, 32'h0, "smoke");
    ahb_expect(REG_DROPPED, 32'h0, "smoke");
    ahb_expect(REG_REALIGNS, 32'h0, "smoke");
    check_counters("smoke");

    // every lane clock stops at once, so each lane's own monitor must see its clock lost
    for (int n = 0; n < LANES; n++)
      lane_gate[n] = 1'b0;
    #(180.0);
    ahb_expect(REG_LANE_STATUS, 32'h0000_FF00, "every lane clock stopped");
    check_lane_fault(32'h00FF_0000, 32'h0000_00FF, "every lane clock stopped");
    finish_run();
  end

  // NOISY
  localparam int MISSED_MARKERS = 3;        // one fewer than unlocks a lane

  initial begin
    wait (active_run == RUN_NOISY);
    wait_codewords(1, FIRST_CODEWORD_NS, "first codeword");
    check_first_delivered();

    // Every lane misses three markers in a row and must stay locked, with its traffic in order
    locate_markers();
    miss_markers(MISSED_MARKERS);
    wait_codewords(requested(38), requested(38) * CODEWORD_NS, "noisy traffic");
    wait_missed_markers("the marker after three missed ones");
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "three markers missed");
    ahb_expect(REG_LANE_FAULT, 32'h0, "noisy");
    check_counters("noisy");
    finish_run();
  end

  // WORKLOAD
  initial begin
    int count;
    wait (active_run == RUN_WORKLOAD);
    count = requested(40);
    wait_codewords(1, FIRST_CODEWORD_NS, "first codeword");
    check_first_delivered();

    measuring = 1'b1;
    $display("FIGURE workload_start_ns %0.0f", $realtime);
    wait_codewords(count, count * CODEWORD_NS, "sustained traffic");
    measuring = 1'b0;
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    report_throughput();

    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "workload");
    ahb_expect(REG_LANE_FAULT, 32'h0, "workload");
    ahb_expect(REG_DROPPED, 32'h0, "workload");
    check_counters("workload");
    finish_run();
  end

  // RESETS ALONE
  initial begin
    int lane_number;
    int earlier;
    real release_ns;
    logic [31:0] value;
    wait (active_run == RUN_RESET_ALONE);
    wait_codewords(3, FIRST_CODEWORD_NS, "traffic before the resets");

    // hresetn, with traffic running on
    wait_beat(30, "hresetn");
    pulse_hreset(4);
    expect_first_cycle_read(REG_ID, ID_VALUE, "hresetn");
    ahb_expect(REG_CONTROL, CONTROL_RESET, "hresetn");
    ahb_expect(REG_DEGRADE, 32'h0, "hresetn");
    ahb_expect(REG_WEIGHTS, WEIGHTS_RESET, "hresetn");
    #(120.0);
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "status after hresetn");
    check_counters("counters after hresetn");
    wait_codewords(2, 2 * CODEWORD_NS + 200.0, "traffic after hresetn");

    // core reset in the middle of a codeword
    wait_beat(20, "core reset");
    #(0.3 * core_period);
    earlier = cut_codewords;
    pulse_core_reset(4.0 * core_period);
    release_ns = $realtime;
    if (cut_codewords != earlier + 1)
      fail("core reset did not cut the codeword that was leaving");
    #(150.0);
    ahb_expect_masked(REG_LANE_STATUS, 32'h0000_00FF, 32'h0000_00FF, "lanes stay locked over a core reset");
    ahb_expect(REG_CONTROL, CONTROL_RESET, "core reset");
    ahb_expect(REG_WEIGHTS, WEIGHTS_RESET, "core reset");
    wait_codewords(1, 1500.0, "first codeword after core reset");
    note($sformatf("first codeword after core reset ends %0.0f ns after the release", $realtime - release_ns));
    #(200.0);
    check_lane_fault(32'h0, 32'hFFFF_FFFF, "core reset");
    check_counters("core reset");
    wait_codewords(2, 2 * CODEWORD_NS + 200.0, "traffic after core reset");

    // lane reset
    lane_number = random_range(0, LANES - 1);
    earlier = resyncs;
    resync_allowed = 1'b1;
    #(random_range(0, 300) * 0.1);
    pulse_lane_reset(lane_number, 4.0 * lane_period[lane_number]);
    #(150.0);
    ahb_read(REG_LANE_STATUS, value);
    if (value[lane_number] !== 1'b0)
      fail($sformatf("LANE_STATUS 0x%08h still shows lane %0d locked after its reset", value, lane_number));
    wait_resync(earlier, RESUME_NS, "lane reset");
    resync_allowed = 1'b0;
    check_lane_fault(32'h1 << (24 + lane_number), 32'h0000_00FF, "lane reset");
    ahb_write(REG_LANE_FAULT, 32'h1 << (24 + lane_number));
    check_lane_fault(32'h0, 32'h1 << (24 + lane_number), "lock-lost bit written with 1");
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "after lane reset");
    wait_codewords(2, 2 * CODEWORD_NS + 200.0, "traffic after lane reset");
    finish_run();
  end

  // MINIMUM RESETS AND SWEEPS
  localparam int HRESET_STEPS = 12;
  localparam int CORE_STEPS = 16;

  initial begin
    logic [31:0] flags;
    wait (active_run == RUN_RESET_MIN);
    wait_codewords(3, FIRST_CODEWORD_NS, "traffic after minimum resets together");
    check_first_delivered();

    // hresetn across the configuration and status crossings
    for (int step = 0; step < HRESET_STEPS; step++) begin
      ahb_write(REG_DEGRADE, 32'h0);
      repeat (step) @(posedge hclk);
      #(0.2 + 0.55 * (step % 4));
      hresetn = 1'b0;
      #(4.0 * hclk_period);
      hresetn = 1'b1;
      expect_first_cycle_read(REG_ID, ID_VALUE, $sformatf("hresetn sweep step %0d", step));
    end
    ahb_expect(REG_WEIGHTS, WEIGHTS_RESET, "after hresetn sweep");
    wait_status_change(REG_CODEWORDS, 400.0, "status crossing after hresetn sweep");
    check_counters("after hresetn sweep");

    // core reset across the configuration crossing and lane words, with a lane reset in each of the first eight steps
    variant_switch_allowed = 1'b1;
    for (int step = 0; step < CORE_STEPS; step++) begin
      flags = (step % 2 == 1) ? 32'(case_degrade_mask) : 32'h0;
      ahb_write(REG_DEGRADE, flags);
      repeat (step) @(posedge core_clk);
      #(0.3 * core_period);
      if (step < LANES) begin
        real wait_ns = lane_last_rise[step] + lane_period[step] + 0.25 * step - $realtime;
        if (wait_ns > 0.0)
          #(wait_ns);
        lane_rst_n[step] = 1'b0;
      end
      pulse_core_reset(4.0 * core_period);
      if (step < LANES) begin
        #(4.0 * lane_period[step] - 4.0 * core_period);
        lane_rst_n[step] = 1'b1;
      end
      #(3.0);
    end
    ahb_expect(REG_DEGRADE, 32'(case_degrade_mask), "after core reset sweep");

    // every codeword filled before the last core reset is gone, so all that follow are clamped
    current_variant = 0;
    variant_switch_allowed = 1'b0;
    wait_codewords(requested(8), RESUME_NS + requested(8) * CODEWORD_NS, "traffic after core reset sweep");
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "after core reset sweep");
    check_counters("after core reset sweep");
    finish_run();
  end

  // DEGRADE AND ENABLE
  localparam int  ENABLE_DRAIN = 8;         // 4 channel slots, 2 payload buffers and the crossing
  localparam real ENABLE_QUIET_NS = 300.0;
  localparam real ENABLE_OFF_NS = 600.0;

  initial begin
    int written;
    wait (active_run == RUN_DEGRADE);
    ahb_write(REG_DEGRADE, 32'(case_degrade_mask));
    ahb_expect(REG_DEGRADE, 32'(case_degrade_mask), "degrade");
    wait_codewords(1, FIRST_CODEWORD_NS, "first codeword");
    wait_codewords(7, 7 * CODEWORD_NS, "clamped traffic");

    // the flag is cleared in the middle of a codeword
    variant_switch_allowed = 1'b1;
    wait_beat(25, "degrade change");
    ahb_write(REG_DEGRADE, 32'h0);
    written = matched;
    wait_codewords(requested(12), requested(12) * CODEWORD_NS, "traffic after clearing DEGRADE");
    if (!variant_switched)
      fail("no codeword matched the unclamped expectation after DEGRADE was cleared");
    else if (switch_matched - written > 7)
      fail($sformatf("%0d codewords still clamped after DEGRADE was cleared", switch_matched - written));
    check_counters("degrade");
    variant_switch_allowed = 1'b0;

    // ENABLE cleared in the middle of a codeword
    wait_beat(25, "ENABLE cleared");
    ahb_write(REG_CONTROL, 32'h0);
    written = delivered;
    wait_quiet(ENABLE_QUIET_NS, 1500.0, "ENABLE cleared");
    note($sformatf("%0d codewords left after ENABLE was cleared", delivered - written));
    if (delivered - written > ENABLE_DRAIN)
      fail($sformatf("%0d codewords left after ENABLE was cleared, at most %0d fit in the block",
                     delivered - written, ENABLE_DRAIN));
    written = delivered;
    #(ENABLE_OFF_NS);
    if (delivered != written || beat_count != 0)
      fail("a codeword left while ENABLE was clear");

    // Filling resumes at a common superframe start. Any later codeword is taken here, so that a wrong
    // restart fails once and the traffic after it is still checked in order.
    gap_allowance = codeword_total;
    ahb_write(REG_CONTROL, 32'h1);
    wait_codewords(1, 1500.0, "first codeword after ENABLE is set");
    if (!superframe_start[last_index])
      fail($sformatf("filling resumed at codeword %0d after ENABLE was set, which does not start a superframe",
                     last_index));
    gap_allowance = 0;
    wait_codewords(2, 2 * CODEWORD_NS + 200.0, "traffic after ENABLE is set");
    ahb_expect(REG_DROPPED, 32'h0, "ENABLE");
    ahb_expect(REG_LANE_FAULT, 32'h0, "ENABLE");
    check_counters("ENABLE");
    finish_run();
  end

  // LANE CLOCK LOSS
  initial begin
    int healthy;
    int latest;
    int earlier;
    logic [31:0] value;
    wait (active_run == RUN_LANE_LOSS);
    wait_codewords(1, FIRST_CODEWORD_NS, "first codeword");
    latest = latest_lane();
    healthy = (latest + 4) % LANES;

    // a lane clock stops in the middle of a superframe and returns
    earlier = resyncs;
    resync_allowed = 1'b1;
    #(random_range(0, 200) * 1.0);
    stop_lane_clock(healthy);
    #(180.0);
    ahb_read(REG_LANE_STATUS, value);
    if (value[8 + healthy] !== 1'b1 || value[healthy] !== 1'b0)
      fail($sformatf("LANE_STATUS 0x%08h does not show lane %0d clock lost and unlocked", value, healthy));
    check_lane_fault(32'h1 << (16 + healthy), 32'h0000_00FF, "lane clock stopped");
    #(70.0);
    restart_lane_clock(healthy);
    wait_resync(earlier, RESUME_NS, "lane clock restart");
    check_lane_fault(32'h1 << (16 + healthy), 32'h0000_00FF, "after lane clock restart");

    // LANE_FAULT clears only where a 1 is written
    ahb_write(REG_LANE_FAULT, 32'h0);
    check_lane_fault(32'h1 << (16 + healthy), 32'h0, "LANE_FAULT written with 0");
    ahb_write(REG_LANE_FAULT, 32'h1 << (16 + healthy));
    check_lane_fault(32'h0, 32'h1 << (16 + healthy), "clock-lost bit written with 1");
    ahb_write(REG_LANE_FAULT, 32'hFFFF_FFFF);
    check_lane_fault(32'h0, 32'hFFFF_FFFF, "LANE_FAULT written with ones");
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "after lane clock restart");
    wait_codewords(2, 2 * CODEWORD_NS + 200.0, "traffic after lane clock restart");

    // the latest lane at the full skew stops, is reset while stopped, and returns
    earlier = resyncs;
    #(random_range(0, 200) * 1.0);
    stop_lane_clock(latest);
    #(40.0);
    pulse_lane_reset(latest, 4.0 * lane_nominal_period);
    #(150.0);
    check_lane_fault(32'h1 << (16 + latest), 32'h0000_00FF, "latest lane stopped and reset");
    restart_lane_clock(latest);

    // The reset acts at the first edges of the restarted clock, and a new lock takes a superframe
    #(150.0);
    ahb_read(REG_LANE_STATUS, value);
    if (value[latest] !== 1'b0)
      fail($sformatf("LANE_STATUS 0x%08h shows lane %0d locked after a reset held over its clock stop",
                     value, latest));
    wait_resync(earlier, RESUME_NS, "latest lane restart");
    resync_allowed = 1'b0;
    check_lane_fault((32'h1 << (16 + latest)) | (32'h1 << (24 + latest)), 32'h0000_00FF, "after latest lane restart");
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "after latest lane restart");
    wait_codewords(2, 2 * CODEWORD_NS + 200.0, "traffic after latest lane restart");
    finish_run();
  end

  // RELOCK AFTER A REALIGN REQUEST
  localparam int RELOCK_SLACK_HCLK = 48;    // snapshot age of 40 cycles, a read and the lock crossing
  localparam int SKEW_WORDS = 8;            // port skew between lanes

  // An expired alignment window sends its request at least 32 core cycles after the superframe
  // start that opened it, and the lanes' markers lie within the port skew of each other. Each
  // lane's first marker after the request is therefore the one after its last marker 8 words
  // before the lanes read unlocked. The lane skips its rejected offset there, finds the marker a
  // superframe later and verifies it for one more, so it relocks at its third marker from there.
  // A marker pattern in the payload while a lane hunts can start a false verification, so such a
  // lane is left out.
  task automatic check_relock(logic [7:0] lanes, real timeout_ns, string what);
    logic [31:0] value;
    logic [7:0]  pending;
    int          relock_word [LANES];
    int          seen_word [LANES];
    int          slack_words;
    real         limit = $realtime + timeout_ns;
    real         dropped_ns;
    int          nearest = SUPERFRAME_WORDS;
    int          farthest = -SUPERFRAME_WORDS;

    do begin
      ahb_read(REG_LANE_STATUS, value);
      if ($realtime > limit) begin
        fail($sformatf("%s: LANE_STATUS 0x%08h, lanes 0x%02h never read unlocked together", what, value, lanes));
        return;
      end
    end while ((value[7:0] & lanes) != 8'h00);
    dropped_ns = $realtime;
    for (int n = 0; n < LANES; n++) begin
      int passed = (current_word(n) - SKEW_WORDS - marker_first[n]) / SUPERFRAME_WORDS;
      relock_word[n] = marker_first[n] + (passed + 3) * SUPERFRAME_WORDS;
    end

    pending = lanes;
    limit = $realtime + timeout_ns;
    while (pending != 8'h00) begin
      ahb_read(REG_LANE_STATUS, value);
      for (int n = 0; n < LANES; n++)
        if (pending[n] && value[n]) begin
          seen_word[n] = current_word(n);
          pending[n] = 1'b0;
        end
      if (pending != 8'h00 && $realtime > limit) begin
        fail($sformatf("%s: lanes 0x%02h not locked again within %0.0f ns", what, pending, timeout_ns));
        return;
      end
    end

    // The lock reaches the status a few words after the marker, and the snapshot adds its age
    for (int n = 0; n < LANES; n++) begin
      if (!lanes[n])
        continue;
      slack_words = int'(RELOCK_SLACK_HCLK * hclk_period / lane_period[n]) + 4;
      if (foreign_marker(n, relock_word[n] - 2 * SUPERFRAME_WORDS, relock_word[n] - SUPERFRAME_WORDS)) begin
        note($sformatf("%s: lane %0d has a marker pattern in its payload while it hunts and is not timed",
                       what, n));
        continue;
      end
      if (seen_word[n] <= relock_word[n])
        fail($sformatf("%s: lane %0d read locked at its word %0d, before its third marker after the request at %0d",
                       what, n, seen_word[n], relock_word[n]));
      else if (seen_word[n] > relock_word[n] + slack_words)
        fail($sformatf("%s: lane %0d read locked at its word %0d, %0d words after its third marker after the request",
                       what, n, seen_word[n], seen_word[n] - relock_word[n]));
      if (seen_word[n] - relock_word[n] < nearest)
        nearest = seen_word[n] - relock_word[n];
      if (seen_word[n] - relock_word[n] > farthest)
        farthest = seen_word[n] - relock_word[n];
    end
    note($sformatf("%s: lanes read locked %0d to %0d words after their third marker, %0.0f ns after the drop",
                   what, nearest, farthest, $realtime - dropped_ns));
  endtask

  // SKEW, LANE CLOCK OFFSET AND SHORT STOPS
  localparam int  SHORT_STOPS = 8;          // 40 words lost, more than the buffer holds
  localparam int  SHORT_STOP_EDGES = 5;     // pointer rests 12 core cycles
  localparam real SHORT_STOP_GAP = 3.0;

  // The stops run in their own process, so that the relock check can read the status meanwhile
  bit short_stops_started = 1'b0;
  bit short_stops_ended = 1'b0;
  int short_stop_lane;

  initial begin
    wait (short_stops_started);
    repeat (SHORT_STOPS) begin
      skip_lane_edges(short_stop_lane, SHORT_STOP_EDGES);
      #(SHORT_STOP_GAP * lane_period[short_stop_lane]);
    end
    short_stops_ended = 1'b1;
  end

  initial begin
    int latest;
    int earlier;
    logic [31:0] value;
    wait (active_run == RUN_SKEW);
    wait_codewords(1, FIRST_CODEWORD_NS, "first codeword");
    check_first_delivered();
    wait_codewords(7, 7 * CODEWORD_NS, "traffic at +3800 ppm");
    set_lane_ppm(-3800.0);
    wait_codewords(requested(10), requested(10) * CODEWORD_NS, "traffic at -3800 ppm");
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "skew");
    ahb_expect(REG_LANE_FAULT, 32'h0, "skew");
    ahb_expect(REG_REALIGNS, 32'h0, "skew");
    check_counters("skew");

    // Short stops of the latest lane stall the lockstep pops while the other lanes keep writing. Each
    // stop is shorter than a lost clock, so the buffer of every other lane must overflow. The latest lane
    // then frames on a shifted word count, and the other lanes' relock after the realign request is timed.
    latest = latest_lane();
    earlier = resyncs;
    resync_allowed = 1'b1;
    tolerate_garbled = 1'b1;
    locate_markers();
    short_stop_lane = latest;
    short_stops_started = 1'b1;
    check_relock(8'hFF & ~(8'h1 << latest), RESUME_NS, "realignment after the short stops");
    wait (short_stops_ended);
    check_lane_fault(32'h0000_00FF & ~(32'h1 << latest), (32'h1 << latest) | (32'h1 << (16 + latest)),
                     "short stops of the latest lane");
    wait_resync(earlier, RESUME_NS, "short stops of the latest lane");
    tolerate_garbled = 1'b0;
    resync_allowed = 1'b0;
    note($sformatf("%0d codewords garbled by the short stops", garbled));
    ahb_read(REG_REALIGNS, value);
    if (value == 0)
      fail("REALIGNS reads 0 after the lanes lost their common superframe start");
    note($sformatf("REALIGNS reads %0d", value));
    wait_codewords(2, 2 * CODEWORD_NS + 200.0, "traffic after short stops");
    check_counters("short stops");

    // A core reset clears the realign request toggle, and the lanes must not take that as a request
    ahb_write(REG_LANE_FAULT, 32'hFFFF_FFFF);
    check_lane_fault(32'h0, 32'hFFFF_FFFF, "LANE_FAULT written with ones");
    wait_beat(20, "core reset after the realignment");
    #(0.3 * core_period);
    pulse_core_reset(4.0 * core_period);
    wait_codewords(1, 1500.0, "first codeword after a core reset that follows a realignment");
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "core reset after a realignment");
    check_lane_fault(32'h0, 32'hFF00_0000, "core reset after a realignment");
    ahb_expect(REG_REALIGNS, 32'h0, "core reset after a realignment");
    finish_run();
  end

  // PAYLOAD BACKPRESSURE
  initial begin
    int gaps_before;
    logic [31:0] dropped;
    real release_ns;
    wait (active_run == RUN_BACKPRESSURE);
    wait_codewords(2, FIRST_CODEWORD_NS, "first codewords");

    ready_percent = 85;
    wait_codewords(8, 8 * 2 * CODEWORD_NS, "traffic with random pay_ready");
    ready_percent = 100;

    // a 33-cycle stall every 10 codewords must lose nothing
    gaps_before = gaps_total;
    stall_length = 33;
    stall_beat = 20;
    stall_every = 10;
    wait_codewords(20, 20 * CODEWORD_NS, "traffic with 33-cycle stalls");
    stall_every = 0;
    if (gaps_total != gaps_before)
      fail($sformatf("%0d codewords lost with 33-cycle stalls", gaps_total - gaps_before));

    // a 300-cycle stall drops whole codewords
    gaps_before = gaps_total;
    wait_beat(10, "long stall");
    stall_remaining = 300;
    wait_codewords(6, 300.0 + 6 * CODEWORD_NS + 400.0, "traffic after the 300-cycle stall");
    if (gaps_total == gaps_before)
      fail("no codeword dropped over a 300-cycle stall with two payload buffers");
    #(200.0);
    ahb_read(REG_DROPPED, dropped);
    if (int'(dropped) != gaps_total)
      fail($sformatf("DROPPED reads %0d, %0d codewords missing at the port", dropped, gaps_total));
    ahb_expect(REG_LANE_FAULT, 32'h0, "backpressure");
    check_counters("backpressure");

    // the status registers read their reset values after hresetn, then show the core's counts again
    pulse_hreset(4);
    release_ns = $realtime;
    expect_first_cycle_read(REG_DROPPED, 32'h0, "DROPPED in the first cycle after hresetn");
    check_one_snapshot(release_ns, gaps_total);
    finish_run();
  end

  // DROPPED and CODEWORDS, read alternately from the release, must leave their reset values in the same
  // snapshot and within 40 hclk cycles. Both counts are non-zero in the core here.
  task automatic check_one_snapshot(real release_ns, int dropped_expected);
    logic [31:0] value;
    bit dropped_shown = 1'b0;
    bit codewords_shown = 1'b0;
    bit read_dropped = 1'b0;
    int cycles = 0;
    while (!(dropped_shown && codewords_shown) && cycles < 40) begin
      if (read_dropped) begin
        ahb_read_next(REG_DROPPED, value);
        cycles = int'(($realtime - release_ns) / hclk_period);
        if (value != 0) begin
          dropped_shown = 1'b1;
          if (int'(value) != dropped_expected)
            fail($sformatf("DROPPED reads %0d after hresetn, %0d codewords missing at the port",
                           value, dropped_expected));
        end else if (codewords_shown)
          fail($sformatf("DROPPED still reads 0 %0d hclk cycles after hresetn, after CODEWORDS showed its count",
                         cycles));
      end else begin
        ahb_read_next(REG_CODEWORDS, value);
        cycles = int'(($realtime - release_ns) / hclk_period);
        if (value != 0)
          codewords_shown = 1'b1;
        else if (dropped_shown)
          fail($sformatf("CODEWORDS still reads 0 %0d hclk cycles after hresetn, after DROPPED showed its count",
                         cycles));
      end
      read_dropped = !read_dropped;
    end
    if (!dropped_shown || !codewords_shown || cycles > 40)
      fail($sformatf("DROPPED and CODEWORDS %s their counts %0d hclk cycles after hresetn, 40 at most",
                     dropped_shown && codewords_shown ? string'("show") : string'("do not yet show"), cycles));
    else
      note($sformatf("DROPPED and CODEWORDS show their counts %0d hclk cycles after hresetn", cycles));
  endtask

  // REGISTERS
  initial begin
    logic [31:0] data;
    logic [11:0] read_only [5] = '{REG_LANE_STATUS, REG_CODEWORDS, REG_ERRORED, REG_DROPPED, REG_REALIGNS};
    logic [11:0] unmapped [5] = '{12'h028, 12'h02C, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] misaligned_address [4] = '{12'h00D, 12'h00E, 12'h00F, 12'h001};
    logic [2:0]  wrong_size [4] = '{HSIZE_BYTE, HSIZE_HALF, HSIZE_DOUBLE, 3'b111};
    wait (active_run == RUN_REGISTERS);
    #(200.0);

    // reset values
    ahb_expect(REG_ID, ID_VALUE, "reset value");
    if (ahb_waits != 0)
      fail($sformatf("read of ID took %0d wait states", ahb_waits));
    ahb_expect(REG_CONTROL, CONTROL_RESET, "reset value");
    ahb_expect(REG_DEGRADE, 32'h0, "reset value");
    ahb_expect(REG_WEIGHTS, WEIGHTS_RESET, "reset value");
    ahb_expect(REG_LANE_STATUS, 32'h0, "reset value");
    ahb_expect(REG_LANE_FAULT, 32'h0, "reset value");
    ahb_expect(REG_CODEWORDS, 32'h0, "reset value");
    ahb_expect(REG_ERRORED, 32'h0, "reset value");
    ahb_expect(REG_DROPPED, 32'h0, "reset value");
    ahb_expect(REG_REALIGNS, 32'h0, "reset value");

    // read and write
    ahb_write(REG_CONTROL, 32'h0);
    if (ahb_waits != 0)
      fail($sformatf("write of CONTROL took %0d wait states", ahb_waits));
    ahb_expect(REG_CONTROL, 32'h0, "read back");
    ahb_write(REG_CONTROL, 32'h1);
    ahb_expect(REG_CONTROL, 32'h1, "read back");
    ahb_write(REG_DEGRADE, 32'hA5);
    ahb_expect(REG_DEGRADE, 32'hA5, "read back");
    ahb_write(REG_DEGRADE, 32'h5A);
    ahb_expect(REG_DEGRADE, 32'h5A, "read back");
    ahb_write(REG_WEIGHTS, 32'h0000_7531);
    ahb_expect(REG_WEIGHTS, 32'h0000_7531, "read back");
    ahb_write_then_read(REG_WEIGHTS, 32'h0000_1246, data);
    if (data !== 32'h0000_1246)
      fail($sformatf("read in the data phase of a WEIGHTS write gives 0x%08h, expected 0x00001246", data));
    ahb_write(REG_WEIGHTS, 32'hFFFF_FFFF);
    ahb_expect_masked(REG_WEIGHTS, 32'h0000_7777, 32'h0000_7777, "all ones");
    ahb_write(REG_DEGRADE, 32'hFFFF_FFFF);
    ahb_expect_masked(REG_DEGRADE, 32'h0000_00FF, 32'h0000_00FF, "all ones");
    ahb_write(REG_WEIGHTS, 32'h0000_2111);
    ahb_write(REG_DEGRADE, 32'h3C);

    // read-only, write-one-to-clear and unmapped
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, ID_VALUE, "write to read-only");
    foreach (read_only[i]) begin
      ahb_write(read_only[i], 32'hFFFF_FFFF);
      ahb_expect(read_only[i], 32'h0, "write to read-only");
    end
    ahb_write(REG_LANE_FAULT, 32'hFFFF_FFFF);
    ahb_expect(REG_LANE_FAULT, 32'h0, "ones written to a clear LANE_FAULT");
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      ahb_expect(unmapped[i], 32'h0, "unmapped address");
    end
    ahb_expect(REG_WEIGHTS, 32'h0000_2111, "after unmapped writes");

    // ERROR responses change nothing
    foreach (wrong_size[i]) begin
      ahb_expect_error(1'b1, REG_WEIGHTS, wrong_size[i], 32'h0000_0666);
      ahb_expect_error(1'b0, REG_WEIGHTS, wrong_size[i], 32'h0);
    end
    foreach (misaligned_address[i]) begin
      ahb_expect_error(1'b1, misaligned_address[i], HSIZE_WORD, 32'h0000_0666);
      ahb_expect_error(1'b0, misaligned_address[i], HSIZE_WORD, 32'h0);
    end
    ahb_expect(REG_WEIGHTS, 32'h0000_2111, "after ERROR responses");
    ahb_expect(REG_CONTROL, 32'h1, "after ERROR responses");

    // cycles that start no access
    ahb_non_access(1'b0, HTRANS_NONSEQ, 1'b1, REG_WEIGHTS, 32'h0000_0333);
    ahb_non_access(1'b1, HTRANS_IDLE, 1'b1, REG_WEIGHTS, 32'h0000_0333);
    ahb_non_access(1'b1, HTRANS_BUSY, 1'b1, REG_WEIGHTS, 32'h0000_0333);
    ahb_non_access(1'b1, HTRANS_NONSEQ, 1'b0, REG_WEIGHTS, 32'h0000_0333);
    ahb_expect(REG_WEIGHTS, 32'h0000_2111, "after cycles without a transfer");

    // a write captured just before hresetn asserts is discarded
    ahb_write(REG_CONTROL, 32'h0);
    ahb_align();
    ahb_address_phase(1'b1, REG_WEIGHTS, HSIZE_WORD);
    @(posedge hclk);
    if (ahb_hready !== 1'b1)
      fail("WEIGHTS write not taken before hresetn");
    ahb_drive_slot();
    hresetn = 1'b0;
    ahb_bus_idle();
    ahb_hwdata = 32'h0000_0777;
    repeat (4) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1)
        fail("hreadyout low while hresetn is low");
    end
    ahb_drive_slot();
    hresetn = 1'b1;
    expect_first_cycle_read(REG_WEIGHTS, WEIGHTS_RESET, "write pending at hresetn");
    ahb_expect(REG_CONTROL, CONTROL_RESET, "after hresetn");
    ahb_expect(REG_DEGRADE, 32'h0, "after hresetn");

    // a write in the first cycle after hresetn lands
    pulse_hreset(4);
    ahb_request(REQUEST_ACCESS, 1'b0, 1'b1, REG_WEIGHTS, HSIZE_WORD, 32'h0000_3111, EXPECT_NOTHING, '0, '0, "");
    if (response_error)
      fail("write in the first cycle after hresetn got ERROR");
    note($sformatf("write in the first cycle after hresetn took %0d wait states", ahb_waits));
    ahb_expect(REG_WEIGHTS, 32'h0000_3111, "write in the first cycle after hresetn");
    ahb_expect(REG_ID, ID_VALUE, "after hresetn");
    finish_run();
  end

  // FALSE MARKER
  initial begin
    logic [31:0] realigns;
    wait (active_run == RUN_FALSE_MARKER);
    wait_codewords(1, 12000.0, "first decodable codeword");
    tolerate_misaligned = 1'b0;
    note($sformatf("%0d errored codewords before the first match, at codeword %0d", misaligned, first_index));
    check_first_delivered();
    wait_codewords(requested(8), requested(8) * CODEWORD_NS, "repeated codeword");
    ahb_read(REG_REALIGNS, realigns);
    note($sformatf("REALIGNS reads %0d, the model predicts %0d", realigns, case_realign_requests));
    if (case_realign_requests > 0 && realigns == 0)
      fail("REALIGNS reads 0 after a false marker lock");
    check_counters("false marker");
    finish_run();
  end

  // WEIGHTS
  initial begin
    wait (active_run == RUN_WEIGHTS);
    ahb_write(REG_WEIGHTS, case_weights);
    ahb_expect(REG_WEIGHTS, case_weights, "weights");
    wait_codewords(1, FIRST_CODEWORD_NS, "first codeword");
    wait_codewords(4, 4 * CODEWORD_NS, "traffic under WEIGHTS");

    // the core takes the weights again after its own reset
    wait_beat(15, "core reset under WEIGHTS");
    #(0.3 * core_period);
    pulse_core_reset(4.0 * core_period);
    ahb_expect(REG_WEIGHTS, case_weights, "WEIGHTS kept over a core reset");
    wait_codewords(requested(6), 1500.0 + requested(6) * CODEWORD_NS, "traffic after core reset");
    check_counters("weights");
    finish_run();
  end
