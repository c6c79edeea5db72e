// Inverse select and rotation of the partitions' extrinsic values into bank words.
module write_rotator (
  input               clk,
  input               test_enable,
  input               align_enable,         // clock enable of the write-align register
  input               write_enable,         // clock enable of the write register
  input      [2:0]    rotation,             // R / 2
  input               column_mode,
  input      [1023:0] partition_extrinsic,  // partition p in bits 128p + 127 to 128p
  output reg [1023:0] bank_data             // bank b in bits 64b + 63 to 64b
);

  wire align_clk;
  wire write_clk;

  reg  [1023:0] aligned;

  wire [63:0] slot [0:15];
  wire [63:0] level1 [0:15];
  wire [63:0] level2 [0:15];
  wire [63:0] bank [0:15];

  wire [1023:0] bank_next;

  genvar q;
  genvar w;
  genvar b;

  // WRITE-ALIGN REGISTER
  fec_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (align_enable),
    .test_enable (test_enable),
    .gated_clk   (align_clk)
  );

  always @(posedge align_clk) begin
    aligned <= partition_extrinsic;
  end

  // INVERSE SLICE SELECT
  generate
    for (q = 0; q < 16; q = q + 1) begin : slot_word
      for (w = 0; w < 16; w = w + 1) begin : value
        localparam integer ROW_PARTITION = 4 * (q / 8) + w / 4;
        localparam integer ROW_POSITION = 4 * (q % 8) + w % 4;
        localparam integer COLUMN_PARTITION = 4 * (q % 2) + w % 4;
        localparam integer COLUMN_POSITION = 4 * (2 * ((q % 8) / 2) + q / 8) + w / 4;

        assign slot[q][4*w +: 4] = column_mode ? aligned[128*COLUMN_PARTITION + 4*COLUMN_POSITION +: 4] : aligned[128*ROW_PARTITION + 4*ROW_POSITION +: 4];
      end
    end
  endgenerate

  // INVERSE ROTATION
  // Bank b takes slot (b - R) mod 16.
  generate
    for (b = 0; b < 16; b = b + 1) begin : rotate
      assign level1[b] = rotation[2] ? slot[(b + 8) % 16] : slot[b];
      assign level2[b] = rotation[1] ? level1[(b + 12) % 16] : level1[b];
      assign bank[b] = rotation[0] ? level2[(b + 14) % 16] : level2[b];
      assign bank_next[64*b +: 64] = bank[b];
    end
  endgenerate

  // WRITE REGISTER
  fec_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    bank_data <= bank_next;
  end

endmodule
