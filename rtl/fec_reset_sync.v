// Reset synchronizer with asynchronous assertion and release on the second clock edge.
module fec_reset_sync (
  input  clk,
  input  reset_n,
  output reset_n_sync
);

  wire first_qn;

  // The first stage is cleared and the second is set, so the output falls
  // at once from either pin without an inverter in the reset path.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .QN     (first_qn),
    .D      (1'b1),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .QN     (reset_n_sync),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .CLK    (clk)
  );

endmodule
