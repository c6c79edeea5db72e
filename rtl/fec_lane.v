// Lane partition: framer, elastic buffer, clamp, Chase decoder and decision buffer.
module fec_lane #(
  parameter TEST_PATTERNS = 32
) (
  input          core_clk,
  input          core_rst_n,
  input          lane_clk,
  input          lane_rst_n,

  input  [63:0]  lane_data,

  input          fill_pop,
  output         fill_valid,
  output         fill_cw_start,
  output         fill_sf_start,
  output [63:0]  fill_data,
  input          degrade,
  input          realign_toggle,
  output         lane_locked,
  output         lane_clock_lost,
  output         lane_alternate,
  output         overflow_event,
  output         underflow_event,

  input          dec_in_valid,
  input          dec_in_second,
  input  [127:0] dec_in_channel,
  input  [127:0] dec_in_extrinsic,
  input  [2:0]   dec_in_alpha,
  input  [2:0]   dec_in_beta,
  input          dec_in_last,
  input          dec_in_buffer,
  input  [2:0]   dec_in_index,
  output         dec_out_valid,
  output [127:0] dec_out_extrinsic,

  input          dec_read_buffer,
  input  [5:0]   dec_read_row,
  output [7:0]   dec_read_data,

  input          scan_en,
  input  [1:0]   scan_in,
  output [1:0]   scan_out
);

  // RESETS
  wire core_reset_n;
  wire lane_reset_n;

  fec_reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .reset_n      (core_rst_n),
    .reset_n_sync (core_reset_n)
  );

  fec_reset_sync u_lane_reset_sync (
    .clk          (lane_clk),
    .reset_n      (lane_rst_n),
    .reset_n_sync (lane_reset_n)
  );

  // FRAMER
  reg         realign_port;
  wire        framer_locked;
  wire        framer_alternate;
  wire        framer_core_ready;
  wire        write_valid;
  wire [65:0] write_word;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      realign_port <= 1'b0;
    end else begin
      realign_port <= realign_toggle;
    end
  end

  lane_framer u_framer (
    .clk            (lane_clk),
    .rst_n          (lane_reset_n),
    .lane_data      (lane_data),
    .realign_toggle (realign_port),
    .core_reset_n   (core_reset_n),
    .locked         (framer_locked),
    .alternate      (framer_alternate),
    .core_ready     (framer_core_ready),
    .write_valid    (write_valid),
    .write_word     (write_word)
  );

  // Sent only while the lane's reset is off, as the flag keeps its power-up
  // value while the lane clock stands.
  wire alternate_sent = framer_alternate & lane_reset_n;

  fec_sync u_alternate_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .d       (alternate_sent),
    .q       (lane_alternate)
  );

  // ELASTIC BUFFER AND HEAD
  wire        head_load;
  wire [65:0] head_word;

  lane_elastic_buffer u_elastic_buffer (
    .lane_clk        (lane_clk),
    .lane_rst_n      (lane_reset_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .test_enable     (scan_en),
    .lane_locked     (framer_locked),
    .core_ready      (framer_core_ready),
    .write_valid     (write_valid),
    .write_word      (write_word),
    .fill_pop        (fill_pop),
    .head_load       (head_load),
    .head_word       (head_word),
    .head_valid      (fill_valid),
    .locked          (lane_locked),
    .clock_lost      (lane_clock_lost),
    .overflow_event  (overflow_event),
    .underflow_event (underflow_event)
  );

  lane_clamp u_clamp (
    .clk              (core_clk),
    .test_enable      (scan_en),
    .load             (head_load),
    .degrade          (degrade),
    .word             (head_word),
    .data             (fill_data),
    .codeword_start   (fill_cw_start),
    .superframe_start (fill_sf_start)
  );

  // DECODER
  wire        decision_valid;
  wire        decision_second;
  wire        decision_half;
  wire [2:0]  decision_index;
  wire [31:0] decision_bits;

  chase_decoder #(
    .TEST_PATTERNS (TEST_PATTERNS)
  ) u_decoder (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .in_valid        (dec_in_valid),
    .in_second       (dec_in_second),
    .in_channel      (dec_in_channel),
    .in_extrinsic    (dec_in_extrinsic),
    .in_alpha        (dec_in_alpha),
    .in_beta         (dec_in_beta),
    .in_last         (dec_in_last),
    .in_buffer       (dec_in_buffer),
    .in_index        (dec_in_index),
    .out_valid       (dec_out_valid),
    .out_extrinsic   (dec_out_extrinsic),
    .decision_valid  (decision_valid),
    .decision_second (decision_second),
    .decision_buffer (decision_half),
    .decision_index  (decision_index),
    .decision_bits   (decision_bits)
  );

  decision_buffer u_decision_buffer (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .write_valid  (decision_valid),
    .write_second (decision_second),
    .write_buffer (decision_half),
    .write_index  (decision_index),
    .write_bits   (decision_bits),
    .read_buffer  (dec_read_buffer),
    .read_row     (dec_read_row),
    .read_data    (dec_read_data)
  );

  // SCAN
  // Chains are stitched after placement and replace this tie.
  assign scan_out = 2'b00;

endmodule
