// Unit test of the channel and extrinsic read path from the fill's writes to the partitions.
module tb_read_path;

  localparam integer SLOT = 2;
  localparam integer STREAM = 1;

  logic          clk;
  logic [15:0]   channel_read_enable;
  logic [111:0]  channel_read_address;
  wire  [1023:0] channel_read_data;
  logic [15:0]   channel_write_enable;
  logic [111:0]  channel_write_address;
  logic [1023:0] channel_write_data;
  logic [15:0]   extrinsic_read_enable;
  logic [111:0]  extrinsic_read_address;
  wire  [1023:0] extrinsic_read_data;
  logic [15:0]   extrinsic_write_enable;
  logic [111:0]  extrinsic_write_address;
  logic [1023:0] extrinsic_write_data;

  logic          channel_enable;
  logic          extrinsic_enable;
  logic [2:0]    rotation;
  logic          column_mode;
  wire  [1023:0] partition_channel;
  wire  [1023:0] partition_extrinsic;

  logic [3:0]    channel_value [0:63][0:63];
  logic [3:0]    extrinsic_value [0:63][0:63];
  integer        passed = 0;
  integer        failed = 0;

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
    .channel_enable      (channel_enable),
    .extrinsic_enable    (extrinsic_enable),
    .rotation            (rotation),
    .column_mode         (column_mode),
    .channel_data        (channel_read_data),
    .extrinsic_data      (extrinsic_read_data),
    .partition_channel   (partition_channel),
    .partition_extrinsic (partition_extrinsic)
  );

  initial clk = 1'b0;
  always #500 clk = ~clk;

  function automatic integer bank_of(input integer bi, input integer bj);
    bank_of = (bj + 2 * (bi / 2) + 8 * (bi % 2)) % 16;
  endfunction

  function automatic logic [63:0] block_word(input integer bi, input integer bj, input logic extrinsic);
    for (int u = 0; u < 4; u++) begin
      for (int v = 0; v < 4; v++) begin
        block_word[4*(4*u+v) +: 4] = extrinsic ? extrinsic_value[4*bi+u][4*bj+v] : channel_value[4*bi+u][4*bj+v];
      end
    end
  endfunction

  // Block row of the block that bank b holds in cycle t, from the slot order.
  function automatic integer read_block_row(input integer b, input integer t, input logic column);
    integer k;
    integer h;
    integer q;
    k = t / 2;
    h = t % 2;
    q = (b - (2 * k + 8 * h) + 32) % 16;
    if (column) begin
      read_block_row = 8 * h + 2 * ((q % 8) / 2) + q / 8;
    end else begin
      read_block_row = 2 * k + q / 8;
    end
  endfunction

  task automatic check(input string name, input logic [3:0] actual, input logic [3:0] wanted);
    if (actual === wanted) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      if (failed < 20) begin
        $display("FAIL %s: got %h, expected %h", name, actual, wanted);
      end
    end
  endtask

  initial begin
    integer b;
    integer t;
    integer n;
    integer v;
    integer bi;
    integer bj;
    integer mode;
    integer p;
    integer j;
    integer row;
    integer column;

    channel_read_enable = '0;
    channel_read_address = '0;
    channel_write_enable = '0;
    channel_write_address = '0;
    channel_write_data = '0;
    extrinsic_read_enable = '0;
    extrinsic_read_address = '0;
    extrinsic_write_enable = '0;
    extrinsic_write_address = '0;
    extrinsic_write_data = '0;
    channel_enable = 1'b0;
    extrinsic_enable = 1'b0;
    rotation = '0;
    column_mode = 1'b0;

    for (row = 0; row < 64; row++) begin
      for (column = 0; column < 64; column++) begin
        channel_value[row][column] = 4'($urandom);
        extrinsic_value[row][column] = 4'($urandom);
      end
    end

    // FILL ORDER
    // Lane word t carries blocks bi = 2 (t div 4) + n, bj = 4 (t mod 4) + v.
    for (t = 0; t < 32; t++) begin
      @(negedge clk);
      channel_write_enable = '0;
      for (n = 0; n < 2; n++) begin
        for (v = 0; v < 4; v++) begin
          bi = 2 * (t / 4) + n;
          bj = 4 * (t % 4) + v;
          b = bank_of(bi, bj);
          if (channel_write_enable[b]) begin
            failed = failed + 1;
            $display("FAIL fill word %0d writes bank %0d twice", t, b);
          end
          channel_write_enable[b] = 1'b1;
          channel_write_address[7*b +: 7] = 7'(16 * SLOT + bi);
          channel_write_data[64*b +: 64] = block_word(bi, bj, 1'b0);
        end
      end
    end

    // Extrinsic banks are written directly, block by block.
    for (bi = 0; bi < 16; bi++) begin
      @(negedge clk);
      channel_write_enable = '0;
      for (bj = 0; bj < 16; bj++) begin
        b = bank_of(bi, bj);
        extrinsic_write_enable[b] = 1'b1;
        extrinsic_write_address[7*b +: 7] = 7'(16 * STREAM + bi);
        extrinsic_write_data[64*b +: 64] = block_word(bi, bj, 1'b1);
      end
    end
    @(negedge clk);
    extrinsic_write_enable = '0;

    // READ BOTH MODES
    // Addresses change after edge 0, rotation and mode after edge 1, and the
    // read register is checked after edge 2.
    for (mode = 0; mode < 2; mode++) begin
      for (t = 0; t < 18; t++) begin
        @(negedge clk);
        if (t < 16) begin
          channel_read_enable = '1;
          extrinsic_read_enable = '1;
          for (b = 0; b < 16; b++) begin
            channel_read_address[7*b +: 7] = 7'(16 * SLOT + read_block_row(b, t, mode[0]));
            extrinsic_read_address[7*b +: 7] = 7'(16 * STREAM + read_block_row(b, t, mode[0]));
          end
        end else begin
          channel_read_enable = '0;
          extrinsic_read_enable = '0;
        end
        if (t >= 1 && t < 17) begin
          channel_enable = 1'b1;
          extrinsic_enable = 1'b1;
          rotation = 3'(((2 * ((t - 1) / 2) + 8 * ((t - 1) % 2)) % 16) / 2);
          column_mode = mode[0];
        end else begin
          channel_enable = 1'b0;
          extrinsic_enable = 1'b0;
        end
        if (t >= 2) begin
          for (p = 0; p < 8; p++) begin
            for (j = 0; j < 32; j++) begin
              if (mode == 0) begin
                row = 8 * ((t - 2) / 2) + p;
                column = 32 * ((t - 2) % 2) + j;
              end else begin
                column = 8 * ((t - 2) / 2) + p;
                row = 32 * ((t - 2) % 2) + j;
              end
              check($sformatf("mode %0d cycle %0d partition %0d channel %0d", mode, t - 2, p, j), partition_channel[128*p + 4*j +: 4], channel_value[row][column]);
              check($sformatf("mode %0d cycle %0d partition %0d extrinsic %0d", mode, t - 2, p, j), partition_extrinsic[128*p + 4*j +: 4], extrinsic_value[row][column]);
            end
          end
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("read path test failed");
    end
    $finish;
  end

endmodule
