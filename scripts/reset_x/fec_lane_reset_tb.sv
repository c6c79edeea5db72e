// Four-state reset check of the lane partition from an unknown start.
module fec_lane_reset_tb;

  // CLOCKS
  // Each clock rises first within its first half period, so a reset held for four periods
  // from time 0 sees exactly four rising edges and is released between edges.
  reg core_clk = 1'b0;
  reg lane_clk = 1'b0;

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
    #0.5;
    forever begin
      lane_clk = 1'b1;
      #1.0;
      lane_clk = 1'b0;
      #1.0;
    end
  end

  // RESETS
  reg core_rst_n = 1'b0;
  reg lane_rst_n = 1'b0;
  reg armed = 1'b0;

  initial #4.0 core_rst_n = 1'b1;
  initial #8.0 lane_rst_n = 1'b1;
  initial #8.0 armed = 1'b1;

  // PARTITION
  // Every input is idle: no pop, no decoder input, no scan.
  wire        fill_valid;
  wire        fill_cw_start;
  wire        fill_sf_start;
  wire [63:0] fill_data;
  wire        lane_locked;
  wire        lane_clock_lost;
  wire        lane_alternate;
  wire        overflow_event;
  wire        underflow_event;
  wire        dec_out_valid;
  wire [127:0] dec_out_extrinsic;

  fec_lane dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_rst_n),
    .lane_data         (64'd0),
    .fill_pop          (1'b0),
    .fill_valid        (fill_valid),
    .fill_cw_start     (fill_cw_start),
    .fill_sf_start     (fill_sf_start),
    .fill_data         (fill_data),
    .degrade           (1'b0),
    .realign_toggle    (1'b0),
    .lane_locked       (lane_locked),
    .lane_clock_lost   (lane_clock_lost),
    .lane_alternate    (lane_alternate),
    .overflow_event    (overflow_event),
    .underflow_event   (underflow_event),
    .dec_in_valid      (1'b0),
    .dec_in_second     (1'b0),
    .dec_in_channel    (128'd0),
    .dec_in_extrinsic  (128'd0),
    .dec_in_alpha      (3'd0),
    .dec_in_beta       (3'd0),
    .dec_in_last       (1'b0),
    .dec_in_buffer     (1'b0),
    .dec_in_index      (3'd0),
    .dec_out_valid     (dec_out_valid),
    .dec_out_extrinsic (dec_out_extrinsic),
    .dec_read_buffer   (1'b0),
    .dec_read_row      (6'd0),
    .dec_read_data     (),
    .scan_en           (1'b0),
    .scan_in           (2'b00),
    .scan_out          ()
  );

  // PROBES
  reset_x_probe #(.NAME("fill_valid"), .DATA_WIDTH(66)) u_fill_valid (core_clk, armed, fill_valid, {fill_sf_start, fill_cw_start, fill_data});
  reset_x_probe #(.NAME("lane_locked")) u_lane_locked (core_clk, armed, lane_locked, 1'b0);
  reset_x_probe #(.NAME("lane_clock_lost")) u_lane_clock_lost (core_clk, armed, lane_clock_lost, 1'b0);
  reset_x_probe #(.NAME("lane_alternate")) u_lane_alternate (core_clk, armed, lane_alternate, 1'b0);
  reset_x_probe #(.NAME("overflow_event")) u_overflow_event (core_clk, armed, overflow_event, 1'b0);
  reset_x_probe #(.NAME("underflow_event")) u_underflow_event (core_clk, armed, underflow_event, 1'b0);
  reset_x_probe #(.NAME("dec_out_valid"), .DATA_WIDTH(128)) u_dec_out_valid (core_clk, armed, dec_out_valid, dec_out_extrinsic);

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
    $fdisplay(log_file, "outputs 7");
    u_fill_valid.report(log_file);
    u_lane_locked.report(log_file);
    u_lane_clock_lost.report(log_file);
    u_lane_alternate.report(log_file);
    u_overflow_event.report(log_file);
    u_underflow_event.report(log_file);
    u_dec_out_valid.report(log_file);
    $fdisplay(log_file, "end");
    $fclose(log_file);
    $finish;
  end

endmodule
