// Distances of the candidates to the decision, and competitor magnitudes of the positions that the patterns touch.
module chase_soft #(
  parameter P = 4,
  parameter T = 16
) (
  input  [7*T-1:0]   metric,
  input  [6*T-1:0]   pattern_syndrome,
  input  [T-1:0]     zero,                 // the pattern's syndrome is zero
  input              parity,               // parity of the hard decisions
  input  [6*P-1:0]   keys,
  input  [6:0]       decision_metric,
  input  [P-1:0]     decision_pattern,
  output [3*T/2-1:0] pair_distance,        // of the odd pattern of each pair
  output [T/2-1:0]   pair_bin,             // its correction is the best at that position
  output [3*P-1:0]   lrp_magnitude,
  output [P-1:0]     lrp_flip,             // the decision differs from h there
  output [2:0]       corrected_magnitude,
  output [5:0]       corrected_syndrome,
  output             corrected             // the decision corrects the position of corrected_syndrome
);

  // CANDIDATES
  wire [T-1:0]   odd;
  wire [T-1:0]   valid;
  wire [3*T-1:0] distance;

  genvar pattern;
  generate
    for (pattern = 0; pattern < T; pattern = pattern + 1) begin : g_candidate
      localparam [P-1:0] BITS = pattern;
      wire [6:0] difference = metric[7 * pattern +: 7] - decision_metric;

      assign odd[pattern] = parity ^ (^BITS);
      assign valid[pattern] = odd[pattern] || zero[pattern];
      assign distance[3 * pattern +: 3] = (|difference[6:3]) ? 3'd7 : difference[2:0];
    end
  endgenerate

  // SHARED CORRECTIONS
  // Two odd patterns correct the same position when they differ by a v of
  // even weight whose keys sum to zero. The extended code has distance 4 and
  // P is at most 5, so only one v of weight 4 can qualify, and a position is
  // corrected by at most two patterns. The better of the two keeps it.
  wire [T-1:0] kernel;
  wire [T-1:0] bin;

  genvar shift;
  generate
    for (shift = 0; shift < T; shift = shift + 1) begin : g_kernel
      localparam WEIGHT = (shift & 1) + ((shift >> 1) & 1) + ((shift >> 2) & 1) + ((shift >> 3) & 1) + ((shift >> 4) & 1);
      if (WEIGHT == 4) begin : g_four
        reg [5:0] sum;
        integer   index;
        always @* begin
          sum = 6'd0;
          for (index = 0; index < P; index = index + 1) begin
            if (((shift >> index) & 1) != 0) begin
              sum = sum ^ keys[6 * index +: 6];
            end
          end
        end
        assign kernel[shift] = (sum == 6'd0);
      end else begin : g_other_weight
        assign kernel[shift] = 1'b0;
      end
    end

    for (pattern = 0; pattern < T; pattern = pattern + 1) begin : g_bin
      wire [2:0] own = distance[3 * pattern +: 3];
      reg        loses;
      integer    partner;
      always @* begin
        loses = 1'b0;
        for (partner = 0; partner < T; partner = partner + 1) begin
          if (kernel[partner ^ pattern]) begin
            if (distance[3 * partner +: 3] < own || (distance[3 * partner +: 3] == own && partner < pattern)) begin
              loses = 1'b1;
            end
          end
        end
      end
      assign bin[pattern] = odd[pattern] && !loses;
    end
  endgenerate

  // LEAST RELIABLE POSITIONS
  // Pattern t corrects LRP i exactly when pattern t with bit i inverted has
  // a zero syndrome. Every odd pattern is valid and at most two correct one
  // position, so some odd pattern always differs from the decision at an
  // LRP and at the decision's own correction. No beta is needed there.
  genvar lrp;
  generate
    for (lrp = 0; lrp < P; lrp = lrp + 1) begin : g_lrp
      wire [T-1:0] corrects;
      wire [T-1:0] mask;
      wire         flip = decision_pattern[lrp] ^ corrects[decision_pattern];

      for (pattern = 0; pattern < T; pattern = pattern + 1) begin : g_pattern
        localparam [P-1:0] BITS = pattern;
        assign corrects[pattern] = odd[pattern] && zero[pattern ^ (1 << lrp)];
        assign mask[pattern] = valid[pattern] && (BITS[lrp] ^ corrects[pattern] ^ flip);
      end

      chase_minimum #(
        .T (T)
      ) u_minimum (
        .mask     (mask),
        .distance (distance),
        .minimum  (lrp_magnitude[3 * lrp +: 3])
      );

      assign lrp_flip[lrp] = flip;
    end
  endgenerate

  // DECISION'S OWN CORRECTION
  // Its competitors are the candidates that do not correct the same
  // position, which are all but the decision and its kernel partner.
  wire [T-1:0] decided;
  wire [T-1:0] other_mask;

  assign corrected_syndrome = pattern_syndrome[6 * decision_pattern +: 6];
  assign corrected = odd[decision_pattern];

  generate
    for (pattern = 0; pattern < T; pattern = pattern + 1) begin : g_decided
      assign decided[pattern] = (decision_pattern == pattern);
    end

    for (pattern = 0; pattern < T; pattern = pattern + 1) begin : g_other
      reg     same;
      integer partner;
      always @* begin
        same = decided[pattern];
        for (partner = 0; partner < T; partner = partner + 1) begin
          if (kernel[partner ^ pattern] && decided[partner]) begin
            same = 1'b1;
          end
        end
      end
      assign other_mask[pattern] = valid[pattern] && !(odd[pattern] && same);
    end
  endgenerate

  chase_minimum #(
    .T (T)
  ) u_corrected_minimum (
    .mask     (other_mask),
    .distance (distance),
    .minimum  (corrected_magnitude)
  );

  // PAIRS
  // Only the odd pattern of each pair corrects a position.
  genvar pair;
  generate
    for (pair = 0; pair < T / 2; pair = pair + 1) begin : g_pair
      assign pair_distance[3 * pair +: 3] = odd[2 * pair] ? distance[6 * pair +: 3] : distance[6 * pair + 3 +: 3];
      assign pair_bin[pair] = bin[2 * pair] || bin[2 * pair + 1];
    end
  endgenerate

endmodule
