// Flag that falls at once with an asynchronous reset and rises at the first clock edge after its release.
module fec_release_flag (
  input  clk,
  input  reset_n,
  output released
);

  // The set pin holds the inverted output low from the reset pin without an
  // inverter in the reset path, and the low D raises it at the first edge.
  DFFASRHQNx1_ASAP7_75t_R u_flag (
    .QN     (released),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .CLK    (clk)
  );

endmodule
