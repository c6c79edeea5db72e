// Top level of the fiber decoder: eight lane partitions, the bank array and the payload port.
module santiam_fec (
  input         core_clk,
  input         core_rst_n,
  input         lane0_clk,
  input         lane0_rst_n,
  input  [63:0] lane0_data,
  input         lane1_clk,
  input         lane1_rst_n,
  input  [63:0] lane1_data,
  input         lane2_clk,
  input         lane2_rst_n,
  input  [63:0] lane2_data,
  input         lane3_clk,
  input         lane3_rst_n,
  input  [63:0] lane3_data,
  input         lane4_clk,
  input         lane4_rst_n,
  input  [63:0] lane4_data,
  input         lane5_clk,
  input         lane5_rst_n,
  input  [63:0] lane5_data,
  input         lane6_clk,
  input         lane6_rst_n,
  input  [63:0] lane6_data,
  input         lane7_clk,
  input         lane7_rst_n,
  input  [63:0] lane7_data,
  input         hclk,
  input         hresetn,
  input         ahb_hsel,
  input         ahb_hwrite,
  input         ahb_hready,
  input  [11:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  output [31:0] ahb_hrdata,
  output        ahb_hreadyout,
  output        ahb_hresp,
  output [63:0] pay_data,
  output        pay_valid,
  output        pay_last,
  output        pay_error,
  input         pay_ready,
  input         scan_en,
  input  [19:0] scan_in,
  output [19:0] scan_out
);

  wire          core_reset_n;
  wire          hclk_reset_n;
  wire          hclk_released;

  wire [7:0]    lane_valid;
  wire [7:0]    lane_cw_start;
  wire [7:0]    lane_sf_start;
  wire [511:0]  lane_data;
  wire [7:0]    lane_locked;
  wire [7:0]    lane_clock_lost;
  wire [7:0]    lane_alternate;
  wire [7:0]    lane_overflow;
  wire [7:0]    lane_underflow;
  wire [7:0]    lane_discarded;
  wire [7:0]    lane_pop;
  wire [7:0]    lane_degrade;
  wire [7:0]    lane_realign_toggle;

  wire          cfg_enable;
  wire [7:0]    cfg_degrade;
  wire [2:0]    cfg_alpha1;
  wire [2:0]    cfg_alpha2;
  wire [2:0]    cfg_alpha3;
  wire [2:0]    cfg_beta;

  wire [15:0]   channel_write_enable;
  wire [111:0]  channel_write_address;
  wire [1023:0] channel_write_data;
  wire [15:0]   channel_read_enable;
  wire [111:0]  channel_read_address;
  wire [1023:0] channel_read_data;
  wire [15:0]   extrinsic_read_enable;
  wire [111:0]  extrinsic_read_address;
  wire [1023:0] extrinsic_read_data;
  wire [15:0]   extrinsic_write_enable;
  wire [111:0]  extrinsic_write_address;
  wire [1023:0] extrinsic_write_data;

  wire          filled_valid;
  wire [1:0]    filled_slot;
  wire          slot_release;
  wire [1:0]    release_slot;
  wire          fill_aligned;
  wire          realign_event;

  wire          read_channel_enable;
  wire          read_extrinsic_enable;
  wire [2:0]    read_rotation;
  wire          read_column_mode;
  wire          write_align_enable;
  wire          write_register_enable;
  wire [2:0]    write_rotation;
  wire          write_column_mode;
  wire [1023:0] partition_channel;
  wire [1023:0] partition_extrinsic;
  wire [1023:0] decoder_extrinsic;

  wire [7:0]    decode_valid;
  wire [7:0]    decode_second;
  wire [23:0]   decode_alpha;
  wire [23:0]   decode_beta;
  wire [7:0]    decode_last;
  wire [7:0]    decode_buffer;
  wire [23:0]   decode_index;

  wire          done_valid;
  wire          done_buffer;
  wire          decision_read_buffer;
  wire [5:0]    decision_read_row;
  wire [63:0]   decision_read_data;

  wire [1:0]    buffer_free;
  wire          ram_write;
  wire          ram_write_buffer;
  wire [5:0]    ram_write_address;
  wire [63:0]   ram_write_data;
  wire          written_valid;
  wire          written_buffer;
  wire          written_error;
  wire [5:0]    written_wait;
  wire          dropped;
  wire          delivered;
  wire          delivered_error;

  // RESETS
  fec_reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .reset_n      (core_rst_n),
    .reset_n_sync (core_reset_n)
  );

  fec_reset_sync u_hclk_reset_sync (
    .clk          (hclk),
    .reset_n      (hresetn),
    .reset_n_sync (hclk_reset_n)
  );

  fec_release_flag u_hclk_release_flag (
    .clk      (hclk),
    .reset_n  (hresetn),
    .released (hclk_released)
  );

  // LANE PARTITIONS
  fec_lane u_lane0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane0_clk),
    .lane_rst_n        (lane0_rst_n),
    .lane_data         (lane0_data),
    .fill_pop          (lane_pop[0]),
    .fill_valid        (lane_valid[0]),
    .fill_cw_start     (lane_cw_start[0]),
    .fill_sf_start     (lane_sf_start[0]),
    .fill_data         (lane_data[63:0]),
    .degrade           (lane_degrade[0]),
    .realign_toggle    (lane_realign_toggle[0]),
    .lane_locked       (lane_locked[0]),
    .lane_clock_lost   (lane_clock_lost[0]),
    .lane_alternate    (lane_alternate[0]),
    .overflow_event    (lane_overflow[0]),
    .underflow_event   (lane_underflow[0]),
    .dec_in_valid      (decode_valid[0]),
    .dec_in_second     (decode_second[0]),
    .dec_in_channel    (partition_channel[127:0]),
    .dec_in_extrinsic  (partition_extrinsic[127:0]),
    .dec_in_alpha      (decode_alpha[2:0]),
    .dec_in_beta       (decode_beta[2:0]),
    .dec_in_last       (decode_last[0]),
    .dec_in_buffer     (decode_buffer[0]),
    .dec_in_index      (decode_index[2:0]),
    .dec_out_valid     (),
    .dec_out_extrinsic (decoder_extrinsic[127:0]),
    .dec_read_buffer   (decision_read_buffer),
    .dec_read_row      (decision_read_row),
    .dec_read_data     (decision_read_data[7:0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0])
  );

  fec_lane u_lane1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane1_clk),
    .lane_rst_n        (lane1_rst_n),
    .lane_data         (lane1_data),
    .fill_pop          (lane_pop[1]),
    .fill_valid        (lane_valid[1]),
    .fill_cw_start     (lane_cw_start[1]),
    .fill_sf_start     (lane_sf_start[1]),
    .fill_data         (lane_data[127:64]),
    .degrade           (lane_degrade[1]),
    .realign_toggle    (lane_realign_toggle[1]),
    .lane_locked       (lane_locked[1]),
    .lane_clock_lost   (lane_clock_lost[1]),
    .lane_alternate    (lane_alternate[1]),
    .overflow_event    (lane_overflow[1]),
    .underflow_event   (lane_underflow[1]),
    .dec_in_valid      (decode_valid[1]),
    .dec_in_second     (decode_second[1]),
    .dec_in_channel    (partition_channel[255:128]),
    .dec_in_extrinsic  (partition_extrinsic[255:128]),
    .dec_in_alpha      (decode_alpha[5:3]),
    .dec_in_beta       (decode_beta[5:3]),
    .dec_in_last       (decode_last[1]),
    .dec_in_buffer     (decode_buffer[1]),
    .dec_in_index      (decode_index[5:3]),
    .dec_out_valid     (),
    .dec_out_extrinsic (decoder_extrinsic[255:128]),
    .dec_read_buffer   (decision_read_buffer),
    .dec_read_row      (decision_read_row),
    .dec_read_data     (decision_read_data[15:8]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2])
  );

  fec_lane u_lane2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane2_clk),
    .lane_rst_n        (lane2_rst_n),
    .lane_data         (lane2_data),
    .fill_pop          (lane_pop[2]),
    .fill_valid        (lane_valid[2]),
    .fill_cw_start     (lane_cw_start[2]),
    .fill_sf_start     (lane_sf_start[2]),
    .fill_data         (lane_data[191:128]),
    .degrade           (lane_degrade[2]),
    .realign_toggle    (lane_realign_toggle[2]),
    .lane_locked       (lane_locked[2]),
    .lane_clock_lost   (lane_clock_lost[2]),
    .lane_alternate    (lane_alternate[2]),
    .overflow_event    (lane_overflow[2]),
    .underflow_event   (lane_underflow[2]),
    .dec_in_valid      (decode_valid[2]),
    .dec_in_second     (decode_second[2]),
    .dec_in_channel    (partition_channel[383:256]),
    .dec_in_extrinsic  (partition_extrinsic[383:256]),
    .dec_in_alpha      (decode_alpha[8:6]),
    .dec_in_beta       (decode_beta[8:6]),
    .dec_in_last       (decode_last[2]),
    .dec_in_buffer     (decode_buffer[2]),
    .dec_in_index      (decode_index[8:6]),
    .dec_out_valid     (),
    .dec_out_extrinsic (decoder_extrinsic[383:256]),
    .dec_read_buffer   (decision_read_buffer),
    .dec_read_row      (decision_read_row),
    .dec_read_data     (decision_read_data[23:16]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4])
  );

  fec_lane u_lane3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane3_clk),
    .lane_rst_n        (lane3_rst_n),
    .lane_data         (lane3_data),
    .fill_pop          (lane_pop[3]),
    .fill_valid        (lane_valid[3]),
    .fill_cw_start     (lane_cw_start[3]),
    .fill_sf_start     (lane_sf_start[3]),
    .fill_data         (lane_data[255:192]),
    .degrade           (lane_degrade[3]),
    .realign_toggle    (lane_realign_toggle[3]),
    .lane_locked       (lane_locked[3]),
    .lane_clock_lost   (lane_clock_lost[3]),
    .lane_alternate    (lane_alternate[3]),
    .overflow_event    (lane_overflow[3]),
    .underflow_event   (lane_underflow[3]),
    .dec_in_valid      (decode_valid[3]),
    .dec_in_second     (decode_second[3]),
    .dec_in_channel    (partition_channel[511:384]),
    .dec_in_extrinsic  (partition_extrinsic[511:384]),
    .dec_in_alpha      (decode_alpha[11:9]),
    .dec_in_beta       (decode_beta[11:9]),
    .dec_in_last       (decode_last[3]),
    .dec_in_buffer     (decode_buffer[3]),
    .dec_in_index      (decode_index[11:9]),
    .dec_out_valid     (),
    .dec_out_extrinsic (decoder_extrinsic[511:384]),
    .dec_read_buffer   (decision_read_buffer),
    .dec_read_row      (decision_read_row),
    .dec_read_data     (decision_read_data[31:24]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6])
  );

  fec_lane u_lane4 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane4_clk),
    .lane_rst_n        (lane4_rst_n),
    .lane_data         (lane4_data),
    .fill_pop          (lane_pop[4]),
    .fill_valid        (lane_valid[4]),
    .fill_cw_start     (lane_cw_start[4]),
    .fill_sf_start     (lane_sf_start[4]),
    .fill_data         (lane_data[319:256]),
    .degrade           (lane_degrade[4]),
    .realign_toggle    (lane_realign_toggle[4]),
    .lane_locked       (lane_locked[4]),
    .lane_clock_lost   (lane_clock_lost[4]),
    .lane_alternate    (lane_alternate[4]),
    .overflow_event    (lane_overflow[4]),
    .underflow_event   (lane_underflow[4]),
    .dec_in_valid      (decode_valid[4]),
    .dec_in_second     (decode_second[4]),
    .dec_in_channel    (partition_channel[639:512]),
    .dec_in_extrinsic  (partition_extrinsic[639:512]),
    .dec_in_alpha      (decode_alpha[14:12]),
    .dec_in_beta       (decode_beta[14:12]),
    .dec_in_last       (decode_last[4]),
    .dec_in_buffer     (decode_buffer[4]),
    .dec_in_index      (decode_index[14:12]),
    .dec_out_valid     (),
    .dec_out_extrinsic (decoder_extrinsic[639:512]),
    .dec_read_buffer   (decision_read_buffer),
    .dec_read_row      (decision_read_row),
    .dec_read_data     (decision_read_data[39:32]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8])
  );

  fec_lane u_lane5 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane5_clk),
    .lane_rst_n        (lane5_rst_n),
    .lane_data         (lane5_data),
    .fill_pop          (lane_pop[5]),
    .fill_valid        (lane_valid[5]),
    .fill_cw_start     (lane_cw_start[5]),
    .fill_sf_start     (lane_sf_start[5]),
    .fill_data         (lane_data[383:320]),
    .degrade           (lane_degrade[5]),
    .realign_toggle    (lane_realign_toggle[5]),
    .lane_locked       (lane_locked[5]),
    .lane_clock_lost   (lane_clock_lost[5]),
    .lane_alternate    (lane_alternate[5]),
    .overflow_event    (lane_overflow[5]),
    .underflow_event   (lane_underflow[5]),
    .dec_in_valid      (decode_valid[5]),
    .dec_in_second     (decode_second[5]),
    .dec_in_channel    (partition_channel[767:640]),
    .dec_in_extrinsic  (partition_extrinsic[767:640]),
    .dec_in_alpha      (decode_alpha[17:15]),
    .dec_in_beta       (decode_beta[17:15]),
    .dec_in_last       (decode_last[5]),
    .dec_in_buffer     (decode_buffer[5]),
    .dec_in_index      (decode_index[17:15]),
    .dec_out_valid     (),
    .dec_out_extrinsic (decoder_extrinsic[767:640]),
    .dec_read_buffer   (decision_read_buffer),
    .dec_read_row      (decision_read_row),
    .dec_read_data     (decision_read_data[47:40]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:10]),
    .scan_out          (scan_out[11:10])
  );

  fec_lane u_lane6 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane6_clk),
    .lane_rst_n        (lane6_rst_n),
    .lane_data         (lane6_data),
    .fill_pop          (lane_pop[6]),
    .fill_valid        (lane_valid[6]),
    .fill_cw_start     (lane_cw_start[6]),
    .fill_sf_start     (lane_sf_start[6]),
    .fill_data         (lane_data[447:384]),
    .degrade           (lane_degrade[6]),
    .realign_toggle    (lane_realign_toggle[6]),
    .lane_locked       (lane_locked[6]),
    .lane_clock_lost   (lane_clock_lost[6]),
    .lane_alternate    (lane_alternate[6]),
    .overflow_event    (lane_overflow[6]),
    .underflow_event   (lane_underflow[6]),
    .dec_in_valid      (decode_valid[6]),
    .dec_in_second     (decode_second[6]),
    .dec_in_channel    (partition_channel[895:768]),
    .dec_in_extrinsic  (partition_extrinsic[895:768]),
    .dec_in_alpha      (decode_alpha[20:18]),
    .dec_in_beta       (decode_beta[20:18]),
    .dec_in_last       (decode_last[6]),
    .dec_in_buffer     (decode_buffer[6]),
    .dec_in_index      (decode_index[20:18]),
    .dec_out_valid     (),
    .dec_out_extrinsic (decoder_extrinsic[895:768]),
    .dec_read_buffer   (decision_read_buffer),
    .dec_read_row      (decision_read_row),
    .dec_read_data     (decision_read_data[55:48]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[13:12]),
    .scan_out          (scan_out[13:12])
  );

  fec_lane u_lane7 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane7_clk),
    .lane_rst_n        (lane7_rst_n),
    .lane_data         (lane7_data),
    .fill_pop          (lane_pop[7]),
    .fill_valid        (lane_valid[7]),
    .fill_cw_start     (lane_cw_start[7]),
    .fill_sf_start     (lane_sf_start[7]),
    .fill_data         (lane_data[511:448]),
    .degrade           (lane_degrade[7]),
    .realign_toggle    (lane_realign_toggle[7]),
    .lane_locked       (lane_locked[7]),
    .lane_clock_lost   (lane_clock_lost[7]),
    .lane_alternate    (lane_alternate[7]),
    .overflow_event    (lane_overflow[7]),
    .underflow_event   (lane_underflow[7]),
    .dec_in_valid      (decode_valid[7]),
    .dec_in_second     (decode_second[7]),
    .dec_in_channel    (partition_channel[1023:896]),
    .dec_in_extrinsic  (partition_extrinsic[1023:896]),
    .dec_in_alpha      (decode_alpha[23:21]),
    .dec_in_beta       (decode_beta[23:21]),
    .dec_in_last       (decode_last[7]),
    .dec_in_buffer     (decode_buffer[7]),
    .dec_in_index      (decode_index[23:21]),
    .dec_out_valid     (),
    .dec_out_extrinsic (decoder_extrinsic[1023:896]),
    .dec_read_buffer   (decision_read_buffer),
    .dec_read_row      (decision_read_row),
    .dec_read_data     (decision_read_data[63:56]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:14]),
    .scan_out          (scan_out[15:14])
  );

  // Top chains are stitched after placement.
  assign scan_out[19:16] = 4'b0000;

  // FILL
  fill_control u_fill (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .cfg_enable          (cfg_enable),
    .cfg_degrade         (cfg_degrade),
    .lane_valid          (lane_valid),
    .lane_cw_start       (lane_cw_start),
    .lane_sf_start       (lane_sf_start),
    .lane_data           (lane_data),
    .lane_locked         (lane_locked),
    .lane_clock_lost     (lane_clock_lost),
    .lane_alternate      (lane_alternate),
    .lane_pop            (lane_pop),
    .lane_degrade        (lane_degrade),
    .lane_realign_toggle (lane_realign_toggle),
    .bank_write_enable   (channel_write_enable),
    .bank_write_address  (channel_write_address),
    .bank_write_data     (channel_write_data),
    .filled_valid        (filled_valid),
    .filled_slot         (filled_slot),
    .slot_release        (slot_release),
    .release_slot        (release_slot),
    .delivered           (delivered),
    .delivered_error     (delivered_error),
    .written_valid       (written_valid),
    .written_error       (written_error),
    .written_dropped     (dropped),
    .lane_discarded      (lane_discarded),
    .aligned             (fill_aligned),
    .realign_event       (realign_event)
  );

  // BANKS AND ROTATORS
  bank_array u_bank_array (
    .clk                     (core_clk),
    .channel_read_enable     (channel_read_enable),
    .channel_read_address    (channel_read_address),
    .channel_read_data       (channel_read_data),
    .channel_write_enable    (channel_write_enable),
    .channel_write_address   (channel_write_address),
    .channel_write_data      (channel_write_data),
    .extrinsic_read_enable   (extrinsic_read_enable),
    .extrinsic_read_address  (extrinsic_read_address),
    .extrinsic_read_data     (extrinsic_read_data),
    .extrinsic_write_enable  (extrinsic_write_enable),
    .extrinsic_write_address (extrinsic_write_address),
    .extrinsic_write_data    (extrinsic_write_data)
  );

  read_rotator u_read_rotator (
    .clk                 (core_clk),
    .test_enable         (scan_en),
    .channel_enable      (read_channel_enable),
    .extrinsic_enable    (read_extrinsic_enable),
    .rotation            (read_rotation),
    .column_mode         (read_column_mode),
    .channel_data        (channel_read_data),
    .extrinsic_data      (extrinsic_read_data),
    .partition_channel   (partition_channel),
    .partition_extrinsic (partition_extrinsic)
  );

  write_rotator u_write_rotator (
    .clk                 (core_clk),
    .test_enable         (scan_en),
    .align_enable        (write_align_enable),
    .write_enable        (write_register_enable),
    .rotation            (write_rotation),
    .column_mode         (write_column_mode),
    .partition_extrinsic (decoder_extrinsic),
    .bank_data           (extrinsic_write_data)
  );

  // SEQUENCER
  iteration_sequencer u_sequencer (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .cfg_alpha1              (cfg_alpha1),
    .cfg_alpha2              (cfg_alpha2),
    .cfg_alpha3              (cfg_alpha3),
    .cfg_beta                (cfg_beta),
    .filled_valid            (filled_valid),
    .filled_slot             (filled_slot),
    .slot_release            (slot_release),
    .release_slot            (release_slot),
    .channel_read_enable     (channel_read_enable),
    .channel_read_address    (channel_read_address),
    .extrinsic_read_enable   (extrinsic_read_enable),
    .extrinsic_read_address  (extrinsic_read_address),
    .extrinsic_write_enable  (extrinsic_write_enable),
    .extrinsic_write_address (extrinsic_write_address),
    .read_channel_enable     (read_channel_enable),
    .read_extrinsic_enable   (read_extrinsic_enable),
    .read_rotation           (read_rotation),
    .read_column_mode        (read_column_mode),
    .write_align_enable      (write_align_enable),
    .write_register_enable   (write_register_enable),
    .write_rotation          (write_rotation),
    .write_column_mode       (write_column_mode),
    .decode_valid            (decode_valid),
    .decode_second           (decode_second),
    .decode_alpha            (decode_alpha),
    .decode_beta             (decode_beta),
    .decode_last             (decode_last),
    .decode_buffer           (decode_buffer),
    .decode_index            (decode_index),
    .done_valid              (done_valid),
    .done_buffer             (done_buffer)
  );

  // PAYLOAD
  payload_writer u_payload_writer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .done_valid        (done_valid),
    .done_buffer       (done_buffer),
    .read_buffer       (decision_read_buffer),
    .read_row          (decision_read_row),
    .read_data         (decision_read_data),
    .buffer_free       (buffer_free),
    .ram_write         (ram_write),
    .ram_write_buffer  (ram_write_buffer),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .written_valid     (written_valid),
    .written_buffer    (written_buffer),
    .written_error     (written_error),
    .written_wait      (written_wait),
    .dropped           (dropped)
  );

  payload_output u_payload_output (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .ram_write         (ram_write),
    .ram_write_buffer  (ram_write_buffer),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .written_valid     (written_valid),
    .written_buffer    (written_buffer),
    .written_error     (written_error),
    .written_wait      (written_wait),
    .buffer_free       (buffer_free),
    .pay_data          (pay_data),
    .pay_valid         (pay_valid),
    .pay_ready         (pay_ready),
    .pay_last          (pay_last),
    .pay_error         (pay_error),
    .delivered         (delivered),
    .delivered_error   (delivered_error)
  );

  // REGISTERS
  ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hreset_n        (hclk_reset_n),
    .hreset_released (hclk_released),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .cfg_enable      (cfg_enable),
    .cfg_degrade     (cfg_degrade),
    .cfg_alpha1      (cfg_alpha1),
    .cfg_alpha2      (cfg_alpha2),
    .cfg_alpha3      (cfg_alpha3),
    .cfg_beta        (cfg_beta),
    .st_locked       (lane_locked),
    .st_clock_lost   (lane_clock_lost),
    .st_aligned      (fill_aligned),
    .ev_overflow     (lane_overflow),
    .ev_underflow    (lane_underflow & ~lane_discarded),
    .ev_delivered    (delivered),
    .ev_errored      (delivered_error),
    .ev_dropped      (dropped),
    .ev_realign      (realign_event)
  );

endmodule
