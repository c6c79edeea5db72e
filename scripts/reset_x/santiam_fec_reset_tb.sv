// Four-state reset check of the top from an unknown start.
module santiam_fec_reset_tb;

  // CLOCKS
  // Each clock rises first within its first half period, so a reset held for four periods
  // from time 0 sees exactly four rising edges and is released between edges. The lane
  // clocks start 100 ps apart.
  reg       core_clk = 1'b0;
  reg       hclk = 1'b0;
  reg [7:0] lane_clk = 8'd0;

  initial begin
    #0.25;
    forever begin
      core_clk = 1'b1;
      #0.5;
      core_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #0.625;
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane_clock
      initial begin
        #(0.1 + 0.1 * lane);
        forever begin
          lane_clk[lane] = 1'b1;
          #1.0;
          lane_clk[lane] = 1'b0;
          #1.0;
        end
      end
    end
  endgenerate

  // RESETS
  reg       core_rst_n = 1'b0;
  reg       hresetn = 1'b0;
  reg [7:0] lane_rst_n = 8'd0;
  reg       armed = 1'b0;

  initial #4.0 core_rst_n = 1'b1;
  initial #8.0 lane_rst_n = 8'hff;
  initial #10.0 hresetn = 1'b1;
  initial #10.0 armed = 1'b1;

  // TOP
  // Every input is idle: lanes at zero, no AHB transfer, the adapter ready, no scan.
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [63:0] pay_data;
  wire        pay_valid;
  wire        pay_last;
  wire        pay_error;

  santiam_fec dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane0_clk     (lane_clk[0]),
    .lane0_rst_n   (lane_rst_n[0]),
    .lane0_data    (64'd0),
    .lane1_clk     (lane_clk[1]),
    .lane1_rst_n   (lane_rst_n[1]),
    .lane1_data    (64'd0),
    .lane2_clk     (lane_clk[2]),
    .lane2_rst_n   (lane_rst_n[2]),
    .lane2_data    (64'd0),
    .lane3_clk     (lane_clk[3]),
    .lane3_rst_n   (lane_rst_n[3]),
    .lane3_data    (64'd0),
    .lane4_clk     (lane_clk[4]),
    .lane4_rst_n   (lane_rst_n[4]),
    .lane4_data    (64'd0),
    .lane5_clk     (lane_clk[5]),
    .lane5_rst_n   (lane_rst_n[5]),
    .lane5_data    (64'd0),
    .lane6_clk     (lane_clk[6]),
    .lane6_rst_n   (lane_rst_n[6]),
    .lane6_data    (64'd0),
    .lane7_clk     (lane_clk[7]),
    .lane7_rst_n   (lane_rst_n[7]),
    .lane7_data    (64'd0),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .pay_data      (pay_data),
    .pay_valid     (pay_valid),
    .pay_last      (pay_last),
    .pay_error     (pay_error),
    .pay_ready     (1'b1),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      ()
  );

  // PROBES
  reset_x_probe #(.NAME("pay_valid"), .DATA_WIDTH(64)) u_pay_valid (core_clk, armed, pay_valid, pay_data);
  reset_x_probe #(.NAME("pay_last")) u_pay_last (core_clk, armed, pay_last, 1'b0);
  reset_x_probe #(.NAME("pay_error")) u_pay_error (core_clk, armed, pay_error, 1'b0);
  reset_x_probe #(.NAME("ahb_hreadyout")) u_ahb_hreadyout (hclk, armed, ahb_hreadyout, 1'b0);
  reset_x_probe #(.NAME("ahb_hresp")) u_ahb_hresp (hclk, armed, ahb_hresp, 1'b0);

  // RUN
  string  log_name;
  integer log_file;
  integer cycles;

  initial begin
    if (!$value$plusargs("log=%s", log_name) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "the reset check needs +log=FILE and +cycles=N");
    end
    wait (armed);
    repeat (cycles) @(posedge core_clk);
    @(posedge core_clk);

    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $fatal(1, "cannot write %s", log_name);
    end
    $fdisplay(log_file, "outputs 5");
    u_pay_valid.report(log_file);
    u_pay_last.report(log_file);
    u_pay_error.report(log_file);
    u_ahb_hreadyout.report(log_file);
    u_ahb_hresp.report(log_file);
    $fdisplay(log_file, "end");
    $fclose(log_file);
    $finish;
  end

endmodule
