// Reliability at the correction position of each odd-parity test word, looked up in one half row.
module chase_fetch #(
  parameter T = 16,
  parameter [383:0] KEYS = 384'd0
) (
  input  [3*T-1:0] pair_syndrome,
  input  [127:0]   reliability,
  input            second,
  output [2*T-1:0] fetched            // zero where the position lies in the other half
);

  genvar pair;
  generate
    for (pair = 0; pair < T / 2; pair = pair + 1) begin : g_pair
      wire [31:0] match;
      reg  [3:0]  value;
      integer     slot;

      chase_slot_match #(
        .KEYS (KEYS)
      ) u_match (
        .syndrome (pair_syndrome[6 * pair +: 6]),
        .second   (second),
        .match    (match)
      );

      always @* begin
        value = 4'd0;
        for (slot = 0; slot < 32; slot = slot + 1) begin
          value = value | (reliability[4 * slot +: 4] & {4{match[slot]}});
        end
      end

      assign fetched[4 * pair +: 4] = value;
    end
  endgenerate

endmodule
