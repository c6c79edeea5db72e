// Reset synchronizer model for unit testbenches, asserting at once and releasing at the second clock edge.
module tb_reset_sync (
  input  clk,
  input  reset_n,
  output reset_n_sync
);

  logic first;
  logic second;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // The reset also gates the output, so it is low from time zero even
  // when no edge of the reset is seen.
  assign reset_n_sync = reset_n & second;

endmodule
