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
  logic        write_valid = 1'b0;
  logic        write_second = 1'b0;
  logic        write_buffer = 1'b0;
  logic [2:0]  write_index = 3'd0;
  logic [31:0] write_bits = 32'd0;
  logic        read_buffer = 1'b0;
  logic [5:0]  read_row = 6'd0;
  wire  [7:0]  read_data;

  decision_buffer u_dut (
    .clk          (clk),
    .test_enable  (1'b0),
    .write_valid  (write_valid),
    .write_second (write_second),
    .write_buffer (write_buffer),
    .write_index  (write_index),
    .write_bits   (write_bits),
    .read_buffer  (read_buffer),
    .read_row     (read_row),
    .read_data    (read_data)
  );

  always #0.5 clk = !clk;

  // MODEL
  // A row is checked only once all eight of its columns have been written,
  // because the buffer has no reset.
  logic [63:0] columns [2][8];
  bit   [63:0] written [2][8];
  logic [7:0]  expected_data;
  logic [7:0]  request_data;
  bit          request_valid = 1'b0;
  bit          expect_valid = 1'b0;

  function automatic logic [7:0] model_row(input logic buffer, input logic [5:0] row);
    logic [7:0] result;
    for (int column = 0; column < 8; column++) begin
      result[column] = columns[buffer][column][row];
    end
    return result;
  endfunction

  function automatic bit model_known(input logic buffer, input logic [5:0] row);
    bit result = 1'b1;
    for (int column = 0; column < 8; column++) begin
      result = result & written[buffer][column][row];
    end
    return result;
  endfunction

  // The row read at one edge shows the writes of that edge, not of the next.
  always @(posedge clk) begin
    expected_data = request_data;
    expect_valid = request_valid;
    if (write_valid) begin
      columns[write_buffer][write_index][32 * write_second +: 32] = write_bits;
      written[write_buffer][write_index][32 * write_second +: 32] = '1;
    end
    request_data = model_row(read_buffer, read_row);
    request_valid = model_known(read_buffer, read_row);
  end

  int data_checks = 0;

  always @(negedge clk) begin
    if (expect_valid) begin
      check(read_data == expected_data, $sformatf("read data %h expected %h buffer %0d row %0d", read_data, expected_data, u_dut.read_buffer_port, u_dut.read_row_port));
      data_checks++;
    end
  end

  task automatic drive_random(input int write_percent);
    write_valid = ($urandom % 100) < write_percent;
    write_second = 1'($urandom);
    write_buffer = 1'($urandom);
    write_index = 3'($urandom);
    write_bits = $urandom;
    read_buffer = 1'($urandom);
    read_row = 6'($urandom);
  endtask

  initial begin
    foreach (written[b, c]) written[b][c] = '0;
    repeat (2) @(negedge clk);

    // FILL EVERY COLUMN HALF
    for (int group = 0; group < 32; group++) begin
      write_valid = 1'b1;
      {write_buffer, write_index, write_second} = 5'(group);
      write_bits = $urandom;
      @(negedge clk);
    end
    write_valid = 1'b0;

    // READ EVERY ROW OF BOTH HALVES
    for (int row = 0; row < 128; row++) begin
      {read_buffer, read_row} = 7'(row);
      @(negedge clk);
    end

    // RANDOM WRITES AND READS
    for (int n = 0; n < 22000; n++) begin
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
