// Unit test of the iteration sequencer's schedule against a reference model of the slots.
module tb_iteration_sequencer;

  localparam integer EDGES = 12000;
  localparam integer RESET_EDGE = 6000;
  localparam integer DONE_DELAY = 18;

  logic          clk;
  logic          rst_n;
  logic [2:0]    cfg_alpha1;
  logic [2:0]    cfg_alpha2;
  logic [2:0]    cfg_alpha3;
  logic [2:0]    cfg_beta;
  logic          filled_valid;
  logic [1:0]    filled_slot;

  wire           slot_release;
  wire  [1:0]    release_slot;
  wire  [15:0]   channel_read_enable;
  wire  [111:0]  channel_read_address;
  wire  [15:0]   extrinsic_read_enable;
  wire  [111:0]  extrinsic_read_address;
  wire  [15:0]   extrinsic_write_enable;
  wire  [111:0]  extrinsic_write_address;
  wire           read_channel_enable;
  wire           read_extrinsic_enable;
  wire  [2:0]    read_rotation;
  wire           read_column_mode;
  wire           write_align_enable;
  wire           write_register_enable;
  wire  [2:0]    write_rotation;
  wire           write_column_mode;
  wire  [7:0]    decode_valid;
  wire  [7:0]    decode_second;
  wire  [23:0]   decode_alpha;
  wire  [23:0]   decode_beta;
  wire  [7:0]    decode_last;
  wire  [7:0]    decode_buffer;
  wire  [23:0]   decode_index;
  wire           done_valid;
  wire           done_buffer;

  iteration_sequencer u_sequencer (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .cfg_alpha1              (cfg_alpha1),
    .cfg_alpha2              (cfg_alpha2),
    .cfg_alpha3              (cfg_alpha3),
    .cfg_beta                (cfg_beta),
    .filled_valid            (filled_valid),
    .filled_slot             (filled_slot),
    .slot_release            (slot_release),
    .release_slot            (release_slot),
    .channel_read_enable     (channel_read_enable),
    .channel_read_address    (channel_read_address),
    .extrinsic_read_enable   (extrinsic_read_enable),
    .extrinsic_read_address  (extrinsic_read_address),
    .extrinsic_write_enable  (extrinsic_write_enable),
    .extrinsic_write_address (extrinsic_write_address),
    .read_channel_enable     (read_channel_enable),
    .read_extrinsic_enable   (read_extrinsic_enable),
    .read_rotation           (read_rotation),
    .read_column_mode        (read_column_mode),
    .write_align_enable      (write_align_enable),
    .write_register_enable   (write_register_enable),
    .write_rotation          (write_rotation),
    .write_column_mode       (write_column_mode),
    .decode_valid            (decode_valid),
    .decode_second           (decode_second),
    .decode_alpha            (decode_alpha),
    .decode_beta             (decode_beta),
    .decode_last             (decode_last),
    .decode_buffer           (decode_buffer),
    .decode_index            (decode_index),
    .done_valid              (done_valid),
    .done_buffer             (done_buffer)
  );

  initial clk = 1'b0;
  always #500 clk = ~clk;

  // REFERENCE MODEL
  // One record per address edge: what the bank addresses registered at
  // that edge belong to.
  typedef struct packed {
    logic       active;
    logic       stream;
    logic [1:0] half;
    logic [1:0] slot;
    logic [3:0] cycle;
    logic [2:0] alpha;
    logic [2:0] beta;
  } record_t;

  record_t     record [0:EDGES+32] = '{default: '0};
  integer      edge_count = 0;
  integer      first_edge = -1;
  integer      last_reset_edge = 0;
  logic [1:0]  queue [$];
  logic [1:0]  busy;
  logic [1:0]  next_half [0:1];
  logic [1:0]  channel [0:1];
  logic [2:0]  alpha1 [0:1];
  logic [2:0]  alpha2 [0:1];
  logic [2:0]  alpha3 [0:1];
  logic [2:0]  beta [0:1];

  integer      passed = 0;
  integer      failed = 0;
  integer      starts = 0;
  integer      bypass_starts = 0;
  integer      codewords_done = 0;
  integer      filled_count = 0;
  integer      idle_slots = 0;

  task automatic check(input string name, input logic [31:0] actual, input logic [31:0] wanted);
    if (actual === wanted) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      if (failed < 30) begin
        $display("FAIL edge %0d %s: got %0h, expected %0h", edge_count, name, actual, wanted);
      end
    end
  endtask

  // Record of the address edge k edges before e, empty when a reset came
  // in between.
  function automatic record_t stage_record(input integer e, input integer k);
    stage_record = last_reset_edge > e - k ? '0 : record[e - k];
  endfunction

  function automatic integer rotation_of(input integer t);
    rotation_of = (2 * (t / 2) + 8 * (t % 2)) % 16;
  endfunction

  // Block row of the block that bank b holds in cycle t of a half.
  function automatic integer block_row(input integer b, input integer t, input logic column);
    integer q;
    q = (b - rotation_of(t) + 16) % 16;
    if (column) begin
      block_row = 8 * (t % 2) + 2 * ((q % 8) / 2) + q / 8;
    end else begin
      block_row = 2 * (t / 2) + q / 8;
    end
  endfunction

  always @(posedge clk) begin
    record_t slot_record;
    integer  s;
    integer  t;
    logic    stream;
    logic    queue_was_empty;

    edge_count <= edge_count + 1;
    if (!rst_n) begin
      first_edge = -1;
      last_reset_edge = edge_count;
      queue.delete();
      busy = 2'b00;
      for (t = 0; t <= 16; t++) begin
        record[edge_count + t] <= '0;
      end
    end else begin
      if (first_edge < 0) begin
        first_edge = edge_count;
      end
      queue_was_empty = queue.size() == 0;
      if (filled_valid) begin
        queue.push_back(filled_slot);
      end
      if ((edge_count - first_edge) % 16 == 0) begin
        s = (edge_count - first_edge) / 16;
        stream = s[0];
        slot_record = '0;
        slot_record.stream = stream;
        if (busy[stream]) begin
          slot_record.active = 1'b1;
          slot_record.half = next_half[stream];
          slot_record.slot = channel[stream];
          case (next_half[stream])
            2'd1: slot_record.alpha = alpha1[stream];
            2'd2: slot_record.alpha = alpha2[stream];
            default: slot_record.alpha = alpha3[stream];
          endcase
          slot_record.beta = beta[stream];
          if (next_half[stream] == 2'd3) begin
            busy[stream] = 1'b0;
          end
          next_half[stream] = next_half[stream] + 2'd1;
        end else if (queue.size() != 0) begin
          starts = starts + 1;
          if (queue_was_empty) begin
            bypass_starts = bypass_starts + 1;
          end
          busy[stream] = 1'b1;
          next_half[stream] = 2'd1;
          channel[stream] = queue.pop_front();
          alpha1[stream] = cfg_alpha1;
          alpha2[stream] = cfg_alpha2;
          alpha3[stream] = cfg_alpha3;
          beta[stream] = cfg_beta;
          slot_record.active = 1'b1;
          slot_record.half = 2'd0;
          slot_record.slot = channel[stream];
          slot_record.alpha = 3'd0;
          slot_record.beta = cfg_beta;
        end else begin
          idle_slots = idle_slots + 1;
        end
        for (t = 0; t < 16; t++) begin
          slot_record.cycle = 4'(t);
          record[edge_count + 1 + t] <= slot_record;
        end
      end
    end
  end

  // OUTPUT CHECKS
  // Every output is compared after each edge with the record of the address
  // edge that it belongs to.
  always @(negedge clk) begin
    record_t r0;
    record_t r1;
    record_t r2;
    record_t r13;
    record_t r14;
    record_t r15;
    record_t r_done;
    integer  e;
    integer  b;
    integer  p;

    e = edge_count - 1;
    if (e >= 20) begin
      r0 = stage_record(e, 0);
      r1 = stage_record(e, 1);
      r2 = stage_record(e, 2);
      r13 = stage_record(e, 13);
      r14 = stage_record(e, 14);
      r15 = stage_record(e, 15);
      r_done = stage_record(e, DONE_DELAY);

      // edge 0
      check("channel_read_enable", 32'(channel_read_enable), r0.active ? 32'hffff : 32'h0);
      check("extrinsic_read_enable", 32'(extrinsic_read_enable), r0.active && r0.half != 2'd0 ? 32'hffff : 32'h0);
      if (r0.active) begin
        for (b = 0; b < 16; b++) begin
          check($sformatf("channel_read_address[%0d]", b), 32'(channel_read_address[7*b +: 7]), 32'(16 * r0.slot + block_row(b, int'(r0.cycle), r0.half[0])));
          check($sformatf("extrinsic_read_address[%0d]", b), 32'(extrinsic_read_address[7*b +: 7]), 32'(16 * r0.stream + block_row(b, int'(r0.cycle), r0.half[0])));
        end
      end

      // edge 1
      check("read_channel_enable", 32'(read_channel_enable), 32'(r1.active));
      check("read_extrinsic_enable", 32'(read_extrinsic_enable), 32'(r1.active && r1.half != 2'd0));
      check("slot_release", 32'(slot_release), 32'(r1.active && r1.half == 2'd3 && r1.cycle == 4'd15));
      if (r1.active) begin
        check("read_rotation", 32'(read_rotation), 32'(rotation_of(int'(r1.cycle)) / 2));
        check("read_column_mode", 32'(read_column_mode), 32'(r1.half[0]));
      end
      if (slot_release) begin
        check("release_slot", 32'(release_slot), 32'(r1.slot));
      end

      // edge 2
      for (p = 0; p < 8; p++) begin
        check($sformatf("decode_valid[%0d]", p), 32'(decode_valid[p]), 32'(r2.active));
        if (r2.active) begin
          check("decode_second", 32'(decode_second[p]), 32'(r2.cycle[0]));
          check("decode_alpha", 32'(decode_alpha[3*p +: 3]), 32'(r2.alpha));
          check("decode_beta", 32'(decode_beta[3*p +: 3]), 32'(r2.beta));
          check("decode_last", 32'(decode_last[p]), 32'(r2.half == 2'd3));
          check("decode_buffer", 32'(decode_buffer[p]), 32'(r2.stream));
          check("decode_index", 32'(decode_index[3*p +: 3]), 32'(r2.cycle[3:1]));
        end
      end

      // edges 13 to 15
      check("write_align_enable", 32'(write_align_enable), 32'(r13.active && r13.half != 2'd3));
      check("write_register_enable", 32'(write_register_enable), 32'(r14.active && r14.half != 2'd3));
      if (r14.active && r14.half != 2'd3) begin
        check("write_rotation", 32'(write_rotation), 32'(rotation_of(int'(r14.cycle)) / 2));
        check("write_column_mode", 32'(write_column_mode), 32'(r14.half[0]));
      end
      check("extrinsic_write_enable", 32'(extrinsic_write_enable), r15.active && r15.half != 2'd3 ? 32'hffff : 32'h0);
      if (r15.active && r15.half != 2'd3) begin
        for (b = 0; b < 16; b++) begin
          check($sformatf("extrinsic_write_address[%0d]", b), 32'(extrinsic_write_address[7*b +: 7]), 32'(16 * r15.stream + block_row(b, int'(r15.cycle), r15.half[0])));
        end
      end

      // codeword done
      check("done_valid", 32'(done_valid), 32'(r_done.active && r_done.half == 2'd3 && r_done.cycle == 4'd15));
      if (done_valid) begin
        codewords_done = codewords_done + 1;
        check("done_buffer", 32'(done_buffer), 32'(r_done.stream));
      end
    end
  end

  // STIMULUS
  initial begin
    integer wait_cycles;
    integer n;
    logic [1:0] next_slot;

    rst_n = 1'b0;
    filled_valid = 1'b0;
    filled_slot = 2'd0;
    cfg_alpha1 = 3'd2;
    cfg_alpha2 = 3'd3;
    cfg_alpha3 = 3'd4;
    cfg_beta = 3'd5;
    next_slot = 2'd0;
    for (n = 0; n < 6; n++) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    // A burst of three after an idle start, then the line rate with
    // random phase and idle gaps.
    for (n = 0; n < 25; n++) begin
      @(negedge clk);
    end
    for (n = 0; n < 3; n++) begin
      @(negedge clk);
      filled_valid = 1'b1;
      filled_slot = next_slot;
      next_slot = next_slot + 2'd1;
      filled_count = filled_count + 1;
      @(negedge clk);
      filled_valid = 1'b0;
    end
    while (edge_count < EDGES - 200) begin
      wait_cycles = 63 + $urandom_range(0, 3);
      if ($urandom_range(0, 15) == 0) begin
        wait_cycles = wait_cycles + $urandom_range(0, 200);
      end
      for (n = 0; n < wait_cycles; n++) begin
        @(negedge clk);
        if (edge_count == RESET_EDGE) begin
          rst_n = 1'b0;
        end
        if (edge_count == RESET_EDGE + 4) begin
          rst_n = 1'b1;
        end
        if (edge_count % 37 == 0) begin
          cfg_alpha1 = 3'($urandom);
          cfg_alpha2 = 3'($urandom);
          cfg_alpha3 = 3'($urandom);
          cfg_beta = 3'($urandom);
        end
      end
      filled_valid = rst_n;
      filled_slot = next_slot;
      if (rst_n) begin
        next_slot = next_slot + 2'd1;
        filled_count = filled_count + 1;
      end
      @(negedge clk);
      filled_valid = 1'b0;
    end
    for (n = 0; n < 200; n++) begin
      @(negedge clk);
    end

    $display("COVERAGE filled %0d, started %0d, started at the deciding edge %0d, done %0d, idle slots %0d", filled_count, starts, bypass_starts, codewords_done, idle_slots);
    if (bypass_starts == 0 || codewords_done < 100) begin
      failed = failed + 1;
      $display("FAIL coverage");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("iteration sequencer test failed");
    end
    $finish;
  end

endmodule
