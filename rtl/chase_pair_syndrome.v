// Syndrome of the odd-parity pattern of each pair 2k and 2k+1.
module chase_pair_syndrome #(
  parameter T = 16
) (
  input  [6*T-1:0] pattern_syndrome,
  input            parity,            // parity of the hard decisions
  output [3*T-1:0] pair_syndrome
);

  // Patterns 2k and 2k+1 have opposite parity, and only the odd one
  // corrects a position.
  genvar pair;
  generate
    for (pair = 0; pair < T / 2; pair = pair + 1) begin : g_pair
      localparam [5:0] EVEN = 2 * pair;
      wire first_odd = parity ^ (^EVEN);
      assign pair_syndrome[6 * pair +: 6] = first_odd ? pattern_syndrome[12 * pair +: 6] : pattern_syndrome[12 * pair + 6 +: 6];
    end
  endgenerate

endmodule
