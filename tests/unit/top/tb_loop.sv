// Unit test of the iteration loop: sequencer, banks, both rotators and a stand-in decoder of the partitions' timing.
module tb_loop;

  localparam integer CODEWORDS = 10;
  localparam integer DECODE_EDGES = 10;

  logic          clk;
  logic          rst_n;
  logic          filled_valid;
  logic [1:0]    filled_slot;
  wire           slot_release;
  wire  [1:0]    release_slot;

  logic [15:0]   channel_write_enable;
  logic [111:0]  channel_write_address;
  logic [1023:0] channel_write_data;
  wire  [15:0]   channel_read_enable;
  wire  [111:0]  channel_read_address;
  wire  [1023:0] channel_read_data;
  wire  [15:0]   extrinsic_read_enable;
  wire  [111:0]  extrinsic_read_address;
  wire  [1023:0] extrinsic_read_data;
  wire  [15:0]   extrinsic_write_enable;
  wire  [111:0]  extrinsic_write_address;
  wire  [1023:0] extrinsic_write_data;

  wire           read_channel_enable;
  wire           read_extrinsic_enable;
  wire  [2:0]    read_rotation;
  wire           read_column_mode;
  wire           write_align_enable;
  wire           write_register_enable;
  wire  [2:0]    write_rotation;
  wire           write_column_mode;
  wire  [1023:0] partition_channel;
  wire  [1023:0] partition_extrinsic;
  logic [1023:0] decoder_output;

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
    .cfg_alpha1              (3'd1),
    .cfg_alpha2              (3'd2),
    .cfg_alpha3              (3'd3),
    .cfg_beta                (3'd4),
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

  bank_array u_bank_array (
    .clk                     (clk),
    .channel_read_enable     (channel_read_enable),
    .channel_read_address    (channel_read_address),
    .channel_read_data       (channel_read_data),
    .channel_write_enable    (channel_write_enable),
    .channel_write_address   (channel_write_address),
    .channel_write_data      (channel_write_data),
    .extrinsic_read_enable   (extrinsic_read_enable),
    .extrinsic_read_address  (extrinsic_read_address),
    .extrinsic_read_data     (extrinsic_read_data),
    .extrinsic_write_enable  (extrinsic_write_enable),
    .extrinsic_write_address (extrinsic_write_address),
    .extrinsic_write_data    (extrinsic_write_data)
  );

  read_rotator u_read_rotator (
    .clk                 (clk),
    .test_enable         (1'b0),
    .channel_enable      (read_channel_enable),
    .extrinsic_enable    (read_extrinsic_enable),
    .rotation            (read_rotation),
    .column_mode         (read_column_mode),
    .channel_data        (channel_read_data),
    .extrinsic_data      (extrinsic_read_data),
    .partition_channel   (partition_channel),
    .partition_extrinsic (partition_extrinsic)
  );

  write_rotator u_write_rotator (
    .clk                 (clk),
    .test_enable         (1'b0),
    .align_enable        (write_align_enable),
    .write_enable        (write_register_enable),
    .rotation            (write_rotation),
    .column_mode         (write_column_mode),
    .partition_extrinsic (decoder_output),
    .bank_data           (extrinsic_write_data)
  );

  initial clk = 1'b0;
  always #500 clk = ~clk;

  // CODEWORDS
  logic [3:0] channel_value [0:CODEWORDS-1][0:63][0:63];
  logic [3:0] extrinsic_value [0:CODEWORDS-1][0:3][0:63][0:63];

  // Stand-in decoder: every output value is the channel value plus the
  // weighted extrinsic flag plus one, so each half's result depends on the
  // previous half's values at the same position.
  function automatic logic [3:0] decode_value(input logic [3:0] channel, input logic [3:0] extrinsic, input logic [2:0] alpha);
    decode_value = channel + (alpha != 3'd0 ? extrinsic : 4'd0) + 4'd1;
  endfunction

  integer passed = 0;
  integer failed = 0;
  integer done_count = 0;
  integer checked_cycles = 0;

  task automatic check(input string name, input logic [31:0] actual, input logic [31:0] wanted);
    if (actual === wanted) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      if (failed < 30) begin
        $display("FAIL %s: got %0h, expected %0h", name, actual, wanted);
      end
    end
  endtask

  // PARTITION PORT REGISTERS AND DECODE DELAY
  logic          port_valid;
  logic          port_second;
  logic          port_last;
  logic          port_buffer;
  logic [2:0]    port_index;
  logic [2:0]    port_alpha;
  logic [1023:0] port_channel;
  logic [1023:0] port_extrinsic;
  logic [1023:0] decode_pipe [1:DECODE_EDGES];

  always @(posedge clk) begin
    port_valid <= decode_valid[0];
    port_second <= decode_second[0];
    port_last <= decode_last[0];
    port_buffer <= decode_buffer[0];
    port_index <= decode_index[2:0];
    port_alpha <= decode_alpha[2:0];
    port_channel <= partition_channel;
    port_extrinsic <= partition_extrinsic;
  end

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      for (int j = 0; j < 32; j++) begin
        decode_pipe[1][128*p + 4*j +: 4] <= decode_value(port_channel[128*p + 4*j +: 4], port_extrinsic[128*p + 4*j +: 4], port_alpha);
      end
    end
    for (int stage = 2; stage <= DECODE_EDGES; stage++) begin
      decode_pipe[stage] <= decode_pipe[stage - 1];
    end
  end

  assign decoder_output = decode_pipe[DECODE_EDGES];

  // CHECKS AT THE PORT REGISTERS
  // Each stream's halves are counted from the controls, and codewords are
  // numbered in the order in which their first halves start.
  integer stream_codeword [0:1];
  integer stream_half [0:1];
  integer started = 0;
  integer done_order [$];
  integer start_stream [$];

  always @(negedge clk) begin
    integer s;
    integer c;
    integer half;
    integer k;
    integer h;
    integer row;
    integer column;
    if (rst_n && port_valid) begin
      s = int'(port_buffer);
      if (port_index == 3'd0 && !port_second) begin
        if (port_alpha == 3'd0) begin
          stream_codeword[s] = started;
          stream_half[s] = 0;
          start_stream.push_back(s);
          started = started + 1;
        end else begin
          stream_half[s] = stream_half[s] + 1;
        end
      end
      c = stream_codeword[s];
      half = stream_half[s];
      k = int'(port_index);
      h = int'(port_second);
      checked_cycles = checked_cycles + 1;
      check("port alpha", 32'(port_alpha), 32'(half));
      check("port last", 32'(port_last), 32'(half == 3));
      for (int p = 0; p < 8; p++) begin
        for (int j = 0; j < 32; j++) begin
          if (half % 2 == 0) begin
            row = 8 * k + p;
            column = 32 * h + j;
          end else begin
            column = 8 * k + p;
            row = 32 * h + j;
          end
          check($sformatf("codeword %0d half %0d partition %0d channel %0d", c, half, p, j), 32'(port_channel[128*p + 4*j +: 4]), 32'(channel_value[c][row][column]));
          if (half > 0) begin
            check($sformatf("codeword %0d half %0d partition %0d extrinsic %0d", c, half, p, j), 32'(port_extrinsic[128*p + 4*j +: 4]), 32'(extrinsic_value[c][half - 1][row][column]));
          end
        end
      end
    end
    if (done_valid) begin
      done_count = done_count + 1;
      done_order.push_back(int'(done_buffer));
    end
  end

  // FILL
  logic [3:0] slot_free;

  always @(posedge clk) begin
    if (slot_release) begin
      slot_free[release_slot] <= 1'b1;
    end
  end

  initial begin
    integer c;
    integer half;
    integer row;
    integer column;
    integer t;
    integer n;
    integer v;
    integer bi;
    integer bj;
    integer b;
    logic [1:0] slot;

    for (c = 0; c < CODEWORDS; c++) begin
      for (row = 0; row < 64; row++) begin
        for (column = 0; column < 64; column++) begin
          channel_value[c][row][column] = 4'($urandom);
        end
      end
      for (half = 0; half < 3; half++) begin
        for (row = 0; row < 64; row++) begin
          for (column = 0; column < 64; column++) begin
            extrinsic_value[c][half][row][column] = decode_value(channel_value[c][row][column], half == 0 ? 4'd0 : extrinsic_value[c][half - 1][row][column], 3'(half));
          end
        end
      end
    end

    rst_n = 1'b0;
    filled_valid = 1'b0;
    filled_slot = 2'd0;
    channel_write_enable = '0;
    channel_write_address = '0;
    channel_write_data = '0;
    slot_free = 4'hf;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Codewords are written in the fill's order, one lane word a cycle,
    // into the channel slots in turn once each slot is free.
    slot = 2'd0;
    for (c = 0; c < CODEWORDS; c++) begin
      while (!slot_free[slot]) begin
        @(negedge clk);
      end
      slot_free[slot] = 1'b0;
      for (t = 0; t < 32; t++) begin
        @(negedge clk);
        channel_write_enable = '0;
        for (n = 0; n < 2; n++) begin
          for (v = 0; v < 4; v++) begin
            bi = 2 * (t / 4) + n;
            bj = 4 * (t % 4) + v;
            b = (bj + 2 * (bi / 2) + 8 * (bi % 2)) % 16;
            channel_write_enable[b] = 1'b1;
            channel_write_address[7*b +: 7] = 7'(16 * slot + bi);
            for (int u = 0; u < 4; u++) begin
              for (int x = 0; x < 4; x++) begin
                channel_write_data[64*b + 4*(4*u+x) +: 4] = channel_value[c][4*bi+u][4*bj+x];
              end
            end
          end
        end
      end
      @(negedge clk);
      channel_write_enable = '0;
      repeat (4) @(negedge clk);
      filled_valid = 1'b1;
      filled_slot = slot;
      @(negedge clk);
      filled_valid = 1'b0;
      slot = slot + 2'd1;
      repeat (20) @(negedge clk);
    end

    while (done_count < CODEWORDS && $time < 64'd100_000_000) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);

    check("codewords started", 32'(started), 32'(CODEWORDS));
    check("codewords done", 32'(done_count), 32'(CODEWORDS));
    check("half-iteration cycles", 32'(checked_cycles), 32'(CODEWORDS * 64));
    for (c = 0; c < done_order.size(); c++) begin
      check("done buffer in start order", 32'(done_order[c]), 32'(start_stream[c]));
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("loop test failed");
    end
    $finish;
  end

endmodule
