// Syndrome of every test word, from the row syndrome and the keys of the least reliable positions.
module chase_pattern_syndrome #(
  parameter P = 4,
  parameter T = 16
) (
  input  [5:0]     syndrome,
  input  [6*P-1:0] keys,
  output [6*T-1:0] pattern_syndrome
);

  // Pattern t adds the key of its highest set bit to the pattern without it.
  assign pattern_syndrome[5:0] = syndrome;

  genvar bit_index;
  genvar low;
  generate
    for (bit_index = 0; bit_index < P; bit_index = bit_index + 1) begin : g_bit
      for (low = 0; low < (1 << bit_index); low = low + 1) begin : g_low
        localparam PATTERN = (1 << bit_index) + low;
        assign pattern_syndrome[6 * PATTERN +: 6] = pattern_syndrome[6 * low +: 6] ^ keys[6 * bit_index +: 6];
      end
    end
  endgenerate

endmodule
