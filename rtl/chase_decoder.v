// Chase decoder of one row or column, taking and giving 32 values a cycle.
module chase_decoder #(
  parameter TEST_PATTERNS = 16
) (
  input          clk,
  input          rst_n,

  input          in_valid,
  input          in_second,
  input  [127:0] in_channel,
  input  [127:0] in_extrinsic,
  input  [2:0]   in_alpha,
  input  [2:0]   in_beta,
  input          in_last,
  input          in_buffer,
  input  [2:0]   in_index,

  output         out_valid,
  output [127:0] out_extrinsic,

  output         decision_valid,
  output         decision_second,
  output         decision_buffer,
  output [2:0]   decision_index,
  output [31:0]  decision_bits
);

  // CODE TABLE
  // Position j is named by its Hamming column, and position 63 by zero, so a
  // syndrome is directly the key of the position that it corrects.
  function [383:0] key_table;
    input integer data_positions;
    integer value;
    integer position;
    begin
      key_table = 384'd0;
      position = 0;
      for (value = 1; value < 64; value = value + 1) begin
        if (position < data_positions && (value & (value - 1)) != 0) begin
          key_table[6 * position +: 6] = value[5:0];
          position = position + 1;
        end
      end
      for (value = 0; value < 6; value = value + 1) begin
        key_table[6 * (data_positions + value) +: 6] = 6'd1 << value;
      end
    end
  endfunction

  localparam [383:0] KEYS = key_table(57);
  localparam P = (TEST_PATTERNS == 32) ? 5 : (TEST_PATTERNS == 16) ? 4 : 3;
  localparam T = 1 << P;
  localparam G = T / 2;

  // PORT REGISTER
  reg         port_valid;
  reg         port_second;
  reg [127:0] port_channel;
  reg [127:0] port_extrinsic;
  reg [2:0]   port_alpha;
  reg [2:0]   port_beta;
  reg         port_last;
  reg         port_buffer;
  reg [2:0]   port_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    port_second <= in_second;
    port_channel <= in_channel;
    port_extrinsic <= in_extrinsic;
    port_alpha <= in_alpha;
    port_beta <= in_beta;
    port_last <= in_last;
    port_buffer <= in_buffer;
    port_index <= in_index;
  end

  // ROW STAGES
  // Bit k is set k cycles after a first half sat in the port register. Rows
  // come at least two cycles apart, so one stage never holds two rows.
  wire        row_start = port_valid && !port_second;
  reg  [10:1] row_stage;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_stage <= 10'd0;
    end else begin
      row_stage <= {row_stage[9:1], row_start};
    end
  end

  // ROW CONTROL
  reg [7:0] control_start;        // beta, last, buffer, index
  reg [7:0] control_syndrome;

  always @(posedge clk) begin
    if (row_start) begin
      control_start <= {port_beta, port_last, port_buffer, port_index};
    end
  end

  // INPUT STAGE
  wire [31:0]  input_hard;
  wire [127:0] input_reliability;

  chase_input u_input (
    .channel     (port_channel),
    .extrinsic   (port_extrinsic),
    .alpha       (port_alpha),
    .hard        (input_hard),
    .reliability (input_reliability)
  );

  // Half rows age one stage a cycle. Reliabilities are read until the
  // fetch, hard decisions until the output stage.
  reg [511:0] reliability_line;
  reg [287:0] hard_line;

  always @(posedge clk) begin
    reliability_line <= {reliability_line[383:0], input_reliability};
    hard_line <= {hard_line[255:0], input_hard};
  end

  wire [127:0] reliability_new = reliability_line[127:0];
  wire [127:0] reliability_old = reliability_line[511:384];
  wire [31:0]  hard_new = hard_line[31:0];
  wire [31:0]  hard_old = hard_line[287:256];

  // SYNDROME OF THE HARD DECISIONS
  wire [5:0] half_syndrome;
  wire       half_parity;
  reg  [5:0] first_syndrome;
  reg        first_parity;
  reg  [5:0] row_syndrome;
  reg        row_parity;

  chase_syndrome #(
    .KEYS (KEYS)
  ) u_syndrome (
    .hard     (hard_new),
    .second   (row_stage[2]),
    .syndrome (half_syndrome),
    .parity   (half_parity)
  );

  always @(posedge clk) begin
    first_syndrome <= half_syndrome;
    first_parity <= half_parity;
  end

  always @(posedge clk) begin
    if (row_stage[2]) begin
      row_syndrome <= first_syndrome ^ half_syndrome;
      row_parity <= first_parity ^ half_parity;
      control_syndrome <= control_start;
    end
  end

  // LEAST RELIABLE POSITIONS
  // Each group of 8 positions is sorted in the cycle after its half arrives,
  // then the four group lists are merged with the first half's list.
  reg [16*P-1:0] group_reliability;
  reg [12*P-1:0] group_index;

  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_group
      wire [4*P-1:0] sorted_reliability;
      wire [3*P-1:0] sorted_index;

      chase_group_sort #(
        .P (P)
      ) u_group_sort (
        .reliability      (reliability_new[32 * group +: 32]),
        .list_reliability (sorted_reliability),
        .list_index       (sorted_index)
      );

      always @(posedge clk) begin
        group_reliability[4 * P * group +: 4 * P] <= sorted_reliability;
        group_index[3 * P * group +: 3 * P] <= sorted_index;
      end
    end
  endgenerate

  wire [4*P-1:0] merged_reliability;
  wire [6*P-1:0] merged_key;
  reg  [4*P-1:0] list_reliability;
  reg  [6*P-1:0] list_key;

  chase_merge #(
    .P    (P),
    .KEYS (KEYS)
  ) u_merge (
    .group_reliability    (group_reliability),
    .group_index          (group_index),
    .previous_reliability (list_reliability),
    .previous_key         (list_key),
    .second               (row_stage[3]),
    .lrp_reliability      (merged_reliability),
    .lrp_key              (merged_key)
  );

  always @(posedge clk) begin
    list_reliability <= merged_reliability;
    list_key <= merged_key;
  end

  // TEST WORD SYNDROMES
  wire [6*T-1:0] pattern_syndrome;
  wire [6*G-1:0] pair_syndrome;
  wire [T-1:0]   pattern_zero;
  reg  [6*G-1:0] pair_syndrome_hold;

  chase_pattern_syndrome #(
    .P (P),
    .T (T)
  ) u_pattern_syndrome (
    .syndrome         (row_syndrome),
    .keys             (list_key),
    .pattern_syndrome (pattern_syndrome)
  );

  chase_pair_syndrome #(
    .T (T)
  ) u_pair_syndrome (
    .pattern_syndrome (pattern_syndrome),
    .parity           (row_parity),
    .pair_syndrome    (pair_syndrome)
  );

  genvar pattern;
  generate
    for (pattern = 0; pattern < T; pattern = pattern + 1) begin : g_zero
      assign pattern_zero[pattern] = (pattern_syndrome[6 * pattern +: 6] == 6'd0);
    end
  endgenerate

  always @(posedge clk) begin
    pair_syndrome_hold <= pair_syndrome;
  end

  // ROW DATA FOR THE FETCH
  reg [6*P-1:0] fetch_key;
  reg [4*P-1:0] fetch_reliability;
  reg [5:0]     fetch_syndrome;
  reg           fetch_parity;
  reg [T-1:0]   fetch_zero;
  reg [7:0]     control_fetch;

  always @(posedge clk) begin
    if (row_stage[4]) begin
      fetch_key <= list_key;
      fetch_reliability <= list_reliability;
      fetch_syndrome <= row_syndrome;
      fetch_parity <= row_parity;
      fetch_zero <= pattern_zero;
      control_fetch <= control_syndrome;
    end
  end

  // FETCH AND METRICS
  // Every odd test word's correction reliability is fetched from the first
  // half in one cycle and from the second half in the next, from the same
  // stage of the line.
  wire           fetch_second = row_stage[5];
  wire [6*G-1:0] fetch_pair_syndrome = fetch_second ? pair_syndrome_hold : pair_syndrome;
  wire [2*T-1:0] fetched;
  reg  [2*T-1:0] fetched_first;
  wire [7*T-1:0] pattern_metric;
  reg  [7*T-1:0] metric;
  reg  [7*T-1:0] metric_hold;

  chase_fetch #(
    .T    (T),
    .KEYS (KEYS)
  ) u_fetch (
    .pair_syndrome (fetch_pair_syndrome),
    .reliability   (reliability_old),
    .second        (fetch_second),
    .fetched       (fetched)
  );

  always @(posedge clk) begin
    fetched_first <= fetched;
  end

  chase_metric #(
    .P (P),
    .T (T)
  ) u_metric (
    .zero        (fetch_zero),
    .fetched     (fetched | fetched_first),
    .reliability (fetch_reliability),
    .parity      (fetch_parity),
    .metric      (pattern_metric)
  );

  always @(posedge clk) begin
    if (row_stage[5]) begin
      metric <= pattern_metric;
    end
  end

  always @(posedge clk) begin
    metric_hold <= metric;
  end

  // DECISION
  // Patterns 0 to T/2-1 are ranked in the first cycle and the rest in the
  // second, against the first winner.
  wire [7*G-1:0] decision_group = row_stage[7] ? metric[7*T-1:7*G] : metric[7*G-1:0];
  wire [6:0]     group_metric;
  wire [P-2:0]   group_index_best;
  wire [6:0]     final_metric;
  wire [P-1:0]   final_pattern;
  reg  [6:0]     first_metric;
  reg  [P-2:0]   first_index;
  reg  [6:0]     decision_metric;
  reg  [P-1:0]   decision_pattern;

  chase_decision #(
    .P (P),
    .G (G)
  ) u_decision (
    .metric        (decision_group),
    .first_metric  (first_metric),
    .first_index   (first_index),
    .group_metric  (group_metric),
    .group_index   (group_index_best),
    .final_metric  (final_metric),
    .final_pattern (final_pattern)
  );

  always @(posedge clk) begin
    first_metric <= group_metric;
    first_index <= group_index_best;
    decision_metric <= final_metric;
    decision_pattern <= final_pattern;
  end

  // ROW DATA FOR THE SOFT STAGE
  reg [6*P-1:0] soft_key;
  reg [5:0]     soft_syndrome;
  reg           soft_parity;
  reg [T-1:0]   soft_zero;
  reg [7:0]     control_soft;

  always @(posedge clk) begin
    if (row_stage[6]) begin
      soft_key <= fetch_key;
      soft_syndrome <= fetch_syndrome;
      soft_parity <= fetch_parity;
      soft_zero <= fetch_zero;
      control_soft <= control_fetch;
    end
  end

  // SOFT OUTPUT PREPARATION
  wire [6*T-1:0] soft_pattern_syndrome;
  wire [3*G-1:0] soft_distance;
  wire [G-1:0]   soft_bin;
  wire [3*P-1:0] soft_lrp_magnitude;
  wire [P-1:0]   soft_lrp_flip;
  wire [2:0]     soft_corrected_magnitude;
  wire [5:0]     soft_corrected_syndrome;
  wire           soft_corrected;

  chase_pattern_syndrome #(
    .P (P),
    .T (T)
  ) u_soft_syndrome (
    .syndrome         (soft_syndrome),
    .keys             (soft_key),
    .pattern_syndrome (soft_pattern_syndrome)
  );

  chase_soft #(
    .P (P),
    .T (T)
  ) u_soft (
    .metric               (metric_hold),
    .pattern_syndrome     (soft_pattern_syndrome),
    .zero                 (soft_zero),
    .parity               (soft_parity),
    .keys                 (soft_key),
    .decision_metric      (decision_metric),
    .decision_pattern     (decision_pattern),
    .pair_distance        (soft_distance),
    .pair_bin             (soft_bin),
    .lrp_magnitude        (soft_lrp_magnitude),
    .lrp_flip             (soft_lrp_flip),
    .corrected_magnitude  (soft_corrected_magnitude),
    .corrected_syndrome   (soft_corrected_syndrome),
    .corrected            (soft_corrected)
  );

  // ROW DATA FOR THE OUTPUT STAGE
  reg [6*P-1:0] output_key;
  reg [5:0]     output_syndrome;
  reg           output_parity;
  reg [3*G-1:0] output_distance;
  reg [G-1:0]   output_bin;
  reg [3*P-1:0] output_lrp_magnitude;
  reg [P-1:0]   output_lrp_flip;
  reg [2:0]     output_corrected_magnitude;
  reg [5:0]     output_corrected_syndrome;
  reg           output_corrected;
  reg [7:0]     control_output;

  always @(posedge clk) begin
    if (row_stage[8]) begin
      output_key <= soft_key;
      output_syndrome <= soft_syndrome;
      output_parity <= soft_parity;
      output_distance <= soft_distance;
      output_bin <= soft_bin;
      output_lrp_magnitude <= soft_lrp_magnitude;
      output_lrp_flip <= soft_lrp_flip;
      output_corrected_magnitude <= soft_corrected_magnitude;
      output_corrected_syndrome <= soft_corrected_syndrome;
      output_corrected <= soft_corrected;
      control_output <= control_soft;
    end
  end

  // OUTPUT STAGE
  wire [6*T-1:0] output_pattern_syndrome;
  wire [127:0]   half_extrinsic;

  chase_pattern_syndrome #(
    .P (P),
    .T (T)
  ) u_output_syndrome (
    .syndrome         (output_syndrome),
    .keys             (output_key),
    .pattern_syndrome (output_pattern_syndrome)
  );

  chase_output #(
    .P    (P),
    .T    (T),
    .KEYS (KEYS)
  ) u_output (
    .hard                (hard_old),
    .second              (row_stage[10]),
    .pattern_syndrome    (output_pattern_syndrome),
    .parity              (output_parity),
    .keys                (output_key),
    .pair_distance       (output_distance),
    .pair_bin            (output_bin),
    .lrp_magnitude       (output_lrp_magnitude),
    .lrp_flip            (output_lrp_flip),
    .corrected_magnitude (output_corrected_magnitude),
    .corrected_syndrome  (output_corrected_syndrome),
    .corrected           (output_corrected),
    .beta                (control_output[7:5]),
    .extrinsic           (half_extrinsic)
  );

  // OUTPUT REGISTER
  // The decision bits are the signs of the extrinsic values, so the decision
  // buffer is fed from the same register, with the same latency of 10.
  reg [127:0] extrinsic_port;
  reg         valid_port;
  reg         decision_valid_port;
  reg         decision_second_port;
  reg         decision_buffer_port;
  reg [2:0]   decision_index_port;

  wire half_out = row_stage[9] || row_stage[10];

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_port <= 1'b0;
      decision_valid_port <= 1'b0;
    end else begin
      valid_port <= half_out;
      decision_valid_port <= half_out && control_output[4];
    end
  end

  always @(posedge clk) begin
    extrinsic_port <= half_extrinsic;
    decision_second_port <= row_stage[10];
    decision_buffer_port <= control_output[3];
    decision_index_port <= control_output[2:0];
  end

  assign out_valid = valid_port;
  assign out_extrinsic = extrinsic_port;
  assign decision_valid = decision_valid_port;
  assign decision_second = decision_second_port;
  assign decision_buffer = decision_buffer_port;
  assign decision_index = decision_index_port;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_decision_bit
      assign decision_bits[bit_index] = extrinsic_port[4 * bit_index + 3];
    end
  endgenerate

endmodule
