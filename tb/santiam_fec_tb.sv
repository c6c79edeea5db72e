// Self-checking top-level testbench of santiam_fec, driven by the reference model's cases.
`timescale 1ns / 1ps

module santiam_fec_tb;

  // CONSTANTS
  localparam int LANES = 8;
  localparam int BEATS = 51;
  localparam int CODEWORDS_PER_SUPERFRAME = 8;
  localparam int SUPERFRAME_WORDS = 257;
  localparam real SUPERFRAME_NS = 514.0;
  localparam int MAX_CODEWORDS = 2304;
  localparam int LANE_DEPTH = 73728;
  localparam int START_EDGES = 3;           // lane edges from reset release to the first stream word
  localparam int MIN_INTERVAL = 64;
  localparam int SETTLE_CODEWORDS = 8;      // codewords after a refused beat whose due time is only bounded
  localparam int QUIET_CYCLES = 100;        // no codeword can be complete this soon after a core reset

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_DEGRADE     = 12'h008;
  localparam logic [11:0] REG_WEIGHTS     = 12'h00C;
  localparam logic [11:0] REG_LANE_STATUS = 12'h010;
  localparam logic [11:0] REG_LANE_FAULT  = 12'h014;
  localparam logic [11:0] REG_CODEWORDS   = 12'h018;
  localparam logic [11:0] REG_ERRORED     = 12'h01C;
  localparam logic [11:0] REG_DROPPED     = 12'h020;
  localparam logic [11:0] REG_REALIGNS    = 12'h024;

  localparam logic [31:0] ID_VALUE       = 32'h5346_4543;
  localparam logic [31:0] CONTROL_RESET  = 32'h0000_0001;
  localparam logic [31:0] WEIGHTS_RESET  = 32'h0000_5432;
  localparam logic [31:0] LANES_ALIGNED  = 32'h0001_00FF;

  // DUT PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        lane_line_clk [LANES];       // recovered clock before the stop gate
  logic        lane_gate [LANES];
  wire         lane_clk [LANES];
  logic        lane_rst_n [LANES];
  logic [63:0] lane_word [LANES];
  logic        hclk;
  logic        hresetn;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [63:0] pay_data;
  wire         pay_valid;
  logic        pay_ready;
  wire         pay_last;
  wire         pay_error;
  logic        scan_en;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  // The bus's ready follows this slave unless a test models another slave's wait state
  logic        hready_forced;
  logic        hready_force_value;
  assign ahb_hready = hready_forced ? hready_force_value : ahb_hreadyout;

  santiam_fec dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane0_clk     (lane_clk[0]),
    .lane0_rst_n   (lane_rst_n[0]),
    .lane0_data    (lane_word[0]),
    .lane1_clk     (lane_clk[1]),
    .lane1_rst_n   (lane_rst_n[1]),
    .lane1_data    (lane_word[1]),
    .lane2_clk     (lane_clk[2]),
    .lane2_rst_n   (lane_rst_n[2]),
    .lane2_data    (lane_word[2]),
    .lane3_clk     (lane_clk[3]),
    .lane3_rst_n   (lane_rst_n[3]),
    .lane3_data    (lane_word[3]),
    .lane4_clk     (lane_clk[4]),
    .lane4_rst_n   (lane_rst_n[4]),
    .lane4_data    (lane_word[4]),
    .lane5_clk     (lane_clk[5]),
    .lane5_rst_n   (lane_rst_n[5]),
    .lane5_data    (lane_word[5]),
    .lane6_clk     (lane_clk[6]),
    .lane6_rst_n   (lane_rst_n[6]),
    .lane6_data    (lane_word[6]),
    .lane7_clk     (lane_clk[7]),
    .lane7_rst_n   (lane_rst_n[7]),
    .lane7_data    (lane_word[7]),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .pay_data      (pay_data),
    .pay_valid     (pay_valid),
    .pay_ready     (pay_ready),
    .pay_last      (pay_last),
    .pay_error     (pay_error),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string run_case;
  typedef enum int {
    RUN_NONE, RUN_SMOKE, RUN_WORKLOAD, RUN_NOISY, RUN_RESET_ALONE, RUN_RESET_MIN, RUN_DEGRADE,
    RUN_LANE_LOSS, RUN_SKEW, RUN_BACKPRESSURE, RUN_REGISTERS, RUN_FALSE_MARKER, RUN_WEIGHTS,
    RUN_LOCK_LOSS_FAULTS, RUN_LOST_CLOCK_OVERFLOW,
    RUN_MARKER_ESCAPE, RUN_MARKER_SKEW, RUN_CORE_RESET_PHASE, RUN_CORE_RESET_SWEEP,
    RUN_STALLS, RUN_CORE_CLOCK_STOP, RUN_HCLK_IDLE_START, RUN_LANE_CLOCK_IDLE_START, RUN_CORE_CLOCK_IDLE_START
  } run_type;
  run_type selected_run = RUN_NONE;
  run_type active_run = RUN_NONE;           // the run's own process starts when this is set
  string cases_root = "tests/cases";
  int    seed = 1;
  int    codeword_request = 0;              // +codewords=N overrides a run's count
  real   core_period = 1.0;
  real   hclk_period = 2.5;
  real   lane_nominal_period = 2.0;
  real   lane_period [LANES];
  real   lane_phase [LANES];
  real   hclk_phase;
  real   lane_last_rise [LANES];
  real   watchdog_ns;
  bit    setup_done = 0;
  bit    clocks_on = 0;
  bit    checking = 0;                      // outputs are judged only once reset has acted
  int    errors = 0;
  bit    finished = 0;
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic real random_fraction();
    return real'(random32() % 1000000) / 1000000.0;
  endfunction

  // REPORTING
  localparam int ERROR_LIMIT = 10;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // The stop is taken here, not in fail, so that fail stays a short function at every call
  initial begin
    wait (errors >= ERROR_LIMIT);
    if (!finished) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      finished = 1;
      $finish;
    end
  end

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    note($sformatf("run %s ends", test_name));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // CLOCKS
  bit core_clock_running = 1'b1;
  bit hclk_held = 1'b0;                     // hclk stays low from power-up while set

  // A stopped core clock is held low, and it starts again with a full high phase
  initial begin
    core_clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      if (core_clk)
        core_clk = 1'b0;
      else if (core_clock_running)
        core_clk = 1'b1;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (clocks_on);
    wait (!hclk_held);
    #(hclk_phase);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // LANES
  logic [63:0] lane_mem [LANES * LANE_DEPTH];
  int          lane_length [LANES];
  int          lane_extra_skew [LANES];
  bit          lane_stream_on [LANES];
  int          lane_edges [LANES];
  bit          lane_exhausted [LANES];
  int          marker_first [LANES];        // bus word of the lane's first marker, -1 until located
  int          damage_from [LANES];         // first marker sent with a wrong sign, counted from marker_first
  int          damage_count [LANES];

  for (genvar n = 0; n < LANES; n++) begin : lane
    real edge_time;
    int  word_index;
    int  marker_index;
    logic gate_q;

    // Each edge is placed on its ideal time and rounded, so the mean period holds to the ppm
    initial begin
      lane_line_clk[n] = 1'b0;
      wait (clocks_on);
      #(lane_phase[n]);
      edge_time = $realtime;
      forever begin
        edge_time = edge_time + lane_period[n] / 2.0;
        #(edge_time - $realtime);
        lane_line_clk[n] = ~lane_line_clk[n];
      end
    end

    // A stop or restart takes effect while the clock is low, so the port never sees a short pulse. A gate
    // closed before the clocks start holds the port clock from its first edge.
    initial begin
      gate_q = 1'b1;
      wait (clocks_on);
      gate_q = lane_gate[n];
    end
    always @(negedge lane_line_clk[n])
      gate_q = lane_gate[n];
    assign lane_clk[n] = lane_line_clk[n] & gate_q;

    // The line keeps sending while the port clock is stopped or the lane is in reset
    always @(posedge lane_line_clk[n]) begin
      lane_last_rise[n] = $realtime;
      if (lane_stream_on[n])
        lane_edges[n]++;
      #(lane_period[n] * 0.25);
      word_index = lane_edges[n] - START_EDGES - lane_extra_skew[n];
      if (lane_stream_on[n] && word_index >= 0 && word_index < lane_length[n]) begin
        lane_word[n] = lane_mem[n * LANE_DEPTH + word_index];

        // Value 15 of a marker word is a marker value at every offset, so inverting its sign misses the marker
        if (marker_first[n] >= 0 && word_index >= marker_first[n]
            && (word_index - marker_first[n]) % SUPERFRAME_WORDS == 0) begin
          marker_index = (word_index - marker_first[n]) / SUPERFRAME_WORDS;
          if (marker_index >= damage_from[n] && marker_index < damage_from[n] + damage_count[n])
            lane_word[n][63] = ~lane_word[n][63];
        end
      end else begin
        lane_word[n] = '0;
      end
      if (lane_stream_on[n] && lane_length[n] > 0 && word_index >= lane_length[n])
        lane_exhausted[n] = 1'b1;
    end
  end

  function automatic bit any_lane_exhausted();
    for (int n = 0; n < LANES; n++)
      if (lane_exhausted[n])
        return 1'b1;
    return 1'b0;
  endfunction

  `include "tb/santiam_fec_tb_ahb.svh"
  `include "tb/santiam_fec_tb_case.svh"
  `include "tb/santiam_fec_tb_stream.svh"
  `include "tb/santiam_fec_tb_payload.svh"
  `include "tb/santiam_fec_tb_runs.svh"
  `include "tb/santiam_fec_tb_faults.svh"
  `include "tb/santiam_fec_tb_alignment.svh"
  `include "tb/santiam_fec_tb_stalls.svh"
  `include "tb/santiam_fec_tb_power_up.svh"

  // SETUP
  initial begin
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    pay_ready = 1'b1;
    hready_forced = 1'b0;
    hready_force_value = 1'b1;
    ahb_hwdata = '0;
    ahb_bus_idle();
    for (int n = 0; n < LANES; n++) begin
      lane_rst_n[n] = 1'b1;
      lane_gate[n] = 1'b1;
      lane_word[n] = '0;
      lane_length[n] = 0;
      lane_extra_skew[n] = 0;
      lane_stream_on[n] = 1'b0;
      lane_edges[n] = 0;
      lane_exhausted[n] = 1'b0;
      lane_last_rise[n] = 0.0;
      marker_first[n] = -1;
      damage_from[n] = 0;
      damage_count[n] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("codewords=%d", codeword_request));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1;

    // Independent phases keep the domains asynchronous
    hclk_phase = random_fraction() * hclk_period;
    for (int n = 0; n < LANES; n++) begin
      lane_period[n] = lane_nominal_period;
      lane_phase[n] = random_fraction();
    end

    watchdog_ns = run_watchdog_ns(test_name);
    if (alignment_watchdog_ns(test_name) > 0.0)
      watchdog_ns = alignment_watchdog_ns(test_name);
    begin
      int watchdog_us;
      if ($value$plusargs("watchdog_us=%d", watchdog_us))
        watchdog_ns = 1000.0 * watchdog_us;
    end
    note($sformatf("run %s, seed %0d, core clock %0.3f ns, watchdog %0.0f ns",
                   test_name, seed, core_period, watchdog_ns));
    setup_done = 1'b1;

    // Each run's case and settings, before the clocks start
    case (test_name)
      "smoke": begin
        selected_run = RUN_SMOKE;
        run_case = "smoke";
      end
      "workload": begin
        selected_run = RUN_WORKLOAD;
        run_case = "workload";
      end
      "noisy": begin
        selected_run = RUN_NOISY;
        run_case = "noisy";
      end
      "reset_alone": begin
        selected_run = RUN_RESET_ALONE;
        run_case = "workload";
      end
      "reset_min": begin
        selected_run = RUN_RESET_MIN;
        run_case = "degrade";
        current_variant = 1;
      end
      "degrade": begin
        selected_run = RUN_DEGRADE;
        run_case = "degrade";
      end
      "lane_loss": begin
        selected_run = RUN_LANE_LOSS;
        run_case = "skew";
      end
      "skew": begin
        selected_run = RUN_SKEW;
        run_case = "skew";
        set_lane_ppm(3800.0);
      end
      "backpressure": begin
        selected_run = RUN_BACKPRESSURE;
        run_case = "workload";
        gap_allowance = 8;
      end
      "registers": begin
        selected_run = RUN_REGISTERS;
        run_case = "";
      end
      "false_marker": begin
        selected_run = RUN_FALSE_MARKER;
        run_case = "false_marker";
        tolerate_misaligned = 1'b1;
      end
      "weights": begin
        selected_run = RUN_WEIGHTS;
        run_case = "weights";
      end
      "lock_loss_faults": begin
        selected_run = RUN_LOCK_LOSS_FAULTS;
        run_case = "lane_faults";
      end
      "lost_clock_overflow": begin
        selected_run = RUN_LOST_CLOCK_OVERFLOW;
        run_case = "lane_faults";
      end
      "marker_escape", "marker_escape_idle", "marker_five_lanes", "marker_lockstep", "core_reset_phase",
      "marker_skew_after", "marker_skew_before", "core_reset_sweep":
        setup_alignment_run(test_name);
      "stalls": begin
        selected_run = RUN_STALLS;
        run_case = "stalls";
        gap_allowance = 8;
      end
      "core_clock_stop": begin
        selected_run = RUN_CORE_CLOCK_STOP;
        run_case = "core_clock_stop";
      end
      "hclk_idle_start", "lane_clock_idle_start", "core_clock_idle_start":
        setup_power_up_run(test_name);
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase

    // The run's own process takes over once the block is out of reset
    if (!finished) begin
      if (selected_run == RUN_MARKER_SKEW)
        build_pattern_case(run_case, SKEW_SUPERFRAMES);
      else if (selected_run == RUN_CORE_RESET_SWEEP)
        build_pattern_case(run_case, SWEEP_SUPERFRAMES);
      else if (power_up_run(selected_run))
        build_pattern_case(run_case, POWER_UP_SUPERFRAMES);
      else if (run_case != "")
        load_case(run_case);
      if (power_up_run(selected_run))
        power_up();
      else
        bring_up(selected_run == RUN_RESET_MIN);
      active_run = selected_run;
    end
  end

  // WATCHDOG
  initial begin
    wait (setup_done);
    #(watchdog_ns);
    if (!finished) begin
      fail($sformatf("watchdog: run %s still busy after %0.0f ns", test_name, watchdog_ns));
      finish_run();
    end
  end

endmodule
