// Weighted input, hard decision and reliability of 32 positions.
module chase_input (
  input  [127:0] channel,
  input  [127:0] extrinsic,
  input  [2:0]   alpha,
  output [31:0]  hard,
  output [127:0] reliability
);

  // Take e as zero when alpha is 0, because the first half does not read the
  // extrinsic banks and its input is unknown in simulation.
  wire use_extrinsic = alpha != 3'd0;

  genvar position;
  generate
    for (position = 0; position < 32; position = position + 1) begin : g_position
      wire [3:0] channel_value = channel[4 * position +: 4];
      wire [3:0] extrinsic_value = use_extrinsic ? extrinsic[4 * position +: 4] : 4'd0;

      // WEIGHTED EXTRINSIC
      // The arithmetic shift rounds a negative product down, which is a
      // magnitude rounded up.
      wire [5:0] product = alpha * extrinsic_value[2:0];
      wire       round_up = extrinsic_value[3] && product[1:0] != 2'b00;
      wire [3:0] term = product[5:2] + {3'b000, round_up};

      // SIGN AND MAGNITUDE OF THE SUM
      // A zero sum keeps the channel sign.
      wire       same_sign = (channel_value[3] == extrinsic_value[3]) || term == 4'd0;
      wire [4:0] total = {2'b00, channel_value[2:0]} + {1'b0, term};
      wire [4:0] difference = {2'b00, channel_value[2:0]} - {1'b0, term};
      wire       channel_larger = !difference[4];
      wire [4:0] negated = 5'd0 - difference;
      wire [4:0] magnitude = same_sign ? total : channel_larger ? difference : negated;

      assign hard[position] = (same_sign || channel_larger) ? channel_value[3] : extrinsic_value[3];
      assign reliability[4 * position +: 4] = magnitude[4] ? 4'd15 : magnitude[3:0];
    end
  endgenerate

endmodule
