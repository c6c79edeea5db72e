// Rotation of the bank words into slot order and the slice select to the partitions.
module read_rotator (
  input               clk,
  input               test_enable,
  input               channel_enable,       // clock enable of the channel half of the read register
  input               extrinsic_enable,     // clock enable of the extrinsic half
  input      [2:0]    rotation,             // R / 2
  input               column_mode,
  input      [1023:0] channel_data,         // bank b in bits 64b + 63 to 64b
  input      [1023:0] extrinsic_data,
  output reg [1023:0] partition_channel,    // partition p in bits 128p + 127 to 128p
  output reg [1023:0] partition_extrinsic
);

  wire channel_clk;
  wire extrinsic_clk;

  wire [63:0] channel_bank [0:15];
  wire [63:0] channel_level1 [0:15];
  wire [63:0] channel_level2 [0:15];
  wire [63:0] channel_slot [0:15];
  wire [63:0] extrinsic_bank [0:15];
  wire [63:0] extrinsic_level1 [0:15];
  wire [63:0] extrinsic_level2 [0:15];
  wire [63:0] extrinsic_slot [0:15];

  wire [1023:0] channel_next;
  wire [1023:0] extrinsic_next;

  genvar q;
  genvar p;
  genvar j;

  // ROTATION BY R
  // Slot q takes bank (q + R) mod 16, one mux level per bit of R / 2.
  generate
    for (q = 0; q < 16; q = q + 1) begin : rotate
      assign channel_bank[q] = channel_data[64*q +: 64];
      assign extrinsic_bank[q] = extrinsic_data[64*q +: 64];

      assign channel_level1[q] = rotation[0] ? channel_bank[(q + 2) % 16] : channel_bank[q];
      assign channel_level2[q] = rotation[1] ? channel_level1[(q + 4) % 16] : channel_level1[q];
      assign channel_slot[q] = rotation[2] ? channel_level2[(q + 8) % 16] : channel_level2[q];

      assign extrinsic_level1[q] = rotation[0] ? extrinsic_bank[(q + 2) % 16] : extrinsic_bank[q];
      assign extrinsic_level2[q] = rotation[1] ? extrinsic_level1[(q + 4) % 16] : extrinsic_level1[q];
      assign extrinsic_slot[q] = rotation[2] ? extrinsic_level2[(q + 8) % 16] : extrinsic_level2[q];
    end
  endgenerate

  // ROW OR COLUMN SLICES
  generate
    for (p = 0; p < 8; p = p + 1) begin : partition
      for (j = 0; j < 32; j = j + 1) begin : position
        localparam integer ROW_SLOT = j / 4 + 8 * (p / 4);
        localparam integer ROW_VALUE = 4 * (p % 4) + j % 4;
        localparam integer COLUMN_SLOT = p / 4 + 2 * (j / 8) + 8 * ((j / 4) % 2);
        localparam integer COLUMN_VALUE = 4 * (j % 4) + p % 4;

        assign channel_next[128*p + 4*j +: 4] = column_mode ? channel_slot[COLUMN_SLOT][4*COLUMN_VALUE +: 4] : channel_slot[ROW_SLOT][4*ROW_VALUE +: 4];
        assign extrinsic_next[128*p + 4*j +: 4] = column_mode ? extrinsic_slot[COLUMN_SLOT][4*COLUMN_VALUE +: 4] : extrinsic_slot[ROW_SLOT][4*ROW_VALUE +: 4];
      end
    end
  endgenerate

  // READ REGISTER
  fec_clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (channel_enable),
    .test_enable (test_enable),
    .gated_clk   (channel_clk)
  );

  fec_clock_gate u_extrinsic_gate (
    .clk         (clk),
    .enable      (extrinsic_enable),
    .test_enable (test_enable),
    .gated_clk   (extrinsic_clk)
  );

  always @(posedge channel_clk) begin
    partition_channel <= channel_next;
  end

  always @(posedge extrinsic_clk) begin
    partition_extrinsic <= extrinsic_next;
  end

endmodule
