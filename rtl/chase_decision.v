// Best metric of half the test patterns, and the decision against the other half's best.
module chase_decision #(
  parameter P = 4,
  parameter G = 8
) (
  input      [7*G-1:0] metric,
  input      [6:0]     first_metric,
  input      [P-2:0]   first_index,
  output reg [6:0]     group_metric,
  output reg [P-2:0]   group_index,
  output     [6:0]     final_metric,
  output     [P-1:0]   final_pattern
);

  // PAIRWISE ORDER
  // Equal metrics go to the lower pattern.
  wire [G*G-1:0] ahead;

  genvar a;
  genvar b;
  generate
    for (a = 0; a < G; a = a + 1) begin : g_first
      assign ahead[(G + 1) * a] = 1'b1;
      for (b = a + 1; b < G; b = b + 1) begin : g_second
        wire not_above = metric[7 * a +: 7] <= metric[7 * b +: 7];
        assign ahead[G * a + b] = not_above;
        assign ahead[G * b + a] = !not_above;
      end
    end
  endgenerate

  // BEST OF THE GROUP
  wire [G-1:0] best;
  wire [G-1:0] beats_first;

  genvar pattern;
  generate
    for (pattern = 0; pattern < G; pattern = pattern + 1) begin : g_best
      assign best[pattern] = &ahead[G * pattern +: G];
      assign beats_first[pattern] = metric[7 * pattern +: 7] < first_metric;
    end
  endgenerate

  integer source;

  always @* begin
    group_metric = 7'd0;
    group_index = {P - 1{1'b0}};
    for (source = 0; source < G; source = source + 1) begin
      if (best[source]) begin
        group_metric = group_metric | metric[7 * source +: 7];
        group_index = group_index | source[P-2:0];
      end
    end
  end

  // DECISION
  // The first group holds the lower patterns, so it keeps a tie.
  wire second_wins = |(best & beats_first);

  assign final_metric = second_wins ? group_metric : first_metric;
  assign final_pattern = second_wins ? {1'b1, group_index} : {1'b0, first_index};

endmodule
