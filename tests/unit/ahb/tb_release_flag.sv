// Release flag model for unit testbenches, low at once with the reset and high from the first clock edge after it.
module tb_release_flag (
  input  clk,
  input  reset_n,
  output released
);

  logic flag;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flag <= 1'b0;
    end else begin
      flag <= 1'b1;
    end
  end

  // The reset also gates the output, so the flag is low from time zero
  // even when no edge of the reset is seen.
  assign released = reset_n & flag;

endmodule
