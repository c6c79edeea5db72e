// Testbench for the head register and degrade clamp.
`timescale 1ns/1ps

module tb_lane_clamp;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  logic        clk = 1'b0;
  logic        load = 1'b0;
  logic        degrade = 1'b0;
  logic [65:0] word = 66'd0;
  wire  [63:0] data;
  wire         codeword_start;
  wire         superframe_start;

  lane_clamp u_dut (
    .clk              (clk),
    .test_enable      (1'b0),
    .load             (load),
    .degrade          (degrade),
    .word             (word),
    .data             (data),
    .codeword_start   (codeword_start),
    .superframe_start (superframe_start)
  );

  always #0.5 clk = !clk;

  function automatic logic [63:0] clamped(input logic [63:0] value);
    logic [63:0] result;
    for (int i = 0; i < 16; i++) begin
      result[4 * i +: 4] = {value[4 * i + 3], 3'b000};
    end
    return result;
  endfunction

  logic [65:0] held;
  logic        degraded;

  initial begin
    held = 66'd0;
    degraded = 1'b0;
    @(negedge clk);
    load = 1'b1;
    word = 66'd0;
    @(negedge clk);
    for (int n = 0; n < 2000; n++) begin
      bit do_load;
      bit do_degrade;
      logic [65:0] value;
      do_load = ($urandom % 3) != 0;
      do_degrade = ($urandom % 2) != 0;
      value = 66'({$urandom, $urandom, $urandom});
      load = do_load;
      degrade = do_degrade;
      word = value;
      @(posedge clk);
      if (do_load) held = value;
      degraded = do_degrade;
      // Inputs change after the edge and must not reach the outputs.
      #0.1 load = !do_load;
      degrade = !do_degrade;
      word = ~value;
      @(negedge clk);
      check({superframe_start, codeword_start} == held[65:64], "head tags");
      check(data == (degraded ? clamped(held[63:0]) : held[63:0]), "head data");
    end

    // A flag change applies to the held word from the next cycle
    load = 1'b1;
    degrade = 1'b0;
    word = {2'b11, 64'hFEDC_BA98_7654_3210};
    @(negedge clk);
    load = 1'b0;
    degrade = 1'b1;
    check(data == 64'hFEDC_BA98_7654_3210 && codeword_start && superframe_start, "flag not yet taken");
    @(negedge clk);
    check(data == 64'h8888_8888_0000_0000 && codeword_start && superframe_start, "clamp keeps signs and clears magnitudes");
    degrade = 1'b0;
    @(negedge clk);
    check(data == 64'hFEDC_BA98_7654_3210, "clamp released");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_lane_clamp failed");
    end
    $finish;
  end

endmodule
