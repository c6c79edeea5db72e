  // POWER-UP WITH A STANDING CLOCK
  localparam int  POWER_UP_SUPERFRAMES = 16;
  localparam real POWER_UP_RESET_NS = 0.01;         // resets fall this long after power-up
  localparam real POWER_UP_HOLD_NS = 12.0;
  localparam real POWER_UP_HOLD_SPREAD_NS = 40.0;
  localparam real POWER_UP_RELEASE_SPREAD_NS = 60.0;
  localparam int  POWER_UP_RESETS = LANES + 2;      // the lanes, then core_rst_n and hresetn
  localparam int  STANDING_LANE = 5;
  localparam real HCLK_STAND_NS = 3000.0;
  localparam real LANE_STAND_NS = 2400.0;
  localparam real CORE_STAND_NS = 1500.0;
  localparam real STATUS_READ_GAP_NS = 200.0;
  localparam int  POWER_UP_CODEWORDS = 8;

  localparam logic [31:0] STANDING_LANE_FAULTS = 32'h0101_0101 << STANDING_LANE;

  function automatic bit power_up_run(run_type run);
    return run == RUN_HCLK_IDLE_START || run == RUN_LANE_CLOCK_IDLE_START || run == RUN_CORE_CLOCK_IDLE_START;
  endfunction

  // Clean random codewords with random skews and offsets, and one clock that stands from power-up
  function automatic void setup_power_up_run(string name);
    run_case = name;
    pattern_lane_mask = '0;
    pattern_codeword = 0;
    pattern_word = 0;
    for (int n = 0; n < LANES; n++) begin
      built_offset[n] = random_range(0, 15);
      built_skew[n] = random_range(0, SKEW_WORDS);
    end
    case (name)
      "hclk_idle_start": begin
        selected_run = RUN_HCLK_IDLE_START;
        hclk_held = 1'b1;
      end
      "lane_clock_idle_start": begin
        selected_run = RUN_LANE_CLOCK_IDLE_START;
        lane_gate[STANDING_LANE] = 1'b0;
      end
      default: begin
        selected_run = RUN_CORE_CLOCK_IDLE_START;
        core_clock_running = 1'b0;
      end
    endcase
  endfunction

  // A flip-flop whose clock stands keeps the value that it powered up with, which its synchronous
  // reset cannot clear. The power-up runs start with every flip-flop and memory bit at 1, which the
  // simulator sets before time 0 (+verilator+rand+reset+1, as the bench's make file gives these runs).
  // Among them are the configuration crossing's request, acknowledge and snapshot, and lane 5's lock
  // and alternate flags. The registered payload port shows that start before the resets fall.
  function automatic bit power_up_state_held();
    return pay_valid === 1'b1 && pay_last === 1'b1 && pay_data === {64{1'b1}};
  endfunction

  function automatic void release_power_up_reset(int which);
    if (which == LANES) begin
      core_rst_n = 1'b1;
    end else if (which == LANES + 1) begin
      hresetn = 1'b1;
    end else begin
      lane_rst_n[which] = 1'b1;
    end
  endfunction

  function automatic string power_up_reset_name(int which);
    if (which == LANES)
      return "core_rst_n";
    if (which == LANES + 1)
      return "hresetn";
    return $sformatf("lane%0d_rst_n", which);
  endfunction

  // Every reset falls 10 ps after power-up, and they rise one after another in random order. The lines
  // send from power-up, so the lane skew at the ports does not depend on the order.
  task automatic power_up();
    real hold_ns;
    real elapsed_ns;
    real release_ns [POWER_UP_RESETS];
    bit  released [POWER_UP_RESETS];
    int  next;
    string order;
    align_skew_phases();
    for (int n = 0; n < LANES; n++)
      lane_stream_on[n] = 1'b1;
    clocks_on = 1'b1;

    #(POWER_UP_RESET_NS / 2.0);
    if (!power_up_state_held())
      fail($sformatf("the run did not start from all ones: pay_valid %b, pay_last %b, pay_data 0x%016h",
                     pay_valid, pay_last, pay_data));
    #(POWER_UP_RESET_NS / 2.0);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    for (int n = 0; n < LANES; n++)
      lane_rst_n[n] = 1'b0;
    if (core_clock_running)
      checking = 1'b1;

    hold_ns = POWER_UP_HOLD_NS + POWER_UP_HOLD_SPREAD_NS * random_fraction();
    for (int i = 0; i < POWER_UP_RESETS; i++) begin
      release_ns[i] = hold_ns + POWER_UP_RELEASE_SPREAD_NS * random_fraction();
      released[i] = 1'b0;
    end
    elapsed_ns = 0.0;
    order = "";
    for (int step = 0; step < POWER_UP_RESETS; step++) begin
      next = -1;
      for (int i = 0; i < POWER_UP_RESETS; i++)
        if (!released[i] && (next < 0 || release_ns[i] < release_ns[next]))
          next = i;
      #(release_ns[next] - elapsed_ns);
      elapsed_ns = release_ns[next];
      released[next] = 1'b1;
      release_power_up_reset(next);
      order = {order, step == 0 ? string'("") : string'(", "), power_up_reset_name(next)};
    end
    note($sformatf("resets released from %0.1f to %0.1f ns after they fell, in the order %s",
                   hold_ns, elapsed_ns, order));
  endtask

  // HCLK STANDING FROM POWER-UP
  initial begin
    int latest;
    int superframe;
    real stand_ns;
    real first_valid_ns;
    real hclk_start_ns;
    real superframe_ns;
    wait (active_run == RUN_HCLK_IDLE_START);

    // The core takes no configuration before hclk has delivered one, so no codeword starts
    stand_ns = $realtime;
    first_valid_ns = -1.0;
    while ($realtime - stand_ns < HCLK_STAND_NS) begin
      @(posedge core_clk);
      if (pay_valid !== 1'b0 && first_valid_ns < 0.0) begin
        first_valid_ns = $realtime;
        fail($sformatf("pay_valid is %b %0.0f ns after the resets, while hclk has stood since power-up",
                       pay_valid, $realtime - stand_ns));
      end
    end
    if (first_valid_ns >= 0.0) begin
      fail($sformatf("%0d codewords left in %0.0f ns while hclk stood", delivered, HCLK_STAND_NS));
      finish_run();
    end else begin
      // hresetn was low while hclk stood, so its synchronizer releases two edges after hclk starts. The
      // superframe delivered first must start at the latest lane after that, since no configuration can
      // cross before, and the fill starts at the next common superframe start.
      locate_markers();
      latest = latest_lane();
      hclk_held = 1'b0;
      hclk_start_ns = $realtime;
      wait_codewords(1, FIRST_CODEWORD_NS, "first codeword after hclk starts");
      superframe = first_index / CODEWORDS_PER_SUPERFRAME;
      superframe_ns = word_time(latest, marker_first[latest] + 1 + superframe * SUPERFRAME_WORDS);
      note($sformatf("first codeword %0d, superframe %0d starting at the latest lane %0.0f ns after hclk starts",
                     first_index, superframe, superframe_ns - hclk_start_ns));
      if (superframe_ns < hclk_start_ns || superframe_ns > hclk_start_ns + 2.0 * SUPERFRAME_NS)
        fail($sformatf("first codeword %0d belongs to superframe %0d, which starts %0.0f ns after hclk starts",
                       first_index, superframe, superframe_ns - hclk_start_ns));
      wait_codewords(POWER_UP_CODEWORDS, POWER_UP_CODEWORDS * CODEWORD_NS, "traffic after hclk starts");

      ahb_expect(REG_CONTROL, CONTROL_RESET, "hclk started");
      ahb_expect(REG_DEGRADE, 32'h0, "hclk started");
      ahb_expect(REG_WEIGHTS, WEIGHTS_RESET, "hclk started");
      ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "hclk started");
      ahb_expect(REG_LANE_FAULT, 32'h0, "hclk started");
      check_counters("hclk started");
      finish_run();
    end
  end

  // LANE CLOCK STANDING FROM POWER-UP
  initial begin
    int reads;
    real stand_ns;
    real restart_ns;
    logic [31:0] status;
    logic [31:0] faults;
    wait (active_run == RUN_LANE_CLOCK_IDLE_START);

    // A lane that has not locked since power-up shows no status or fault bit
    #(42.0 * hclk_period);
    stand_ns = $realtime;
    reads = 0;
    while ($realtime - stand_ns < LANE_STAND_NS) begin
      ahb_read(REG_LANE_STATUS, status);
      ahb_read(REG_LANE_FAULT, faults);
      reads++;
      if (status[STANDING_LANE] !== 1'b0 || status[8 + STANDING_LANE] !== 1'b0
          || (faults & STANDING_LANE_FAULTS) != 32'h0) begin
        fail($sformatf("LANE_STATUS 0x%08h and LANE_FAULT 0x%08h show lane %0d, whose clock has stood since power-up",
                       status, faults, STANDING_LANE));
        finish_run();
      end
      #(STATUS_READ_GAP_NS);
    end
    note($sformatf("%0d reads over %0.0f ns, LANE_STATUS 0x%08h, LANE_FAULT 0x%08h", reads,
                   $realtime - stand_ns, status, faults));
    if (status[7:0] != (8'hFF & ~(8'h1 << STANDING_LANE)))
      fail($sformatf("LANE_STATUS 0x%08h: the running lanes are not all locked", status));

    // The lane's reset acts at the first two edges of its clock, then it hunts and locks
    lane_gate[STANDING_LANE] = 1'b1;
    restart_ns = $realtime;
    wait_codewords(1, FIRST_CODEWORD_NS, $sformatf("first codeword after lane %0d's clock starts", STANDING_LANE));
    note($sformatf("first codeword %0d ends %0.0f ns after lane %0d's clock starts", first_index,
                   $realtime - restart_ns, STANDING_LANE));
    wait_codewords(POWER_UP_CODEWORDS, POWER_UP_CODEWORDS * CODEWORD_NS,
                   $sformatf("traffic after lane %0d's clock starts", STANDING_LANE));
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "lane clock started");
    check_lane_fault(32'h0, STANDING_LANE_FAULTS, "lane clock started");
    check_counters("lane clock started");
    finish_run();
  end

  // CORE CLOCK STANDING FROM POWER-UP
  initial begin
    real start_ns;
    logic [31:0] faults;
    wait (active_run == RUN_CORE_CLOCK_IDLE_START);

    // The lanes lock and fill their buffers while the core stands in reset
    #(CORE_STAND_NS);
    core_clock_running = 1'b1;
    @(posedge core_clk);
    start_ns = $realtime;

    // The outputs hold their power-up values until the first edge, where the reset acts
    #(0.3 * core_period);
    checking = 1'b1;
    wait_codewords(1, FIRST_CODEWORD_NS, "first codeword after core_clk starts");
    note($sformatf("first codeword %0d ends %0.0f ns after core_clk starts", first_index, $realtime - start_ns));
    wait_codewords(POWER_UP_CODEWORDS, POWER_UP_CODEWORDS * CODEWORD_NS, "traffic after core_clk starts");
    ahb_expect(REG_LANE_STATUS, LANES_ALIGNED, "core clock started");
    ahb_read(REG_LANE_FAULT, faults);
    if (faults != 32'h0)
      fail($sformatf("LANE_FAULT reads 0x%08h after core_clk started: overflow 0x%02h, underflow 0x%02h, clock lost 0x%02h, lock lost 0x%02h",
                     faults, faults[7:0], faults[15:8], faults[23:16], faults[31:24]));
    check_counters("core clock started");
    finish_run();
  end
