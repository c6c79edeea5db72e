// Testbench for the clock gate, reset synchronizer and two-flop synchronizer wrappers.
`timescale 1ns/1ps

module tb_fec_wrappers;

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

  // DEVICES
  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic reset_n = 1'b0;
  logic [3:0] d = 4'd0;
  logic sync_reset_n = 1'b0;
  wire  gated_clk;
  wire  reset_n_sync;
  wire  [3:0] q;

  fec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fec_reset_sync u_reset_sync (
    .clk          (clk),
    .reset_n      (reset_n),
    .reset_n_sync (reset_n_sync)
  );

  fec_sync #(.WIDTH(4)) u_sync (
    .clk     (clk),
    .reset_n (sync_reset_n),
    .d       (d),
    .q       (q)
  );

  integer gated_edges = 0;
  always @(posedge gated_clk) gated_edges++;

  task automatic cycle();
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  initial begin
    // CLOCK GATE
    repeat (2) cycle();
    gated_edges = 0;
    repeat (3) cycle();
    check(gated_edges == 0, "gate closed");

    // Enable changes in the high phase must not cut or add a pulse.
    #5 clk = 1'b1;
    #1 enable = 1'b1;
    #1 check(gated_clk == 1'b0, "no pulse from enable in high phase");
    #3 clk = 1'b0;
    #1 check(gated_clk == 1'b0, "gated clock low");
    gated_edges = 0;
    repeat (4) cycle();
    check(gated_edges == 4, "gate open");
    #5 clk = 1'b1;
    #1 enable = 1'b0;
    #1 check(gated_clk == 1'b1, "pulse kept when enable falls in high phase");
    #3 clk = 1'b0;
    gated_edges = 0;
    repeat (2) cycle();
    check(gated_edges == 0, "gate closed again");
    test_enable = 1'b1;
    repeat (3) cycle();
    check(gated_edges == 3, "test enable opens gate");
    test_enable = 1'b0;

    // RESET SYNCHRONIZER
    reset_n = 1'b0;
    #1 check(reset_n_sync == 1'b0, "reset asserted with clock stopped");
    reset_n = 1'b1;
    #1 check(reset_n_sync == 1'b0, "held after release without clock");
    cycle();
    check(reset_n_sync == 1'b0, "held after first edge");
    cycle();
    check(reset_n_sync == 1'b1, "released at second edge");
    cycle();
    #2 reset_n = 1'b0;
    #1 check(reset_n_sync == 1'b0, "asserts between edges");
    #1 reset_n = 1'b1;
    cycle();
    check(reset_n_sync == 1'b0, "short pulse held for first edge");
    cycle();
    check(reset_n_sync == 1'b1, "short pulse released at second edge");

    // TWO-FLOP SYNCHRONIZER
    sync_reset_n = 1'b0;
    d = 4'hA;
    cycle();
    cycle();
    check(q == 4'h0, "synchronizer held in reset");
    sync_reset_n = 1'b1;
    cycle();
    check(q == 4'h0, "one edge after reset");
    cycle();
    check(q == 4'hA, "two edges after reset");
    d = 4'h5;
    cycle();
    check(q == 4'hA, "one edge latency not reached");
    cycle();
    check(q == 4'h5, "two edges latency");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_fec_wrappers failed");
    end
    $finish;
  end

endmodule
