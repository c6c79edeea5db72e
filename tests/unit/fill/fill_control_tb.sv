// Unit testbench of fill_control with a behavioral model of eight lane head registers.
module fill_control_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic          rst_n = 1'b0;
  logic          cfg_enable = 1'b1;
  logic [7:0]    cfg_degrade = 8'd0;
  logic          delivered = 1'b0;
  logic          delivered_error = 1'b0;
  logic          written_valid = 1'b0;
  logic          written_error = 1'b0;
  logic          written_dropped = 1'b0;
  logic [7:0]    lane_valid;
  logic [7:0]    lane_cw_start;
  logic [7:0]    lane_sf_start;
  logic [511:0]  lane_data;
  logic [7:0]    lane_locked;
  logic [7:0]    lane_clock_lost;
  logic [7:0]    lane_alternate = 8'd0;
  logic          slot_release;
  logic [1:0]    release_slot;
  wire  [7:0]    lane_pop;
  wire  [7:0]    lane_degrade;
  wire  [7:0]    lane_realign_toggle;
  wire  [15:0]   bank_write_enable;
  wire  [111:0]  bank_write_address;
  wire  [1023:0] bank_write_data;
  wire           filled_valid;
  wire  [1:0]    filled_slot;
  wire  [7:0]    lane_discarded;
  wire           aligned;
  wire           realign_event;

  fill_control dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_enable          (cfg_enable),
    .cfg_degrade         (cfg_degrade),
    .lane_valid          (lane_valid),
    .lane_cw_start       (lane_cw_start),
    .lane_sf_start       (lane_sf_start),
    .lane_data           (lane_data),
    .lane_locked         (lane_locked),
    .lane_clock_lost     (lane_clock_lost),
    .lane_alternate      (lane_alternate),
    .lane_pop            (lane_pop),
    .lane_degrade        (lane_degrade),
    .lane_realign_toggle (lane_realign_toggle),
    .bank_write_enable   (bank_write_enable),
    .bank_write_address  (bank_write_address),
    .bank_write_data     (bank_write_data),
    .filled_valid        (filled_valid),
    .filled_slot         (filled_slot),
    .slot_release        (slot_release),
    .release_slot        (release_slot),
    .delivered           (delivered),
    .delivered_error     (delivered_error),
    .written_valid       (written_valid),
    .written_error       (written_error),
    .written_dropped     (written_dropped),
    .lane_discarded      (lane_discarded),
    .aligned             (aligned),
    .realign_event       (realign_event)
  );

  // LINE FORMAT
  localparam int SUPERFRAME_SLOTS = 257;
  localparam int FIFO_DEPTH = 32;
  localparam logic [63:0] SIGN_MASK = 64'h8888_8888_8888_8888;

  typedef struct packed {
    logic [63:0] data;
    logic        cw;
    logic        sf;
    logic [31:0] k;
    logic [7:0]  t;
  } word_t;

  // Value i of word t of codeword k on a lane. Magnitudes are never 0, so a clamp is visible,
  // and the signs of lane 0 word 0 carry k, so a filled slot names its codeword.
  function automatic logic [3:0] soft_value(int k, int t, int lane, int i);
    logic [31:0] h;
    logic [2:0]  magnitude;
    logic        sign;
    h = k * 32'h9E37_79B1 ^ t * 32'h85EB_CA77 ^ lane * 32'hC2B2_AE3D ^ i * 32'h27D4_EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    magnitude = 3'(h % 7 + 1);
    sign = h[20];
    if (t == 0 && lane == 0)
      sign = 1'((k >> i) & 1);
    return {sign, magnitude};
  endfunction

  function automatic logic [63:0] lane_word(int k, int t, int lane);
    logic [63:0] word;
    for (int i = 0; i < 16; i++)
      word[4 * i +: 4] = soft_value(k, t, lane, i);
    return word;
  endfunction

  function automatic logic [63:0] clamp(logic [63:0] word, logic degrade);
    return degrade ? word & SIGN_MASK : word;
  endfunction

  // Bank of block (bi, bj), from the bank organization formula.
  function automatic int block_bank(int bi, int bj);
    return (bj + 2 * (bi / 2) + 8 * (bi % 2)) % 16;
  endfunction

  // RANDOM
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  // TEST SETTINGS
  string test_name;
  int    skew [8];
  int    skew_after_realign [8];
  bit    jitter = 1'b1;
  int    release_delay = 150;
  bit    restart_request = 1'b0;
  int    core_stop_cycles = 0;
  bit    verbose = 1'b0;

  // LANE MODEL STATE
  word_t fifo [8][FIFO_DEPTH];
  int    fifo_read [8];
  int    fifo_count [8];
  bit    head_valid [8];
  word_t head [8];
  logic [63:0] garbage [8];
  int    origin;
  int    slot_index [8];
  bit    framer_locked [8];
  int    relock_slot [8];
  bit    realign_wanted [8];
  logic [2:0] toggle_sync [8];
  int    out_from [8];
  int    out_until [8];
  int    stop_from [8];
  int    stop_until [8];
  int    stopped_cycles [8];
  bit    clock_lost [8];
  bit    view_locked [8];
  bit    view_locked_before [8];
  int    core_hold_until;
  int    lane_realigns [8];
  int    relocked_superframe [8];
  int    dropped [8];                    // words dropped on an expected overflow
  int    overflows [8];                  // other overflows
  int    overflow_until;                 // last edge at which an overflow is expected

  // Port copies, updated with nonblocking assignments so that the DUT samples them race-free.
  bit    port_valid [8];
  word_t port_head [8];
  logic [63:0] port_garbage [8];
  bit    port_locked [8];
  bit    port_clock_lost [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign lane_valid[lane] = port_valid[lane];
    assign lane_cw_start[lane] = port_valid[lane] ? port_head[lane].cw : port_garbage[lane][0];
    assign lane_sf_start[lane] = port_valid[lane] ? port_head[lane].sf : port_garbage[lane][1];
    assign lane_data[64 * lane +: 64] = port_valid[lane] ? clamp(port_head[lane].data, lane_degrade[lane]) : port_garbage[lane];
    assign lane_locked[lane] = port_locked[lane];
    assign lane_clock_lost[lane] = port_clock_lost[lane];
  end

  // MONITOR STATE
  int          now = 0;
  int          monitor_errors;
  bit          popped_before [8];
  string       pop_fault [8];        // pop that only a discard may make, until its flag is seen
  bit          pop_ignored [8];      // pop that reached a lane unlocked in the core's view
  int          ignored_pops;         // such pops outside the discard
  logic [7:0]  pop_before;
  bit          aligned_before;
  bit          reset_before;
  int          first_discard_edge;
  bit          discard_seen;
  bit          discard_expected;     // discard pop of every lane, flag due at the next edge
  int          pause_edge;           // first edge without pops after a discard pop
  bit          restarted;            // a start at a head restarted the count before that pause
  bit          log_lockstep [8];
  int          log_k [8];
  int          log_t [8];
  logic [63:0] log_data [8][8];
  logic [63:0] bank_memory [16][128];
  int          written_k [4][16][16];
  int          writes_of_k [int];
  byte         expected_degrade [int];
  int          last_pop_edge [int];
  int          committed [$];
  int          commit_edge [$];
  int          expected_slot;
  bit          slot_busy [4];
  int          release_at [4];
  int          toggle_changes;
  int          realign_events;
  logic [7:0]  toggle_before;
  logic [7:0]  last_request;
  int          request_edge;         // edge at which the last realign request was seen
  int          event_edge;           // edge that sampled the last output or payload writer event
  int          writer_taken;         // committed codewords written or dropped by the payload writer
  int          window_from;
  logic [7:0]  window_lanes;
  int          window_failures;      // failed windows since the last alignment
  bit          request_pending;
  logic [7:0]  request_expected;
  int          request_due;
  int          last_start_shown;
  int          head_start_edges [3]; // edges of the last three starts at a head, latest first
  int          last_lane_out;
  int          back_edge;
  int          first_start_edge;
  logic [7:0]  previous_degrade;
  bit          previous_aligned;
  int          last_word_edge;
  int          last_write_edge;
  int          aligned_low_cycles;
  bit          ever_aligned;
  int          word_pops [32];
  int          fill_k;
  int          fill_t;
  int          arm_out_lane;
  int          arm_out_word;
  int          arm_out_delay;
  int          arm_out_length;
  int          armed_k;
  int          armed_edge;
  bit          search_on;            // an error run since the last correct codeword
  int          search_run;           // place of the last error run in the search
  logic [7:0]  search_lanes;         // lanes flagged at the fourth run

  function automatic void monitor_error(string message);
    monitor_errors++;
    if (monitor_errors <= 10)
      $display("  %s: edge %0d: %s", test_name, now, message);
  endfunction

  function automatic int arrival(int g, int lane);
    logic [31:0] h;
    h = g * 32'h9E37_79B1 + lane * 32'h7F4A_7C15;
    return origin + 2 * (g + skew[lane]) + (jitter ? int'(h[13]) : 0);
  endfunction

  // Fill-side state that a core reset clears, in the fill and in its monitor.
  function automatic void clear_fill_monitor();
    for (int lane = 0; lane < 8; lane++) begin
      popped_before[lane] = 1'b0;
      pop_fault[lane] = "";
      pop_ignored[lane] = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      slot_busy[s] = 1'b0;
      release_at[s] = -1;
    end
    expected_slot = 0;
    pop_before = 8'h00;
    aligned_before = 1'b0;
    discard_seen = 1'b0;
    discard_expected = 1'b0;
    pause_edge = -1000;
    restarted = 1'b0;
    toggle_before = lane_realign_toggle;
    window_from = -1;
    window_lanes = 8'h00;
    window_failures = 0;
    request_pending = 1'b0;
    last_start_shown = -1000;
    for (int i = 0; i < 3; i++)
      head_start_edges[i] = now;
    last_lane_out = now;
    back_edge = -1;
    first_start_edge = -1;
    search_on = 1'b0;
    search_run = 0;
    search_lanes = 8'h00;
  endfunction

  // Lanes that a failed window sends its request to, after the given number of failed windows
  // since the last alignment. Repeated failures go nine times to the smaller side, then nine
  // times to the larger side, in turn.
  function automatic logic [7:0] window_request(int failures, logic [7:0] shown);
    logic [7:0] smaller;
    if (failures == 0)
      return 8'hff;
    smaller = $countones(shown) >= 4 ? ~shown : shown;
    return ((failures - 1) / 9) % 2 == 0 ? smaller : ~smaller;
  endfunction

  // Lanes that an error run sends its request to, given the flags at that run. The first run
  // of a search goes to every lane, the second to the flagged lanes and the third to the
  // others. The fourth takes the flagged lanes as the search lanes, and the m-th run from it
  // goes to the search lane of rank j, j being the trailing zeros of m. A run that would go to
  // no lane goes to every lane, and at m = 2^k the next run is taken as the second.
  function automatic logic [7:0] search_expected(logic [7:0] flags);
    logic [7:0] lanes;
    int         step;
    int         zeros;
    int         rank;
    search_run = search_on ? search_run + 1 : 1;
    search_on = 1'b1;
    lanes = 8'h00;
    if (search_run == 1) begin
      lanes = 8'hff;
    end else if (search_run == 2) begin
      lanes = flags;
    end else if (search_run == 3) begin
      lanes = ~flags;
    end else begin
      if (search_run == 4)
        search_lanes = flags;
      step = search_run - 3;
      zeros = 0;
      while (((step >> zeros) & 1) == 0)
        zeros++;
      rank = 0;
      for (int lane = 0; lane < 8; lane++) begin
        if (search_lanes[lane]) begin
          if (rank == zeros)
            lanes = 8'(1 << lane);
          rank++;
        end
      end
    end
    if (lanes == 8'h00) begin
      lanes = 8'hff;
      if (search_run >= 4)
        search_run = 1;
    end
    return lanes;
  endfunction

  // MODEL RESTART
  task automatic restart_model();
    int first_slot;
    first_slot = 2 * SUPERFRAME_SLOTS + random_below(SUPERFRAME_SLOTS);
    origin = now + 4 - 2 * first_slot;
    for (int lane = 0; lane < 8; lane++) begin
      fifo_read[lane] = 0;
      fifo_count[lane] = 0;
      head_valid[lane] = 1'b0;
      slot_index[lane] = first_slot;
      framer_locked[lane] = 1'b0;
      relock_slot[lane] = 0;
      realign_wanted[lane] = 1'b0;
      toggle_sync[lane] = {3{lane_realign_toggle[lane]}};
      out_from[lane] = -1;
      out_until[lane] = -1;
      stop_from[lane] = -1;
      stop_until[lane] = -1;
      stopped_cycles[lane] = 0;
      clock_lost[lane] = 1'b0;
      view_locked[lane] = 1'b0;
      view_locked_before[lane] = 1'b0;
      lane_realigns[lane] = 0;
      relocked_superframe[lane] = -1;
      dropped[lane] = 0;
      overflows[lane] = 0;
    end
    core_hold_until = 0;
    core_stop_cycles = 0;
    overflow_until = -1;
    for (int i = 0; i < 8; i++)
      log_lockstep[i] = 1'b0;
    clear_fill_monitor();
    for (int s = 0; s < 4; s++) begin
      for (int bi = 0; bi < 16; bi++)
        for (int bj = 0; bj < 16; bj++)
          written_k[s][bi][bj] = -1;
    end
    for (int t = 0; t < 32; t++)
      word_pops[t] = 0;
    writes_of_k.delete();
    expected_degrade.delete();
    last_pop_edge.delete();
    committed.delete();
    commit_edge.delete();
    monitor_errors = 0;
    toggle_changes = 0;
    realign_events = 0;
    last_request = 8'h00;
    request_edge = -1;
    event_edge = -1;
    writer_taken = 0;
    first_discard_edge = -1;
    ignored_pops = 0;
    previous_degrade = lane_degrade;
    previous_aligned = 1'b0;
    last_word_edge = -1;
    last_write_edge = -1;
    aligned_low_cycles = 0;
    ever_aligned = 1'b0;
    fill_k = -1;
    fill_t = -1;
    arm_out_lane = -1;
    armed_k = -1;
    armed_edge = -1;
  endtask

  // WRITE CHECK
  task automatic check_write(int entry);
    int k;
    int t;
    int slot;
    int address;
    int bi;
    int bj;
    int bank;
    logic [15:0] expected_enable;
    logic [63:0] expected_block;
    k = log_k[entry];
    t = log_t[entry];
    expected_enable = 16'd0;
    for (int n = 0; n < 2; n++)
      for (int v = 0; v < 4; v++)
        expected_enable[block_bank(2 * (t / 4) + n, 4 * (t % 4) + v)] = 1'b1;

    // Words dropped on an overflow put a lane out of step, or every lane out of place, and the
    // fill writes such words until a tag check drops the codeword. The commit check still covers
    // every slot handed on.
    if (now <= overflow_until && (!log_lockstep[entry] || bank_write_enable != expected_enable))
      return;
    if (!log_lockstep[entry]) begin
      monitor_error("bank write without a lockstep pop of one word on all lanes");
      return;
    end
    slot = -1;
    for (int n = 0; n < 2; n++) begin
      for (int v = 0; v < 4; v++) begin
        bi = 2 * (t / 4) + n;
        bj = 4 * (t % 4) + v;
        bank = block_bank(bi, bj);
        address = int'(bank_write_address[7 * bank +: 7]);
        if (slot < 0)
          slot = address / 16;
        if (address != 16 * slot + bi || slot > 3)
          monitor_error($sformatf("word %0d block (%0d,%0d) in bank %0d at address %0d", t, bi, bj, bank, address));
        for (int u = 0; u < 4; u++)
          expected_block[16 * u +: 16] = log_data[entry][4 * n + u][16 * v +: 16];
        if (bank_write_data[64 * bank +: 64] != expected_block)
          monitor_error($sformatf("word %0d block (%0d,%0d) data in bank %0d", t, bi, bj, bank));
        if (slot >= 0 && slot < 4)
          written_k[slot][bi][bj] = k;
      end
    end
    if (bank_write_enable != expected_enable)
      monitor_error($sformatf("word %0d enables %h, expected %h", t, bank_write_enable, expected_enable));
    if (slot >= 0 && slot < 4 && slot_busy[slot])
      monitor_error($sformatf("write into busy slot %0d", slot));
    if (writes_of_k.exists(k))
      writes_of_k[k]++;
    else
      writes_of_k[k] = 1;
  endtask

  // COMMIT CHECK
  task automatic check_commit();
    int slot;
    int k;
    int lane;
    int t;
    int errors;
    int bank;
    logic [63:0] word;
    logic [3:0] stored;
    logic [3:0] expected;
    byte degrade;
    slot = int'(filled_slot);
    if (slot != expected_slot)
      monitor_error($sformatf("filled slot %0d, expected %0d", slot, expected_slot));
    expected_slot = (slot + 1) % 4;
    k = 0;
    for (int bj = 0; bj < 4; bj++)
      for (int v = 0; v < 4; v++)
        k = k | (int'(bank_memory[bj][16 * slot][4 * v + 3]) << (4 * bj + v));
    if (committed.size() > 0 && k <= committed[committed.size() - 1])
      monitor_error($sformatf("codeword %0d committed after %0d", k, committed[committed.size() - 1]));
    degrade = expected_degrade.exists(k) ? expected_degrade[k] : 8'd0;
    errors = 0;
    for (int bi = 0; bi < 16; bi++) begin
      for (int bj = 0; bj < 16; bj++) begin
        bank = block_bank(bi, bj);
        word = bank_memory[bank][16 * slot + bi];
        if (written_k[slot][bi][bj] != k)
          errors++;
        for (int u = 0; u < 4; u++) begin
          for (int v = 0; v < 4; v++) begin
            lane = (4 * bi + u) % 8;
            t = 4 * ((4 * bi + u) / 8) + (4 * bj + v) / 16;
            expected = soft_value(k, t, lane, (4 * bj + v) % 16);
            if (degrade[lane])
              expected[2:0] = 3'd0;
            stored = word[4 * (4 * u + v) +: 4];
            if (stored != expected)
              errors++;
          end
        end
      end
    end
    if (errors != 0)
      monitor_error($sformatf("codeword %0d in slot %0d: %0d mismatches against the codeword and its degrade flags %h", k, slot, errors, degrade));
    if (last_pop_edge.exists(k) && now != last_pop_edge[k] + 6)
      monitor_error($sformatf("codeword %0d committed %0d edges after its last pop", k, now - last_pop_edge[k]));
    committed.push_back(k);
    commit_edge.push_back(now);
    slot_busy[slot] = 1'b1;
    release_at[slot] = now + release_delay;
  endtask

  // LANE STREAM
  task automatic process_slot(int lane);
    int g;
    int j;
    int t;
    int k;
    word_t word;
    g = slot_index[lane];
    j = g % SUPERFRAME_SLOTS;
    if (j == 0) begin
      if (framer_locked[lane] && realign_wanted[lane]) begin
        framer_locked[lane] = 1'b0;
        realign_wanted[lane] = 1'b0;
        relock_slot[lane] = g + 2 * SUPERFRAME_SLOTS;
        lane_realigns[lane]++;
        skew[lane] = skew_after_realign[lane];
      end else if (!framer_locked[lane] && g >= relock_slot[lane]) begin
        framer_locked[lane] = 1'b1;
        relocked_superframe[lane] = g / SUPERFRAME_SLOTS;
      end
    end else if (framer_locked[lane] && view_locked[lane]) begin
      t = (j - 1) % 32;
      k = 8 * (g / SUPERFRAME_SLOTS) + (j - 1) / 32;
      word.data = lane_word(k, t, lane);
      word.cw = t == 0;
      word.sf = j == 1;
      word.k = k;
      word.t = 8'(t);
      if (fifo_count[lane] == FIFO_DEPTH && now <= overflow_until) begin
        dropped[lane]++;
      end else if (fifo_count[lane] == FIFO_DEPTH) begin
        overflows[lane]++;
        monitor_error($sformatf("lane %0d elastic buffer overflow", lane));
      end else begin
        fifo[lane][(fifo_read[lane] + fifo_count[lane]) % FIFO_DEPTH] = word;
        fifo_count[lane]++;
      end
    end
    slot_index[lane] = g + 1;
  endtask

  // EDGE MODEL
  always @(posedge clk) begin : model
    bit   lockstep;
    int   entry;
    int   guard;
    bit   forced;
    bit   stopped;
    int   due;
    logic [7:0] at_start;
    logic [7:0] shown;
    logic [7:0] request;
    logic [7:0] expected;
    bit   all_in;
    int   count_start;

    if (restart_request) begin
      restart_model();
      restart_request = 1'b0;
    end
    if (reset_before)
      clear_fill_monitor();

    // Degrade flags load only at the edge that pops a codeword's last word, or while not aligned
    if (lane_degrade != previous_degrade && previous_aligned && last_word_edge != now - 1)
      monitor_error("degrade flags changed inside a codeword");
    previous_degrade = lane_degrade;
    previous_aligned = aligned;
    if (aligned)
      ever_aligned = 1'b1;
    else if (ever_aligned)
      aligned_low_cycles++;

    // Discard flags of the pops seen at the previous edge
    for (int lane = 0; lane < 8; lane++) begin
      if (pop_fault[lane] != "" && !lane_discarded[lane])
        monitor_error($sformatf("%s on lane %0d outside the discard", pop_fault[lane], lane));
      if (pop_ignored[lane] && !lane_discarded[lane])
        ignored_pops++;
      pop_fault[lane] = "";
      pop_ignored[lane] = 1'b0;
    end
    if (discard_expected && lane_discarded != 8'hff)
      monitor_error($sformatf("discard flags %h after a discard pop of every lane", lane_discarded));
    discard_expected = 1'b0;
    if (lane_discarded != 8'h00) begin
      if (lane_discarded != 8'hff || pop_before != 8'hff)
        monitor_error($sformatf("discard flags %h after pops %h, expected every lane", lane_discarded, pop_before));
      if (aligned || aligned_before)
        monitor_error("discard flagged while aligned");
      discard_seen = 1'b1;
      if (first_discard_edge < 0)
        first_discard_edge = now;

      // A discard pop of every lane is followed by another, or by two edges without pops while
      // the settling count is in its last two cycles. The fill registers the starts and the lane
      // status before they restart the count, so the last cycle with a lane out, and the last
      // start at a head ahead of the two cycles before this edge, are 33 cycles or more back. A
      // start at a head in those two cycles restarts the count, and the discard resumes.
      if (lane_pop == 8'hff) begin
        discard_expected = 1'b1;
      end else if (lane_pop != 8'h00) begin
        monitor_error($sformatf("pops %h after a discard pop, expected every lane or none", lane_pop));
      end else begin
        pause_edge = now;
        restarted = head_start_edges[0] >= now - 2;
        count_start = head_start_edges[2];
        for (int i = 1; i >= 0; i--)
          if (head_start_edges[i] <= now - 3)
            count_start = head_start_edges[i];
        if (now - count_start < 33)
          monitor_error($sformatf("discard stopped %0d cycles after a superframe start at a head", now - 1 - count_start));
        if (now - last_lane_out < 33)
          monitor_error($sformatf("discard stopped %0d cycles after a lane was out", now - 1 - last_lane_out));
      end
    end

    // Settling pause
    if (now == pause_edge + 1 && !restarted && lane_pop != 8'h00)
      monitor_error($sformatf("pops %h at the second edge after the discard stopped, expected none", lane_pop));
    if (now == pause_edge + 3 && !restarted && lane_discarded != 8'h00)
      monitor_error("discard pops again after its two edges without pops");
    if (now == pause_edge + 3 && restarted && lane_discarded != 8'hff)
      monitor_error($sformatf("discard flags %h after a start restarted the count, expected every lane", lane_discarded));

    // Pops of the cycle that ends here
    lockstep = lane_pop == 8'hff;
    // A pop that reaches a lane unlocked in the core's view is ignored by its buffer, which
    // raises an underflow only for a locked lane.
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_pop[lane] && !lane_locked[lane])
        pop_ignored[lane] = 1'b1;
      else if (lane_pop[lane] && !head_valid[lane])
        pop_fault[lane] = "pop of an empty head";
      else if (lane_pop[lane] && popped_before[lane])
        pop_fault[lane] = "pops in consecutive cycles";
      popped_before[lane] = lane_pop[lane];
      if (!head_valid[lane] || head[lane].k != head[0].k || head[lane].t != head[0].t)
        lockstep = 1'b0;
    end
    entry = now % 8;
    log_lockstep[entry] = lockstep;
    log_k[entry] = int'(head[0].k);
    log_t[entry] = int'(head[0].t);
    for (int lane = 0; lane < 8; lane++)
      log_data[entry][lane] = clamp(head[lane].data, lane_degrade[lane]);
    if (lockstep && aligned) begin
      fill_k = int'(head[0].k);
      fill_t = int'(head[0].t);
      word_pops[fill_t]++;
      if (fill_t == 0)
        expected_degrade[fill_k] = cfg_degrade;
      if (fill_t == 31) begin
        last_pop_edge[fill_k] = now;
        last_word_edge = now;
      end
      if (arm_out_lane >= 0 && fill_t == arm_out_word) begin
        out_from[arm_out_lane] = now + arm_out_delay;
        out_until[arm_out_lane] = now + arm_out_delay + arm_out_length;
        armed_k = fill_k;
        armed_edge = now;
        arm_out_lane = -1;
      end
    end
    for (int lane = 0; lane < 8; lane++)
      if (lane_pop[lane])
        head_valid[lane] = 1'b0;

    // Bank writes of the cycle that ends here, three edges after the pop
    if (|bank_write_enable) begin
      check_write((now + 5) % 8);
      last_write_edge = now;
    end
    for (int bank = 0; bank < 16; bank++)
      if (bank_write_enable[bank])
        bank_memory[bank][bank_write_address[7 * bank +: 7]] = bank_write_data[64 * bank +: 64];

    // Commits and slot releases
    if (filled_valid)
      check_commit();
    slot_release <= 1'b0;
    due = -1;
    for (int s = 0; s < 4; s++)
      if (due < 0 && slot_busy[s] && release_at[s] >= 0 && release_at[s] <= now)
        due = s;
    if (due >= 0) begin
      slot_release <= 1'b1;
      release_slot <= 2'(due);
      slot_busy[due] = 1'b0;
      release_at[due] = -1;
    end

    // Alignment window
    // A window opens at the first superframe start held at a head outside the discard, and fails
    // unless all eight are held within 32 cycles. A pause that a start restarted is still part of
    // the discard.
    at_start = lane_valid & lane_locked & lane_sf_start & ~lane_pop;
    shown = lane_valid & lane_locked & lane_sf_start;
    all_in = (&lane_locked) && lane_clock_lost == 8'h00;
    if (all_in && back_edge < 0)
      back_edge = now;
    if (shown != 8'h00 && back_edge >= 0 && first_start_edge < 0)
      first_start_edge = now;
    if (aligned) begin
      window_from = -1;
      window_failures = 0;
      discard_seen = 1'b0;
    end else if (window_from < 0 && at_start != 8'h00 && !(restarted && now <= pause_edge + 1)) begin
      window_from = now;
      window_lanes = 8'h00;
      if (discard_seen && now - last_start_shown <= 32)
        monitor_error($sformatf("alignment window opened %0d cycles after a superframe start", now - last_start_shown));
      if (discard_seen && now - last_lane_out <= 32)
        monitor_error($sformatf("alignment window opened %0d cycles after a lane was out", now - last_lane_out));
      discard_seen = 1'b0;
    end
    if (window_from >= 0) begin
      window_lanes = window_lanes | at_start;
      // Pops of every lane with a start held mean that the fill has gone back to discarding.
      if ((!all_in && now - window_from < 31) || (lane_pop == 8'hff && window_lanes != 8'hff)) begin
        window_from = -1;
      end else if (window_lanes == 8'hff) begin
        window_from = -1;
        window_failures = 0;
      end else if (now - window_from == 31) begin
        request_expected = window_request(window_failures, window_lanes);
        request_pending = 1'b1;
        request_due = now + 4;
        window_failures++;
        window_from = -1;
      end
    end
    if (shown != 8'h00)
      last_start_shown = now;
    if ((lane_valid & lane_sf_start) != 8'h00) begin
      head_start_edges[2] = head_start_edges[1];
      head_start_edges[1] = head_start_edges[0];
      head_start_edges[0] = now;
    end
    if (!all_in)
      last_lane_out = now;

    // Realign requests
    // A core reset clears the toggles, which is not a request of the fill.
    if (delivered || written_valid || written_dropped)
      event_edge = now;
    if (delivered && !delivered_error)
      search_on = 1'b0;
    request = reset_before ? 8'h00 : lane_realign_toggle ^ toggle_before;
    if (request != 8'h00) begin
      expected = request_pending ? request_expected : search_expected(lane_alternate);
      if (request != expected)
        monitor_error($sformatf("realign request to lanes %h, expected %h", request, expected));
      toggle_changes++;
      last_request = request;
      request_edge = now;
      request_pending = 1'b0;
    end else if (request_pending && now > request_due) begin
      monitor_error("alignment window failed without a realign request");
      request_pending = 1'b0;
    end
    toggle_before = lane_realign_toggle;
    if (realign_event)
      realign_events++;

    // Core clock stop
    // The lanes write on while the core clock is stopped, so every word of the stop reaches its
    // buffer at this edge, and the words that find it full are dropped.
    if (core_stop_cycles > 0) begin
      origin = origin - core_stop_cycles;
      core_stop_cycles = 0;
    end

    // Lanes
    for (int lane = 0; lane < 8; lane++) begin
      toggle_sync[lane] = {toggle_sync[lane][1:0], lane_realign_toggle[lane]};
      if (toggle_sync[lane][2] != toggle_sync[lane][1])
        realign_wanted[lane] = framer_locked[lane];

      forced = now >= out_from[lane] && now < out_until[lane];
      stopped = now >= stop_from[lane] && now < stop_until[lane];
      if (forced) begin
        framer_locked[lane] = 1'b0;
        relock_slot[lane] = slot_index[lane] + 1;
      end
      if (stopped) begin
        stopped_cycles[lane]++;
        if (stopped_cycles[lane] >= 16)
          clock_lost[lane] = 1'b1;
      end else if (stopped_cycles[lane] > 0) begin
        stopped_cycles[lane] = 0;
        clock_lost[lane] = 1'b0;
        framer_locked[lane] = 1'b0;
        relock_slot[lane] = 0;
        while (arrival(slot_index[lane], lane) < now)
          slot_index[lane]++;
      end

      if (!head_valid[lane] && fifo_count[lane] > 0) begin
        head[lane] = fifo[lane][fifo_read[lane]];
        head_valid[lane] = 1'b1;
        fifo_read[lane] = (fifo_read[lane] + 1) % FIFO_DEPTH;
        fifo_count[lane]--;
      end

      guard = 0;
      while (!stopped && arrival(slot_index[lane], lane) <= now && guard < 1000) begin
        process_slot(lane);
        guard++;
      end

      // The head register empties an edge after the lock falls, as the elastic buffer's does.
      view_locked[lane] = framer_locked[lane] && !clock_lost[lane] && now >= core_hold_until;
      if (!view_locked_before[lane]) begin
        fifo_count[lane] = 0;
        head_valid[lane] = 1'b0;
      end
      view_locked_before[lane] = view_locked[lane];
      garbage[lane] = {random_state, random_state ^ 32'h5A5A_A5A5};
      void'(random_below(2));
    end

    for (int lane = 0; lane < 8; lane++) begin
      port_valid[lane] <= head_valid[lane];
      port_head[lane] <= head[lane];
      port_garbage[lane] <= garbage[lane];
      port_locked[lane] <= view_locked[lane];
      port_clock_lost[lane] <= clock_lost[lane];
    end
    pop_before = lane_pop;
    aligned_before = aligned;
    reset_before = !rst_n;
    now = now + 1;
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s", test_name, message);
    end
  endfunction

  // TEST STEPS
  task automatic start_test(string name);
    test_name = name;
    $display("%s", name);
    rst_n <= 1'b0;
    cfg_enable <= 1'b1;
    cfg_degrade <= 8'd0;
    lane_alternate <= 8'd0;
    delivered <= 1'b0;
    delivered_error <= 1'b0;
    written_valid <= 1'b0;
    written_error <= 1'b0;
    written_dropped <= 1'b0;
    repeat (4) @(posedge clk);
    restart_request = 1'b1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic random_skews();
    for (int lane = 0; lane < 8; lane++)
      skew[lane] = random_below(9);
    skew[random_below(8)] = 0;
    skew[random_below(8)] = 8;
    for (int lane = 0; lane < 8; lane++)
      skew_after_realign[lane] = skew[lane];
  endtask

  task automatic wait_commits(int count, int limit, output bit reached);
    int waited;
    waited = 0;
    while (committed.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    reached = committed.size() >= count;
  endtask

  task automatic wait_word(int t);
    int seen;
    int waited;
    seen = word_pops[t];
    waited = 0;
    while (word_pops[t] == seen && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    check(word_pops[t] != seen, $sformatf("word %0d popped while filling", t));
  endtask

  function automatic bit consecutive(int first, int last);
    for (int i = first + 1; i <= last; i++)
      if (committed[i] != committed[i - 1] + 1)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit was_committed(int k);
    foreach (committed[i])
      if (committed[i] == k)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int first_commit_after(int k);
    foreach (committed[i])
      if (committed[i] > k)
        return committed[i];
    return -1;
  endfunction

  task automatic finish_test();
    check(monitor_errors == 0, $sformatf("%0d monitor errors", monitor_errors));
  endtask

  // TESTS
  task automatic test_alignment(int run);
    bit   reached;
    int   pace;
    random_skews();
    jitter = 1'b1;
    release_delay = 150;
    start_test($sformatf("alignment %0d, skews %0d %0d %0d %0d %0d %0d %0d %0d", run,
                         skew[0], skew[1], skew[2], skew[3], skew[4], skew[5], skew[6], skew[7]));
    wait_commits(24, 24 * 70 + 4 * 514 + 1000, reached);
    check(reached, "24 codewords committed");
    if (reached) begin
      check(committed[0] % 8 == 0, "first codeword is the first of a superframe");
      check(consecutive(0, 23), "codewords committed in order without gaps");
      pace = (commit_edge[23] - commit_edge[0]) * 100 / 23;
      check(pace <= 6500, $sformatf("fill keeps the line rate (%0d.%02d cycles per codeword)", pace / 100, pace % 100));
      check(writes_of_k[committed[0]] == 32, "first codeword written in 32 bank write cycles");
    end
    check(realign_events == 0 && toggle_changes == 0, "no realign request");
    check(aligned == 1'b1 && aligned_low_cycles == 0, "aligned from the first fill on");
    finish_test();
  endtask

  task automatic test_window();
    bit reached;
    int waited;
    for (int lane = 0; lane < 8; lane++) begin
      skew[lane] = random_below(4);
      skew_after_realign[lane] = skew[lane];
    end
    skew[6] = 24;
    skew_after_realign[6] = 3;
    jitter = 1'b1;
    release_delay = 150;
    start_test("starts outside the window");
    waited = 0;
    while (realign_events == 0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    check(realign_events == 1, "one realign event");
    check(toggle_changes == 1, "realign toggles changed once");
    check(committed.size() == 0, "nothing committed before the realign");
    wait_commits(8, 5000, reached);
    check(reached, "8 codewords committed after the realign");
    if (reached) begin
      check(committed[0] % 8 == 0, "first codeword is the first of a superframe");
      check(consecutive(0, 7), "codewords in order without gaps");
    end
    for (int lane = 0; lane < 8; lane++)
      check(lane_realigns[lane] == 1, $sformatf("lane %0d went back to hunting once", lane));
    check(realign_events == 1 && toggle_changes == 1, "no further realign");
    finish_test();
  endtask

  task automatic test_window_edge(int late);
    bit reached;
    for (int lane = 0; lane < 8; lane++) begin
      skew[lane] = 0;
      skew_after_realign[lane] = 0;
    end
    skew[4] = late;
    jitter = 1'b0;
    release_delay = 150;
    start_test($sformatf("one lane %0d words late", late));
    wait_commits(8, 6000, reached);
    check(reached, "8 codewords committed");
    if (late <= 15)
      check(realign_events == 0, "start accepted inside the 32-cycle window");
    else
      check(realign_events == 1, "start rejected outside the 32-cycle window");
    finish_test();
  endtask

  task automatic test_lock_loss(bit clock_stop);
    bit reached;
    int k_lost;
    int resumed;
    random_skews();
    jitter = 1'b1;
    release_delay = 150;
    start_test(clock_stop ? "lane clock stopped mid-codeword" : "lane loses lock mid-codeword");
    wait_commits(4, 4000, reached);
    check(reached, "4 codewords committed before the fault");
    if (clock_stop) begin
      wait_word(10);
      stop_from[5] = now;
      stop_until[5] = now + 100;
    end else begin
      arm_out_word = 10;
      arm_out_delay = 0;
      arm_out_length = 300;
      arm_out_lane = 3;
      wait_word(10);
    end
    k_lost = clock_stop ? fill_k : armed_k;
    wait_commits(12, 5000, reached);
    check(reached, "codewords committed after the lane returns");
    check(!was_committed(k_lost), $sformatf("partial codeword %0d not committed", k_lost));
    check(committed[3] == k_lost - 1, "codewords before the fault committed");
    resumed = first_commit_after(k_lost);
    check(resumed > k_lost && resumed % 8 == 0, $sformatf("fill resumed at a superframe start (%0d)", resumed));
    check(aligned_low_cycles > 0, "aligned dropped while the lane was out");
    check(realign_events == 0 && toggle_changes == 0, "no realign request");
    finish_test();
  endtask

  task automatic test_commit_window(int delay);
    bit reached;
    random_skews();
    jitter = 1'b0;
    release_delay = 150;
    start_test($sformatf("lane out %0d cycles after the last pop", delay));
    wait_commits(2, 4000, reached);
    check(reached, "2 codewords committed");
    arm_out_word = 31;
    arm_out_delay = delay;
    arm_out_length = 40;
    arm_out_lane = 2;
    wait_word(31);
    repeat (20) @(posedge clk);
    if (delay >= 4) begin
      check(was_committed(armed_k), $sformatf("codeword %0d committed", armed_k));
      check(commit_edge[committed.size() - 1] == armed_edge + 6, "committed 5 cycles after the pop of its last word");
    end else begin
      check(!was_committed(armed_k), $sformatf("codeword %0d not committed", armed_k));
    end
    wait_commits(committed.size() + 2, 4000, reached);
    check(reached, "fill resumes");
    finish_test();
  endtask

  task automatic test_slot_busy();
    bit reached;
    int k_first;
    random_skews();
    jitter = 1'b1;
    release_delay = 1 << 30;
    start_test("next slot busy");
    wait_commits(4, 4000, reached);
    check(reached, "4 codewords committed");
    k_first = committed[0];
    repeat (150) @(posedge clk);
    check(committed.size() == 4, "no commit while every slot is busy");
    check(!writes_of_k.exists(k_first + 4), "dropped codeword never written");
    check(aligned == 1'b0, "fill waits for the next superframe start");
    release_delay = 150;
    for (int s = 0; s < 4; s++)
      release_at[s] = now;
    wait_commits(5, 2000, reached);
    check(reached, "fill resumes after the release");
    if (reached)
      check(committed[4] == k_first + 8, $sformatf("next codeword %0d is the next superframe start", committed[4]));
    check(realign_events == 0 && toggle_changes == 0, "no realign request");
    finish_test();
  endtask

  task automatic test_degrade();
    bit reached;
    int flagged;
    random_skews();
    jitter = 1'b1;
    release_delay = 150;
    start_test("degrade flags at codeword boundaries");
    wait_commits(1, 4000, reached);
    for (int i = 0; i < 14; i++) begin
      wait_word(8 + random_below(16));
      cfg_degrade <= 8'(random_below(256));
    end
    wait_commits(16, 4000, reached);
    check(reached, "16 codewords committed");
    flagged = 0;
    foreach (committed[i])
      if (expected_degrade.exists(committed[i]) && expected_degrade[committed[i]] != 0)
        flagged++;
    check(flagged >= 8, $sformatf("%0d codewords filled with degrade flags set", flagged));
    finish_test();
  endtask

  task automatic deliver(bit error);
    delivered <= 1'b1;
    delivered_error <= error;
    @(posedge clk);
    delivered <= 1'b0;
    delivered_error <= 1'b0;
    repeat (3) @(posedge clk);
  endtask

  task automatic deliver_run(int errors, int correct);
    repeat (errors) deliver(1'b1);
    repeat (correct) deliver(1'b0);
  endtask

  task automatic wait_realigns(int count, int limit);
    int waited;
    waited = 0;
    while (realign_events < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_resume();
    bit reached;
    wait_commits(committed.size() + 2, 5000, reached);
    check(reached, "fill resumes after the realign");
  endtask

  // The payload writer writes or drops the committed codewords in commit order. A written and a
  // dropped codeword can end in one cycle, the written one being the older. A written codeword
  // fails where the bit of errors for its place in the superframe is set, and the output can
  // deliver it in the same cycle.
  task automatic writer_event(bit write, bit drop, logic [7:0] errors, bit to_output, output int k);
    int needed;
    bit reached;
    bit error;
    needed = writer_taken + int'(write) + int'(drop);
    wait_commits(needed, 5000, reached);
    if (!reached) begin
      check(1'b0, $sformatf("codeword %0d committed for the payload writer", needed - 1));
      k = -1;
      return;
    end
    k = committed[writer_taken];
    error = errors[k % 8];
    writer_taken = needed;
    written_valid <= write;
    written_error <= write & error;
    written_dropped <= drop;
    delivered <= write & to_output;
    delivered_error <= write & to_output & error;
    @(posedge clk);
    written_valid <= 1'b0;
    written_error <= 1'b0;
    written_dropped <= 1'b0;
    delivered <= 1'b0;
    delivered_error <= 1'b0;
    repeat (3) @(posedge clk);
  endtask

  task automatic write_codewords(int count, logic [7:0] errors, bit to_output);
    int k;
    repeat (count) writer_event(1'b1, 1'b0, errors, to_output, k);
  endtask

  // Correct codewords are written until codeword 0 of a superframe is the next committed.
  task automatic write_to_superframe();
    bit reached;
    int k;
    wait_commits(writer_taken + 1, 5000, reached);
    while (reached && committed[writer_taken] % 8 != 0) begin
      writer_event(1'b1, 1'b0, 8'h00, 1'b0, k);
      wait_commits(writer_taken + 1, 5000, reached);
    end
    check(reached, "codeword 0 of a superframe committed");
  endtask

  // A correct codeword clears the error run, and the 8th errored codeword in a row sends every
  // lane a realign request.
  task automatic test_error_run(int correct);
    bit reached;
    random_skews();
    jitter = 1'b1;
    release_delay = 150;
    start_test($sformatf("7 errors, %0d correct, 7 errors, then an error", correct));
    wait_commits(2, 4000, reached);
    check(reached, "2 codewords committed");
    deliver_run(7, correct);
    deliver_run(7, 0);
    check(realign_events == 0 && toggle_changes == 0, "no realign after 7 errors, a correct run and 7 errors");
    deliver(1'b1);
    check(realign_events == 1 && last_request == 8'hff, "realign at the 8th error in a row");

    // The output's events are registered before they count.
    if (realign_events == 1)
      check(request_edge - event_edge == 2,
            $sformatf("realign request seen %0d edges after the 8th error was sampled, expected 2", request_edge - event_edge));
    wait_resume();
    for (int lane = 0; lane < 8; lane++)
      check(lane_realigns[lane] == 1, $sformatf("lane %0d went back to hunting", lane));
    check(realign_events == 1 && toggle_changes == 1, "a single realign");
    finish_test();
  endtask

  // Lanes locked together on a marker pattern at codeword k of the true superframe write and
  // deliver 8 - k errored codewords and then k correct ones in every superframe. No error run
  // reaches 8, but codeword 0 fails in every superframe, and the 8th such superframe sends every
  // lane a realign request.
  task automatic test_error_pattern();
    bit reached;
    int events;
    int k;
    logic [7:0] errors;
    random_skews();
    jitter = 1'b1;
    release_delay = 150;
    start_test("errored and correct codewords in a repeated pattern");
    wait_commits(2, 4000, reached);
    check(reached, "2 codewords committed");
    for (int correct = 1; correct < 8; correct++) begin
      errors = 8'hff >> correct;
      write_to_superframe();
      events = realign_events;
      write_codewords(7 * 8, errors, 1'b1);
      check(realign_events == events,
            $sformatf("%0d errored and %0d correct repeated: no realign in 7 superframes", 8 - correct, correct));
      writer_event(1'b1, 1'b0, errors, 1'b1, k);
      check(realign_events == events + 1 && last_request == 8'hff,
            $sformatf("%0d errored and %0d correct repeated: realign at codeword 0 of the 8th superframe", 8 - correct, correct));
      if (realign_events == events + 1)
        check(request_edge - event_edge == 2,
              $sformatf("%0d errored and %0d correct repeated: realign request seen %0d edges after the write was sampled, expected 2",
                        8 - correct, correct, request_edge - event_edge));
      wait_resume();
    end
    finish_test();
  endtask

  // The request of a failed window leaves the error run as it is.
  task automatic test_error_window();
    bit reached;
    for (int lane = 0; lane < 8; lane++) begin
      skew[lane] = random_below(4);
      skew_after_realign[lane] = skew[lane];
    end
    jitter = 1'b1;
    release_delay = 150;
    start_test("failed window keeps the error run");
    wait_commits(2, 4000, reached);
    check(reached, "2 codewords committed");
    deliver_run(7, 0);
    check(realign_events == 0, "no realign after 7 errors");

    // Lane 6 relocks 24 words late
    out_from[6] = now;
    out_until[6] = now + 40;
    skew[6] = 24;
    wait_realigns(1, 4000);
    repeat (2) @(posedge clk);
    check(realign_events == 1 && last_request == 8'hff, "failed window sends every lane a request");
    wait_resume();

    deliver(1'b1);
    check(realign_events == 2 && last_request == 8'hff, "realign at the first error after the failed window, the 8th in a row");
    finish_test();
  endtask

  // A correct codeword 0 clears the count of superframes whose codeword 0 failed.
  task automatic test_first_clear();
    bit reached;
    int k;
    random_skews();
    jitter = 1'b1;
    release_delay = 150;
    start_test("correct codeword 0 clears the superframe count");
    wait_commits(2, 4000, reached);
    check(reached, "2 codewords committed");
    write_to_superframe();
    write_codewords(7 * 8, 8'h01, 1'b0);
    write_codewords(8, 8'h00, 1'b0);
    write_codewords(7 * 8, 8'h01, 1'b0);
    check(realign_events == 0, "no realign after 7 failed, 1 correct and 7 failed codewords 0");
    writer_event(1'b1, 1'b0, 8'h01, 1'b0, k);
    check(realign_events == 1 && last_request == 8'hff, "realign at the 8th failed codeword 0 in a row");
    check(consecutive(0, writer_taken - 1), "codewords committed in order without gaps");
    finish_test();
  endtask

  // The request of a failed window clears the count of superframes whose codeword 0 failed.
  task automatic test_first_window();
    bit reached;
    int k;
    for (int lane = 0; lane < 8; lane++) begin
      skew[lane] = random_below(4);
      skew_after_realign[lane] = skew[lane];
    end
    jitter = 1'b1;
    release_delay = 150;
    start_test("failed window clears the superframe count");
    wait_commits(2, 4000, reached);
    check(reached, "2 codewords committed");
    write_to_superframe();
    write_codewords(7 * 8, 8'h01, 1'b0);
    check(realign_events == 0, "no realign after 7 failed codewords 0");

    // Lane 6 relocks 24 words late
    out_from[6] = now;
    out_until[6] = now + 40;
    skew[6] = 24;
    wait_realigns(1, 4000);
    repeat (2) @(posedge clk);
    check(realign_events == 1 && last_request == 8'hff, "failed window sends every lane a request");
    wait_resume();

    write_to_superframe();
    write_codewords(7 * 8, 8'h01, 1'b0);
    check(realign_events == 1, "no realign after 7 failed codewords 0 following the failed window");
    writer_event(1'b1, 1'b0, 8'h01, 1'b0, k);
    check(realign_events == 2 && last_request == 8'hff, "realign at the 8th failed codeword 0 following the failed window");
    finish_test();
  endtask

  // Codeword 3 of the first superframe and codeword 0 of the second are dropped. Every later
  // written codeword must still be judged by its own flag, and a dropped codeword 0 neither
  // counts nor clears, so the request comes at codeword 0 of the 9th superframe.
  task automatic test_first_drop();
    bit reached;
    int k;
    random_skews();
    jitter = 1'b1;
    release_delay = 150;
    start_test("dropped codewords keep the superframe queue in order");
    wait_commits(2, 4000, reached);
    check(reached, "2 codewords committed");
    write_to_superframe();
    write_codewords(3, 8'h01, 1'b0);
    writer_event(1'b0, 1'b1, 8'h01, 1'b0, k);
    check(k % 8 == 3, $sformatf("codeword %0d dropped, expected codeword 3 of a superframe", k));
    write_codewords(4, 8'h01, 1'b0);
    writer_event(1'b0, 1'b1, 8'h01, 1'b0, k);
    check(k % 8 == 0, $sformatf("codeword %0d dropped, expected codeword 0 of a superframe", k));
    write_codewords(7 + 6 * 8, 8'h01, 1'b0);
    check(realign_events == 0, "no realign after 7 failed codewords 0 written and one dropped");
    writer_event(1'b1, 1'b0, 8'h01, 1'b0, k);
    check(realign_events == 1 && last_request == 8'hff, "realign at the 8th failed codeword 0 written");
    check(consecutive(0, writer_taken - 1), "codewords committed in order without gaps");
    finish_test();
  endtask

  // A written and a dropped codeword end in one cycle, codeword 0 written with codeword 1
  // dropped, and in the first superframe also codeword 7 written with the next codeword 0
  // dropped. Only the written codeword 0 counts, so the request comes at codeword 0 of the 9th
  // superframe.
  task automatic test_first_both();
    bit reached;
    int k;
    random_skews();
    jitter = 1'b1;
    release_delay = 150;
    start_test("written and dropped codewords in one cycle");
    wait_commits(2, 4000, reached);
    check(reached, "2 codewords committed");
    write_to_superframe();
    writer_event(1'b1, 1'b1, 8'h01, 1'b0, k);
    write_codewords(5, 8'h01, 1'b0);
    writer_event(1'b1, 1'b1, 8'h01, 1'b0, k);
    check(k % 8 == 7, $sformatf("codeword %0d written with the next dropped, expected codeword 7 of a superframe", k));
    write_codewords(7, 8'h01, 1'b0);
    for (int superframe = 0; superframe < 6; superframe++) begin
      writer_event(1'b1, 1'b1, 8'h01, 1'b0, k);
      write_codewords(6, 8'h01, 1'b0);
    end
    check(realign_events == 0, "no realign after 7 failed codewords 0 written");
    writer_event(1'b1, 1'b1, 8'h01, 1'b0, k);
    check(k % 8 == 0, $sformatf("codeword %0d written with the next dropped, expected codeword 0 of a superframe", k));
    check(realign_events == 1 && last_request == 8'hff, "realign at the 8th failed codeword 0 written");
    check(consecutive(0, writer_taken - 1), "codewords committed in order without gaps");
    finish_test();
  endtask

  // Random errors on written and delivered codewords, with at most 7 errored codewords in a row
  // and codeword 0 failing in at most 7 superframes in a row. Runs of both reach 7.
  task automatic test_noise();
    bit reached;
    bit error;
    int run;
    int first_run;
    int longest_run;
    int longest_first_run;
    int k;
    random_skews();
    jitter = 1'b1;
    release_delay = 150;
    start_test("noisy errors that never fail codeword 0 in 8 superframes in a row");
    wait_commits(2, 4000, reached);
    check(reached, "2 codewords committed");
    write_to_superframe();
    run = 0;
    first_run = 0;
    longest_run = 0;
    longest_first_run = 0;
    for (int i = 0; i < 24 * 8; i++) begin
      if (i % 8 == 0)
        error = first_run < 7;
      else
        error = random_below(3) != 0;
      if (run == 7 || (i % 8 == 7 && first_run < 7 && run == 6))
        error = 1'b0;
      if (i % 8 == 0)
        first_run = error ? first_run + 1 : 0;
      run = error ? run + 1 : 0;
      longest_run = run > longest_run ? run : longest_run;
      longest_first_run = first_run > longest_first_run ? first_run : longest_first_run;
      writer_event(1'b1, 1'b0, {8{error}}, 1'b1, k);
    end
    check(longest_run == 7 && longest_first_run == 7,
          $sformatf("error runs of %0d codewords and %0d superframes", longest_run, longest_first_run));
    check(realign_events == 0 && toggle_changes == 0, "no realign request");
    check(consecutive(0, writer_taken - 1), "codewords committed in order without gaps");
    finish_test();
  endtask

  task automatic test_enable();
    bit reached;
    int k_last;
    int resumed;
    random_skews();
    jitter = 1'b1;
    release_delay = 150;
    start_test("enable cleared and set");
    wait_commits(2, 4000, reached);
    wait_word(10);
    cfg_enable <= 1'b0;
    k_last = fill_k;
    repeat (400) @(posedge clk);
    check(committed[committed.size() - 1] == k_last, "codeword in progress finished");
    check(!writes_of_k.exists(k_last + 1) && !writes_of_k.exists(k_last + 2), "no codeword started while disabled");
    cfg_enable <= 1'b1;
    wait_commits(committed.size() + 4, 2000, reached);
    check(reached, "fill resumes after enable");
    resumed = first_commit_after(k_last);
    check(resumed > k_last + 1, $sformatf("fill resumed at codeword %0d", resumed));
    check(consecutive(committed.size() - 4, committed.size() - 1), "codewords in order after enable");
    check(aligned_low_cycles == 0, "lanes stay aligned");
    check(realign_events == 0 && toggle_changes == 0, "no realign request");
    finish_test();
  endtask

  task automatic test_discard_drain();
    bit reached;
    int stop_edge;
    int occupancy;
    int backlog;
    int held;
    random_skews();
    jitter = 1'b1;
    release_delay = 150;
    start_test("discard drains the healthy lanes");
    wait_commits(3, 4000, reached);
    check(reached, "3 codewords committed before the fault");
    wait_word(10);
    stop_edge = now;
    stop_from[5] = now;
    stop_until[5] = now + 200;
    first_discard_edge = -1;
    backlog = 0;
    held = 0;
    while (now < stop_edge + 190) begin
      @(posedge clk);
      for (int lane = 0; lane < 8; lane++) begin
        occupancy = fifo_count[lane] + int'(head_valid[lane]);
        if (lane == 5)
          continue;
        // A full buffer drains in 64 cycles, since words still arrive every other cycle.
        if (first_discard_edge < 0 || now < first_discard_edge + 64)
          backlog = occupancy > backlog ? occupancy : backlog;
        else
          held = occupancy > held ? occupancy : held;
      end
    end
    check(first_discard_edge >= 0, "fill discards while lane 5 has lost its clock");
    check(backlog >= 6, $sformatf("healthy lanes gathered a backlog (%0d words)", backlog));
    check(held <= 2, $sformatf("healthy lanes drained while discarding (%0d words held)", held));
    wait_commits(committed.size() + 4, 5000, reached);
    check(reached, "fill resumes after the lane returns");
    check(realign_events == 0 && toggle_changes == 0, "no realign request");
    finish_test();
  endtask

  // The core clock stops for 400 cycles in the middle of a codeword while the lanes write on,
  // so every buffer fills and drops words. The fill finds the gap at a tag check and drops the
  // codeword.
  task automatic test_core_stop();
    bit reached;
    int count;
    int waited;
    int drop_edge;
    int run;
    int run_start;
    int held;
    int full;
    int words;
    int overflow_count;
    int low_cycles;
    random_skews();
    jitter = 1'b1;
    release_delay = 150;
    start_test("core clock stopped while filling");
    wait_commits(3, 4000, reached);
    check(reached, "3 codewords committed before the stop");
    wait_word(10);

    // Stop
    overflow_until = 1 << 30;
    core_stop_cycles = 400;
    repeat (2) @(posedge clk);
    full = 0;
    for (int lane = 0; lane < 8; lane++)
      if (dropped[lane] > 0)
        full++;
    check(full == 8, $sformatf("every buffer filled while the core clock stopped (%0d lanes)", full));

    // Dropped codeword
    // The words that were in the buffers at the stop are still in step, so the codeword in
    // progress can be completed before the gap reaches the heads.
    waited = 0;
    while (aligned && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check(!aligned, "codeword dropped after the stop");
    drop_edge = now;
    count = committed.size();
    overflow_until = now + 4;                // until the first discard pops reach the buffers

    // Discard pops
    // The discard pops in every cycle of the settling count but its last two.
    while (now < drop_edge + 4 && lane_pop != 8'hff)
      @(posedge clk);
    run_start = now - drop_edge;
    run = 0;
    while (lane_pop == 8'hff && run < 200) begin
      run++;
      @(posedge clk);
    end
    held = 0;
    for (int lane = 0; lane < 8; lane++)
      if (fifo_count[lane] + int'(head_valid[lane]) > held)
        held = fifo_count[lane] + int'(head_valid[lane]);
    check(run >= 29, $sformatf("every lane popped at every cycle from edge %0d after the drop until the discard settles (%0d cycles)",
                               run_start, run));

    // Realignment
    wait_commits(count + 1, 4000, reached);
    check(reached, "a codeword committed after the drop");
    low_cycles = aligned_low_cycles;
    wait_commits(count + 8, 4000, reached);
    check(reached, "8 codewords committed after the drop");
    if (reached) begin
      check(committed[count] % 8 == 0, $sformatf("fill resumed at a superframe start (%0d)", committed[count]));
      check(consecutive(count, count + 7), "codewords committed in order without gaps");
    end
    check(aligned_low_cycles == low_cycles, "fill stays aligned after the realignment");
    words = 0;
    overflow_count = 0;
    for (int lane = 0; lane < 8; lane++) begin
      words += dropped[lane];
      overflow_count += overflows[lane];
    end
    check(overflow_count == 0, $sformatf("no word dropped after the codeword (%0d dropped)", overflow_count));
    check(realign_events == 0 && toggle_changes == 0, "no realign request");
    if (verbose)
      $display("  %0d words dropped while stopped, %0d cycles of discard pops, at most %0d words held at their end",
               words, run, held);
    finish_test();
  endtask

  task automatic core_reset(int release_edge);
    while (now < release_edge - 5)
      @(posedge clk);
    core_hold_until = release_edge;
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // Core resets released from 0 to 48 cycles ahead of a superframe start, so that the lanes come
  // back inside the spread of the starts or the settling time ends inside it.
  task automatic test_core_reset();
    bit reached;
    int superframe;
    int first_arrival;
    int count;
    int requests;
    int gap;
    int first;
    int expected;
    random_skews();
    jitter = 1'b0;
    release_delay = 150;
    start_test($sformatf("core reset across the superframe starts, skews %0d %0d %0d %0d %0d %0d %0d %0d",
                         skew[0], skew[1], skew[2], skew[3], skew[4], skew[5], skew[6], skew[7]));
    wait_commits(2, 4000, reached);
    check(reached, "2 codewords committed before the resets");
    for (int lead = 0; lead <= 48; lead++) begin
      // A core reset after an odd number of requests reaches the lanes as one more request, so
      // after a failed step the toggles are cleared by a reset of their own first.
      if (lane_realign_toggle != 8'h00) begin
        core_reset(now + 10);
        wait_commits(committed.size() + 1, 4000, reached);
      end
      superframe = slot_index[0] / SUPERFRAME_SLOTS + 1;
      first_arrival = 0;
      while (first_arrival - lead < now + 20) begin
        first_arrival = arrival(SUPERFRAME_SLOTS * superframe + 1, 0);
        for (int lane = 1; lane < 8; lane++)
          if (arrival(SUPERFRAME_SLOTS * superframe + 1, lane) < first_arrival)
            first_arrival = arrival(SUPERFRAME_SLOTS * superframe + 1, lane);
        superframe++;
      end
      superframe--;
      requests = toggle_changes + realign_events;
      core_reset(first_arrival - lead);
      count = committed.size();
      wait_commits(count + 1, 4000, reached);
      check(reached, $sformatf("release %0d cycles ahead: a codeword committed", lead));
      gap = first_start_edge - back_edge;
      first = reached ? committed[count] : -1;
      check(toggle_changes + realign_events == requests, $sformatf("release %0d cycles ahead: no realign request", lead));
      check(first % 8 == 0, $sformatf("release %0d cycles ahead: first codeword %0d starts a superframe", lead, first));
      // The lanes show locked again in the first cycle in which every lane_locked is high, and
      // the gap runs from that cycle to the first one with a superframe start at a locked head.
      expected = gap >= 32 ? 8 * superframe : 8 * superframe + 8;
      check(first == expected, $sformatf("first start %0d cycles after the lanes show locked: codeword %0d first, expected %0d", gap, first, expected));
      if (verbose)
        $display("  release %0d cycles ahead, first start %0d cycles after the lanes show locked, codeword %0d first, %0d expected",
                 lead, gap, first, expected);
    end
    finish_test();
  endtask

  // A lane loses its lock while the fill aligns or fills, at either phase of the pops, so that
  // a pop decided in the cycle in which the lock fell reaches the lane with its head emptied.
  // The latest lane is taken while aligning, because it is still popped there, and the earliest
  // while filling, because its start after the relock comes first.
  task automatic test_pop_lock_loss(bit filling, int delay);
    bit reached;
    int waited;
    int lane_out;
    int lost_edge;
    int k_lost;
    int resumed;
    int count;
    random_skews();
    jitter = 1'b0;
    release_delay = 150;
    if (filling)
      start_test($sformatf("lane loses lock %0d cycles after a lockstep pop", delay));
    else
      start_test($sformatf("lane loses lock %0d cycles into the alignment window", delay));

    // Lock loss
    lane_out = 0;
    for (int lane = 0; lane < 8; lane++)
      if (filling ? skew[lane] < skew[lane_out] : skew[lane] > skew[lane_out])
        lane_out = lane;
    k_lost = -1;
    if (filling) begin
      wait_commits(2, 4000, reached);
      check(reached, "2 codewords committed before the fault");
      arm_out_word = 10;
      arm_out_delay = delay;
      arm_out_length = 40;
      arm_out_lane = lane_out;
      wait_word(10);
      k_lost = armed_k;
      lost_edge = armed_edge + delay;
    end else begin
      waited = 0;
      while (window_from < 0 && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      check(window_from >= 0, "alignment window opened");
      lost_edge = now + delay;
      out_from[lane_out] = lost_edge;
      out_until[lane_out] = lost_edge + 40;
    end
    first_discard_edge = -1;
    ignored_pops = 0;
    count = committed.size();
    while (now < lost_edge + 20)
      @(posedge clk);

    // Discard and partial codeword
    check(first_discard_edge > lost_edge && first_discard_edge <= lost_edge + 5,
          $sformatf("fill discards by the 5th edge after the lock fell (first flag at edge %0d)", first_discard_edge - lost_edge));
    check(ignored_pops > 0, $sformatf("a pop decided before the fill saw lane %0d out reached it unlocked", lane_out));
    // The last word that may be written is the one popped in the cycle in which the lock fell.
    if (filling)
      check(last_write_edge <= lost_edge + 4, $sformatf("no bank write of a pop decided after the lock fell (write %0d edges after)",
                                                      last_write_edge - lost_edge));

    // Alignment after the relock
    wait_commits(count + 4, 5000, reached);
    check(reached, "4 codewords committed after the lane returns");
    if (filling)
      check(!was_committed(k_lost), $sformatf("partial codeword %0d not committed", k_lost));
    resumed = reached ? committed[count] : -1;
    check(resumed == 8 * relocked_superframe[lane_out] + 8,
          $sformatf("fill resumed at codeword %0d, the second superframe start after the relock is %0d",
                    resumed, 8 * relocked_superframe[lane_out] + 8));
    if (reached)
      check(consecutive(count, count + 3), "codewords in order after the relock");
    check(realign_events == 0 && toggle_changes == 0, "no realign request");
    if (verbose)
      $display("  lane %0d out at edge %0d, discard flagged %0d edges later, %0d pops ignored outside the discard",
               lane_out, lost_edge, first_discard_edge - lost_edge, ignored_pops);
    finish_test();
  endtask

  // Two lanes locked on a marker pattern, late or early against the true marker of the others.
  task automatic test_repeated_window(bit early);
    bit reached;
    int waited;
    int base;
    base = early ? 24 : 0;
    for (int lane = 0; lane < 8; lane++) begin
      skew[lane] = base + random_below(4);
      skew_after_realign[lane] = skew[lane];
    end
    skew[2] = 24 - base;
    skew[5] = 24 - base + 1;
    skew_after_realign[2] = skew[2];
    skew_after_realign[5] = skew[5];
    jitter = 1'b1;
    release_delay = 150;
    start_test(early ? "two lanes on an early marker pattern" : "two lanes on a late marker pattern");
    waited = 0;
    while (realign_events < 1 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    check(realign_events == 1 && last_request == 8'hff, $sformatf("first window failure: request to lanes %h, expected ff", last_request));
    waited = 0;
    while ((lane_realigns[2] == 0 || lane_realigns[5] == 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    skew_after_realign[2] = base + 1;
    skew_after_realign[5] = base + 2;
    waited = 0;
    while (realign_events < 2 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    check(realign_events == 2 && last_request == 8'h24, $sformatf("repeated window failure: request to lanes %h, expected 24", last_request));
    wait_commits(4, 5000, reached);
    check(reached, "4 codewords committed once lanes 2 and 5 are on the true marker");
    for (int lane = 0; lane < 8; lane++)
      check(lane_realigns[lane] == (lane == 2 || lane == 5 ? 2 : 1), $sformatf("lane %0d went back to hunting %0d times", lane, lane_realigns[lane]));
    check(realign_events == 2 && toggle_changes == 2, "no further realign");
    finish_test();
  endtask

  // Three lanes locked on a marker pattern 18 words behind the true marker of the other five,
  // so that every window fails with the same five lanes inside. The late starts reach the heads
  // within 32 cycles of the last early one, so a discard never settles between the two groups
  // and every window opens on the early lanes. Repeated failures go nine times to the three
  // lanes outside, nine times to the five inside, and so on.
  task automatic test_window_retries();
    localparam logic [7:0] OUTSIDE = 8'h52;
    int         early_skew;
    logic [7:0] expected;
    early_skew = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (OUTSIDE[lane]) begin
        skew[lane] = 18;
      end else begin
        skew[lane] = early_skew;
        early_skew++;
      end
      skew_after_realign[lane] = skew[lane];
    end
    jitter = 1'b0;
    release_delay = 150;
    start_test("repeated window failures with five lanes inside");
    for (int failures = 0; failures <= 28; failures++) begin
      wait_realigns(failures + 1, 5000);
      repeat (2) @(posedge clk);
      if (failures == 0)
        expected = 8'hff;
      else if ((failures - 1) / 9 % 2 == 0)
        expected = OUTSIDE;
      else
        expected = ~OUTSIDE;
      check(realign_events == failures + 1 && last_request == expected,
            $sformatf("window failure %0d: request to lanes %h, expected %h", failures + 1, last_request, expected));
    end

    // Lanes back to hunting by the next request
    wait_realigns(30, 5000);
    for (int lane = 0; lane < 8; lane++)
      check(lane_realigns[lane] == (OUTSIDE[lane] ? 19 : 11), $sformatf("lane %0d went back to hunting %0d times", lane, lane_realigns[lane]));
    check(committed.size() == 0, "nothing committed");
    finish_test();
  endtask

  // Error runs in a row, each once the fill has resumed after the last, with the given flags
  // at each run. A correct codeword or a failed window can come before a chosen run.
  task automatic test_search(string name, logic [7:0] flags [$], logic [7:0] expected [$],
                             int correct_before = -1, int window_before = -1);
    bit reached;
    int events;
    int toggles;
    int hunts [8];
    for (int lane = 0; lane < 8; lane++) begin
      skew[lane] = random_below(4);
      skew_after_realign[lane] = skew[lane];
      hunts[lane] = 0;
    end
    jitter = 1'b1;
    release_delay = 150;
    start_test(name);
    wait_commits(2, 4000, reached);
    check(reached, "2 codewords committed");
    for (int run = 0; run < expected.size(); run++) begin
      lane_alternate <= flags[run];
      if (run == correct_before)
        deliver(1'b0);

      // Lane 6 relocks 24 words late
      if (run == window_before) begin
        events = realign_events;
        out_from[6] = now;
        out_until[6] = now + 40;
        skew[6] = 24;
        wait_realigns(events + 1, 4000);
        repeat (2) @(posedge clk);
        check(realign_events == events + 1 && last_request == 8'hff,
              $sformatf("failed window before error run %0d: request to lanes %h, expected ff", run + 1, last_request));
        for (int lane = 0; lane < 8; lane++)
          hunts[lane]++;
        wait_resume();
      end

      events = realign_events;
      toggles = toggle_changes;
      deliver_run(8, 0);
      repeat (2) @(posedge clk);
      check(realign_events == events + 1 && toggle_changes == toggles + 1 && last_request == expected[run],
            $sformatf("error run %0d with lanes %h flagged: %0d requests, to lanes %h, expected one to %h",
                      run + 1, flags[run], toggle_changes - toggles, last_request, expected[run]));
      for (int lane = 0; lane < 8; lane++)
        hunts[lane] += int'(expected[run][lane]);
      wait_resume();
    end
    for (int lane = 0; lane < 8; lane++)
      check(lane_realigns[lane] == hunts[lane],
            $sformatf("lane %0d went back to hunting %0d times, expected %0d", lane, lane_realigns[lane], hunts[lane]));
    finish_test();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) | 32'd1;
    verbose = $test$plusargs("verbose");
    for (int run = 0; run < 4; run++)
      test_alignment(run);
    test_window();
    test_window_edge(15);
    test_window_edge(17);
    test_lock_loss(1'b0);
    test_lock_loss(1'b1);
    for (int delay = 0; delay < 6; delay++)
      test_commit_window(delay);
    test_slot_busy();
    test_degrade();
    test_error_run(1);
    test_error_run(7);
    test_error_run(8);
    test_error_pattern();
    test_error_window();
    test_first_clear();
    test_first_window();
    test_first_drop();
    test_first_both();
    test_noise();
    test_enable();
    test_discard_drain();
    test_core_stop();
    test_core_reset();
    for (int delay = 0; delay < 2; delay++) begin
      test_pop_lock_loss(1'b0, delay);
      test_pop_lock_loss(1'b1, delay);
    end
    test_repeated_window(1'b0);
    test_repeated_window(1'b1);
    test_window_retries();
    test_search("search over lanes 2 and 5",
                '{8'h24, 8'h24, 8'h24, 8'h24, 8'h24, 8'h24, 8'h24, 8'h24, 8'h24, 8'h24},
                '{8'hff, 8'h24, 8'hdb, 8'h04, 8'h20, 8'h04, 8'hff, 8'h24, 8'hdb, 8'h04});
    test_search("search over lanes 1, 4 and 7",
                '{8'h92, 8'h92, 8'h92, 8'h92, 8'h92, 8'h92, 8'h92, 8'h92, 8'h92, 8'h92, 8'h92, 8'h92, 8'h92, 8'h92},
                '{8'hff, 8'h92, 8'h6d, 8'h02, 8'h10, 8'h02, 8'h80, 8'h02, 8'h10, 8'h02, 8'hff, 8'h92, 8'h6d, 8'h02});
    test_search("error runs with no lane flagged",
                '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00},
                '{8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff});
    test_search("error runs with every lane flagged",
                '{8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff},
                '{8'hff, 8'hff, 8'hff, 8'h01, 8'h02, 8'h01, 8'h04, 8'h01});
    test_search("flags changed inside a search",
                '{8'h24, 8'h81, 8'h0f, 8'h0a, 8'h81, 8'hff, 8'h00, 8'h50, 8'h30, 8'h81, 8'h0f},
                '{8'hff, 8'h81, 8'hf0, 8'h02, 8'h08, 8'h02, 8'hff, 8'h50, 8'hcf, 8'h01, 8'h80});
    test_search("correct codeword ends the search",
                '{8'h24, 8'h24, 8'h24, 8'h24, 8'h24, 8'h24, 8'h24},
                '{8'hff, 8'h24, 8'hdb, 8'h04, 8'hff, 8'h24, 8'hdb}, 4, -1);
    test_search("failed window inside a search",
                '{8'h24, 8'h24, 8'h24, 8'h24, 8'h24, 8'h24, 8'h24, 8'h24},
                '{8'hff, 8'h24, 8'hdb, 8'h04, 8'h20, 8'h04, 8'hff, 8'h24}, -1, 4);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "fill_control unit tests failed");
    $finish;
  end

endmodule
