// Extrinsic values of one half row.
module chase_output #(
  parameter P = 4,
  parameter T = 16,
  parameter [383:0] KEYS = 384'd0
) (
  input  [31:0]      hard,
  input              second,
  input  [6*T-1:0]   pattern_syndrome,
  input              parity,           // parity of the hard decisions
  input  [6*P-1:0]   keys,
  input  [3*T/2-1:0] pair_distance,
  input  [T/2-1:0]   pair_bin,
  input  [3*P-1:0]   lrp_magnitude,
  input  [P-1:0]     lrp_flip,
  input  [2:0]       corrected_magnitude,
  input  [5:0]       corrected_syndrome,
  input              corrected,
  input  [2:0]       beta,
  output [127:0]     extrinsic
);

  // CORRECTIONS OF OTHER CANDIDATES
  // Each pair's odd pattern is matched against the 32 keys of the half once,
  // and only the best pattern of a position keeps its match.
  wire [3*T-1:0]  pair_syndrome;
  wire [16*T-1:0] pair_match;

  chase_pair_syndrome #(
    .T (T)
  ) u_pair_syndrome (
    .pattern_syndrome (pattern_syndrome),
    .parity           (parity),
    .pair_syndrome    (pair_syndrome)
  );

  genvar pair;
  generate
    for (pair = 0; pair < T / 2; pair = pair + 1) begin : g_pair
      wire [31:0] match;

      chase_slot_match #(
        .KEYS (KEYS)
      ) u_match (
        .syndrome (pair_syndrome[6 * pair +: 6]),
        .second   (second),
        .match    (match)
      );

      assign pair_match[32 * pair +: 32] = match & {32{pair_bin[pair]}};
    end
  endgenerate

  // LEAST RELIABLE POSITIONS AND THE DECISION'S CORRECTION
  wire [32*P-1:0] lrp_match;
  wire [31:0]     corrected_match;

  genvar lrp;
  generate
    for (lrp = 0; lrp < P; lrp = lrp + 1) begin : g_lrp
      chase_slot_match #(
        .KEYS (KEYS)
      ) u_match (
        .syndrome (keys[6 * lrp +: 6]),
        .second   (second),
        .match    (lrp_match[32 * lrp +: 32])
      );
    end
  endgenerate

  chase_slot_match #(
    .KEYS (KEYS)
  ) u_corrected_match (
    .syndrome (corrected_syndrome),
    .second   (second),
    .match    (corrected_match)
  );

  // SLOTS
  genvar slot;
  generate
    for (slot = 0; slot < 32; slot = slot + 1) begin : g_slot
      reg [2:0] bin_magnitude;
      reg       has_bin;
      integer   index;

      always @* begin
        bin_magnitude = 3'd0;
        has_bin = 1'b0;
        for (index = 0; index < T / 2; index = index + 1) begin
          bin_magnitude = bin_magnitude | (pair_distance[3 * index +: 3] & {3{pair_match[32 * index + slot]}});
          has_bin = has_bin | pair_match[32 * index + slot];
        end
      end

      reg [2:0] lrp_value;
      reg       is_lrp;
      reg       flipped;
      integer   position;

      always @* begin
        lrp_value = 3'd0;
        is_lrp = 1'b0;
        flipped = 1'b0;
        for (position = 0; position < P; position = position + 1) begin
          lrp_value = lrp_value | (lrp_magnitude[3 * position +: 3] & {3{lrp_match[32 * position + slot]}});
          is_lrp = is_lrp | lrp_match[32 * position + slot];
          flipped = flipped | (lrp_flip[position] && lrp_match[32 * position + slot]);
        end
      end

      // SELECTION
      wire       is_corrected = corrected && corrected_match[slot];
      wire [2:0] magnitude = is_lrp ? lrp_value : is_corrected ? corrected_magnitude : has_bin ? bin_magnitude : beta;
      wire       sign = hard[slot] ^ (is_lrp ? flipped : is_corrected);

      assign extrinsic[4 * slot +: 4] = {sign, magnitude};
    end
  endgenerate

endmodule
