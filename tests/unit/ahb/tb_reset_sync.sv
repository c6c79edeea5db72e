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

  assign reset_n_sync = second;

endmodule
