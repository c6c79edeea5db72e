// Testbench for the decision buffer write and read ports.
`timescale 1ns/1ps

module tb_decision_buffer;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 10) $display("FAIL %s at %0t", name, $time);
    end
  endtask

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        write_valid = 1'b0;
  logic        write_second = 1'b0;
  logic        write_buffer = 1'b0;
  logic [2:0]  write_index = 3'd0;
  logic [31:0] write_bits = 32'd0;
  logic        write_fail = 1'b0;
  logic        read_buffer = 1'b0;
  logic [5:0]  read_row = 6'd0;
  wire  [7:0]  read_data;
  wire         read_fail;

  decision_buffer u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .write_valid  (write_valid),
    .write_second (write_second),
    .write_buffer (write_buffer),
    .write_index  (write_index),
    .write_bits   (write_bits),
    .write_fail   (write_fail),
    .read_buffer  (read_buffer),
    .read_row     (read_row),
    .read_data    (read_data),
    .read_fail    (read_fail)
  );

  always #0.5 clk = !clk;

  // MODEL
  logic [63:0] columns [2][8];
  logic        flags [2][8][2];
  logic [7:0]  expected_data;
  logic        expected_fail;
  logic [7:0]  request_data;
  logic        request_fail;
  bit          request_valid = 1'b0;
  bit          expect_valid = 1'b0;
  bit          flags_known = 1'b0;

  function automatic logic [7:0] model_row(input logic buffer, input logic [5:0] row);
    logic [7:0] result;
    for (int column = 0; column < 8; column++) begin
      result[column] = columns[buffer][column][row];
    end
    return result;
  endfunction

  function automatic logic model_fail(input logic buffer);
    logic result = 1'b0;
    for (int column = 0; column < 8; column++) begin
      result = result | flags[buffer][column][0] | flags[buffer][column][1];
    end
    return result;
  endfunction

  // The row read at one edge shows the writes of that edge, not of the next.
  always @(posedge clk) begin
    expected_data = request_data;
    expected_fail = request_fail;
    expect_valid = request_valid;
    if (!rst_n) begin
      // The reset opens every gate, so every column half takes the write bits.
      expected_fail = 1'b0;
      foreach (flags[b, c, h]) flags[b][c][h] = 1'b0;
      foreach (columns[b, c]) columns[b][c] = {write_bits, write_bits};
      flags_known = 1'b1;
    end else if (write_valid) begin
      columns[write_buffer][write_index][32 * write_second +: 32] = write_bits;
      flags[write_buffer][write_index][write_second] = write_fail;
    end
    request_data = model_row(read_buffer, read_row);
    request_fail = model_fail(read_buffer);
    request_valid = 1'b1;
  end

  int data_checks = 0;

  always @(negedge clk) begin
    if (expect_valid && flags_known) begin
        check(read_fail == expected_fail, "read fail");
      if (!$isunknown(expected_data)) begin
        check(read_data == expected_data, $sformatf("read data %h expected %h buffer %0d row %0d", read_data, expected_data, u_dut.read_buffer_port, u_dut.read_row_port));
        data_checks++;
      end
    end
  end

  task automatic drive_random(input int write_percent);
    write_valid = ($urandom % 100) < write_percent;
    write_second = 1'($urandom);
    write_buffer = 1'($urandom);
    write_index = 3'($urandom);
    write_bits = $urandom;
    write_fail = ($urandom % 8) == 0;
    read_buffer = 1'($urandom);
    read_row = 6'($urandom);
  endtask

  initial begin
    // RESET CLEARS THE FAIL FLAGS
    foreach (columns[b, c]) columns[b][c] = 'x;
    @(negedge clk);
    write_valid = 1'b1;
    write_fail = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    write_valid = 1'b0;
    read_buffer = 1'b0;
    repeat (2) @(negedge clk);
    check(read_fail == 1'b0, "flags clear after reset, half 0");
    read_buffer = 1'b1;
    repeat (2) @(negedge clk);
    check(read_fail == 1'b0, "flags clear after reset, half 1");

    // FILL EVERY COLUMN HALF
    for (int group = 0; group < 32; group++) begin
      write_valid = 1'b1;
      {write_buffer, write_index, write_second} = 5'(group);
      write_bits = $urandom;
      write_fail = 1'b0;
      @(negedge clk);
    end
    write_valid = 1'b0;

    // READ EVERY ROW OF BOTH HALVES
    for (int row = 0; row < 128; row++) begin
      {read_buffer, read_row} = 7'(row);
      @(negedge clk);
    end

    // RANDOM WRITES AND READS
    for (int n = 0; n < 20000; n++) begin
      drive_random(40);
      @(negedge clk);
    end

    // RESET IN MID-TRAFFIC, THEN A READ IN THE FIRST CYCLE AFTER
    rst_n = 1'b0;
    repeat (4) begin
      drive_random(100);
      @(negedge clk);
    end
    rst_n = 1'b1;
    write_valid = 1'b0;
    read_buffer = 1'b1;
    read_row = 6'd5;
    @(negedge clk);
    @(negedge clk);
    check(read_fail == 1'b0, "no fail flag after reset");
    for (int n = 0; n < 2000; n++) begin
      drive_random(40);
      @(negedge clk);
    end

    check(data_checks > 15000, "enough data checks");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_decision_buffer failed");
    end
    $finish;
  end

endmodule
