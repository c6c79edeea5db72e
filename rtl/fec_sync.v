// Two-flop synchronizer into the receiving clock domain.
module fec_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input              reset_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] first;
  reg [WIDTH-1:0] second;

  always @(posedge clk) begin
    if (!reset_n) begin
      first <= {WIDTH{1'b0}};
      second <= {WIDTH{1'b0}};
    end else begin
      first <= d;
      second <= first;
    end
  end

  assign q = second;

endmodule
