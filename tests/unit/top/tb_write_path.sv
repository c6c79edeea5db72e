// Unit test of the extrinsic write path from the partitions' outputs into the banks.
module tb_write_path;

  localparam integer STREAM = 1;

  logic          clk;
  logic [15:0]   extrinsic_read_enable;
  logic [111:0]  extrinsic_read_address;
  wire  [1023:0] extrinsic_read_data;
  logic [15:0]   extrinsic_write_enable;
  logic [111:0]  extrinsic_write_address;
  wire  [1023:0] extrinsic_write_data;

  logic          align_enable;
  logic          write_enable;
  logic [2:0]    rotation;
  logic          column_mode;
  logic [1023:0] partition_extrinsic;

  logic [3:0]    value [0:63][0:63];
  integer        passed = 0;
  integer        failed = 0;

  bank_array u_bank_array (
    .clk                     (clk),
    .channel_read_enable     (16'd0),
    .channel_read_address    (112'd0),
    .channel_read_data       (),
    .channel_write_enable    (16'd0),
    .channel_write_address   (112'd0),
    .channel_write_data      (1024'd0),
    .extrinsic_read_enable   (extrinsic_read_enable),
    .extrinsic_read_address  (extrinsic_read_address),
    .extrinsic_read_data     (extrinsic_read_data),
    .extrinsic_write_enable  (extrinsic_write_enable),
    .extrinsic_write_address (extrinsic_write_address),
    .extrinsic_write_data    (extrinsic_write_data)
  );

  write_rotator u_write_rotator (
    .clk                 (clk),
    .test_enable         (1'b0),
    .align_enable        (align_enable),
    .write_enable        (write_enable),
    .rotation            (rotation),
    .column_mode         (column_mode),
    .partition_extrinsic (partition_extrinsic),
    .bank_data           (extrinsic_write_data)
  );

  initial clk = 1'b0;
  always #500 clk = ~clk;

  function automatic integer bank_of(input integer bi, input integer bj);
    bank_of = (bj + 2 * (bi / 2) + 8 * (bi % 2)) % 16;
  endfunction

  // Block (bi, bj) that bank b holds in cycle t, from the slot order.
  function automatic integer block_row(input integer b, input integer t, input integer mode);
    integer q;
    q = (b - (2 * (t / 2) + 8 * (t % 2)) + 32) % 16;
    block_row = mode != 0 ? 8 * (t % 2) + 2 * ((q % 8) / 2) + q / 8 : 2 * (t / 2) + q / 8;
  endfunction

  function automatic integer block_column(input integer b, input integer t, input integer mode);
    integer q;
    q = (b - (2 * (t / 2) + 8 * (t % 2)) + 32) % 16;
    block_column = mode != 0 ? 2 * (t / 2) + q % 2 : 8 * (t % 2) + q % 8;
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
    integer mode;
    integer n;
    integer t;
    integer p;
    integer j;
    integer b;
    integer bi;
    integer bj;
    integer u;
    integer v;
    integer row;
    integer column;

    extrinsic_read_enable = '0;
    extrinsic_read_address = '0;
    extrinsic_write_enable = '0;
    extrinsic_write_address = '0;
    align_enable = 1'b0;
    write_enable = 1'b0;
    rotation = '0;
    column_mode = 1'b0;
    partition_extrinsic = '0;

    for (mode = 0; mode < 2; mode++) begin
      for (row = 0; row < 64; row++) begin
        for (column = 0; column < 64; column++) begin
          value[row][column] = 4'($urandom);
        end
      end

      // PARTITION OUTPUTS TO BANK WRITES
      // Data changes before edge 14, rotation and mode after it, and the
      // bank address and enable after edge 15, so the bank writes at edge 16.
      for (n = 0; n < 18; n++) begin
        @(negedge clk);
        align_enable = n < 16;
        if (n < 16) begin
          for (p = 0; p < 8; p++) begin
            for (j = 0; j < 32; j++) begin
              if (mode == 0) begin
                row = 8 * (n / 2) + p;
                column = 32 * (n % 2) + j;
              end else begin
                column = 8 * (n / 2) + p;
                row = 32 * (n % 2) + j;
              end
              partition_extrinsic[128*p + 4*j +: 4] = value[row][column];
            end
          end
        end
        t = n - 1;
        write_enable = t >= 0 && t < 16;
        if (t >= 0 && t < 16) begin
          rotation = 3'(((2 * (t / 2) + 8 * (t % 2)) % 16) / 2);
          column_mode = mode[0];
        end
        t = n - 2;
        extrinsic_write_enable = (t >= 0 && t < 16) ? '1 : '0;
        for (b = 0; b < 16; b++) begin
          extrinsic_write_address[7*b +: 7] = 7'(16 * STREAM + block_row(b, t, mode));
        end
      end
      @(negedge clk);
      extrinsic_write_enable = '0;

      // CHECK EVERY BANK WORD
      for (bi = 0; bi < 16; bi++) begin
        @(negedge clk);
        extrinsic_read_enable = '1;
        for (b = 0; b < 16; b++) begin
          extrinsic_read_address[7*b +: 7] = 7'(16 * STREAM + bi);
        end
        @(posedge clk);
        #1;
        for (bj = 0; bj < 16; bj++) begin
          b = bank_of(bi, bj);
          for (u = 0; u < 4; u++) begin
            for (v = 0; v < 4; v++) begin
              check($sformatf("mode %0d bank %0d address %0d value %0d", mode, b, 16 * STREAM + bi, 4 * u + v), extrinsic_read_data[64*b + 4*(4*u+v) +: 4], value[4*bi+u][4*bj+v]);
            end
          end
        end
      end
      @(negedge clk);
      extrinsic_read_enable = '0;
    end

    // Cross-check of the two helper functions against the bank map.
    for (mode = 0; mode < 2; mode++) begin
      for (t = 0; t < 16; t++) begin
        for (b = 0; b < 16; b++) begin
          if (bank_of(block_row(b, t, mode), block_column(b, t, mode)) != b) begin
            failed = failed + 1;
            $display("FAIL slot order: mode %0d cycle %0d bank %0d", mode, t, b);
          end
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("write path test failed");
    end
    $finish;
  end

endmodule
