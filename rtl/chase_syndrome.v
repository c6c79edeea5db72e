// Hamming syndrome and parity of the hard decisions of one half row.
module chase_syndrome #(
  parameter [383:0] KEYS = 384'd0
) (
  input      [31:0] hard,
  input             second,
  output reg [5:0]  syndrome,
  output            parity
);

  integer slot;

  always @* begin
    syndrome = 6'd0;
    for (slot = 0; slot < 32; slot = slot + 1) begin
      if (hard[slot]) begin
        syndrome = syndrome ^ (second ? KEYS[6 * (slot + 32) +: 6] : KEYS[6 * slot +: 6]);
      end
    end
  end

  assign parity = ^hard;

endmodule
