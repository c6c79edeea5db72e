// Scan shift through both chains of the lane partition.
module fec_lane_scan_tb;

  localparam CHAINS = 2;

  // SHIFT CLOCK
  // Shift mode runs every clock at 10 ns, and both chains shift on the same edges.
  reg shift_clock = 1'b0;

  always #5 shift_clock = ~shift_clock;

  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  fec_lane dut (
    .core_clk          (shift_clock),
    .core_rst_n        (1'b1),
    .lane_clk          (shift_clock),
    .lane_rst_n        (1'b1),
    .lane_data         (64'd0),
    .fill_pop          (1'b0),
    .fill_valid        (),
    .fill_cw_start     (),
    .fill_sf_start     (),
    .fill_data         (),
    .degrade           (1'b0),
    .realign_toggle    (1'b0),
    .lane_locked       (),
    .lane_clock_lost   (),
    .lane_alternate    (),
    .overflow_event    (),
    .underflow_event   (),
    .dec_in_valid      (1'b0),
    .dec_in_second     (1'b0),
    .dec_in_channel    (128'd0),
    .dec_in_extrinsic  (128'd0),
    .dec_in_alpha      (3'd0),
    .dec_in_beta       (3'd0),
    .dec_in_last       (1'b0),
    .dec_in_buffer     (1'b0),
    .dec_in_index      (3'd0),
    .dec_out_valid     (),
    .dec_out_extrinsic (),
    .dec_read_buffer   (1'b0),
    .dec_read_row      (6'd0),
    .dec_read_data     (),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  scan_shift_driver #(
    .CHAINS (CHAINS)
  ) u_driver (
    .shift_clock (shift_clock),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
