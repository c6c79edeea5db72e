// Which of the 32 positions of a half row has the given syndrome as its key.
module chase_slot_match #(
  parameter [383:0] KEYS = 384'd0
) (
  input  [5:0]  syndrome,
  input         second,
  output [31:0] match
);

  // PREDECODE
  wire [7:0] high;
  wire [7:0] low;

  genvar value;
  generate
    for (value = 0; value < 8; value = value + 1) begin : g_predecode
      assign high[value] = (syndrome[5:3] == value);
      assign low[value] = (syndrome[2:0] == value);
    end
  endgenerate

  // SLOTS
  genvar slot;
  generate
    for (slot = 0; slot < 32; slot = slot + 1) begin : g_slot
      localparam [5:0] FIRST_KEY = KEYS[6 * slot +: 6];
      localparam [5:0] SECOND_KEY = KEYS[6 * (slot + 32) +: 6];
      wire first_half_hit = high[FIRST_KEY[5:3]] && low[FIRST_KEY[2:0]];
      wire second_half_hit = high[SECOND_KEY[5:3]] && low[SECOND_KEY[2:0]];
      assign match[slot] = second ? second_half_hit : first_half_hit;
    end
  endgenerate

endmodule
