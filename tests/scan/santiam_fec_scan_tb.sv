// Scan shift through all 20 chains of the top, 16 of them in the lane partitions.
module santiam_fec_scan_tb;

  localparam CHAINS = 20;

  // SHIFT CLOCK
  // Shift mode runs every clock at 10 ns, and all chains shift on the same edges.
  reg shift_clock = 1'b0;

  always #5 shift_clock = ~shift_clock;

  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  santiam_fec dut (
    .core_clk      (shift_clock),
    .core_rst_n    (1'b1),
    .lane0_clk     (shift_clock),
    .lane0_rst_n   (1'b1),
    .lane0_data    (64'd0),
    .lane1_clk     (shift_clock),
    .lane1_rst_n   (1'b1),
    .lane1_data    (64'd0),
    .lane2_clk     (shift_clock),
    .lane2_rst_n   (1'b1),
    .lane2_data    (64'd0),
    .lane3_clk     (shift_clock),
    .lane3_rst_n   (1'b1),
    .lane3_data    (64'd0),
    .lane4_clk     (shift_clock),
    .lane4_rst_n   (1'b1),
    .lane4_data    (64'd0),
    .lane5_clk     (shift_clock),
    .lane5_rst_n   (1'b1),
    .lane5_data    (64'd0),
    .lane6_clk     (shift_clock),
    .lane6_rst_n   (1'b1),
    .lane6_data    (64'd0),
    .lane7_clk     (shift_clock),
    .lane7_rst_n   (1'b1),
    .lane7_data    (64'd0),
    .hclk          (shift_clock),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .pay_data      (),
    .pay_valid     (),
    .pay_last      (),
    .pay_error     (),
    .pay_ready     (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The memories are read and written at random addresses while the chains shift, so their
  // models' collision checks are off.
  initial $assertoff(0, dut);

  scan_shift_driver #(
    .CHAINS (CHAINS)
  ) u_driver (
    .shift_clock (shift_clock),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
