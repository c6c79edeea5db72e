// The P least reliable of 8 positions, sorted by reliability and then position.
module chase_group_sort #(
  parameter P = 4
) (
  input      [31:0]    reliability,
  output reg [4*P-1:0] list_reliability,
  output reg [3*P-1:0] list_index
);

  // PAIRWISE ORDER
  // ahead[8a+b] is set when position a comes before position b.
  wire [63:0] ahead;

  genvar a;
  genvar b;
  generate
    for (a = 0; a < 8; a = a + 1) begin : g_first
      assign ahead[9 * a] = 1'b0;
      for (b = a + 1; b < 8; b = b + 1) begin : g_second
        wire not_above = reliability[4 * a +: 4] <= reliability[4 * b +: 4];
        assign ahead[8 * a + b] = not_above;
        assign ahead[8 * b + a] = !not_above;
      end
    end
  endgenerate

  // RANKS
  wire [23:0] rank;

  genvar position;
  generate
    for (position = 0; position < 8; position = position + 1) begin : g_rank
      wire [1:0] count01 = {1'b0, ahead[position]} + {1'b0, ahead[8 + position]};
      wire [1:0] count23 = {1'b0, ahead[16 + position]} + {1'b0, ahead[24 + position]};
      wire [1:0] count45 = {1'b0, ahead[32 + position]} + {1'b0, ahead[40 + position]};
      wire [1:0] count67 = {1'b0, ahead[48 + position]} + {1'b0, ahead[56 + position]};
      wire [2:0] count03 = {1'b0, count01} + {1'b0, count23};
      wire [2:0] count47 = {1'b0, count45} + {1'b0, count67};
      assign rank[3 * position +: 3] = count03 + count47;
    end
  endgenerate

  // SORTED LIST
  integer slot;
  integer source;

  always @* begin
    list_reliability = {4 * P{1'b0}};
    list_index = {3 * P{1'b0}};
    for (slot = 0; slot < P; slot = slot + 1) begin
      for (source = 0; source < 8; source = source + 1) begin
        if (rank[3 * source +: 3] == slot[2:0]) begin
          list_reliability[4 * slot +: 4] = list_reliability[4 * slot +: 4] | reliability[4 * source +: 4];
          list_index[3 * slot +: 3] = list_index[3 * slot +: 3] | source[2:0];
        end
      end
    end
  end

endmodule
