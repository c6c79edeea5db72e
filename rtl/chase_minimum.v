// Smallest of the masked distances.
module chase_minimum #(
  parameter T = 16
) (
  input  [T-1:0]   mask,
  input  [3*T-1:0] distance,
  output [2:0]     minimum
);

  // THRESHOLDS
  // at_least[k] holds when every masked distance is k or more, which keeps
  // the search flat instead of a chain of comparisons.
  reg [7:1] at_least;
  integer   level;
  integer   pattern;

  always @* begin
    for (level = 1; level < 8; level = level + 1) begin
      at_least[level] = 1'b1;
      for (pattern = 0; pattern < T; pattern = pattern + 1) begin
        if (mask[pattern] && distance[3 * pattern +: 3] < level[2:0]) begin
          at_least[level] = 1'b0;
        end
      end
    end
  end

  // ENCODING
  assign minimum[2] = at_least[4];
  assign minimum[1] = at_least[6] || (at_least[2] && !at_least[4]);
  assign minimum[0] = at_least[7] || (at_least[5] && !at_least[6]) || (at_least[3] && !at_least[4]) || (at_least[1] && !at_least[2]);

endmodule
