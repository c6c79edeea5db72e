// Decision buffer: two halves of 8 columns by 64 rows and the row read port.
module decision_buffer (
  input         clk,
  input         test_enable,

  input         write_valid,
  input         write_second,     // rows 32 to 63
  input         write_buffer,
  input  [2:0]  write_index,      // column p + 8 * index
  input  [31:0] write_bits,

  input         read_buffer,
  input  [5:0]  read_row,
  output reg [7:0] read_data
);

  // COLUMN HALVES
  // Group {buffer, index, second} holds 32 rows of one column.
  wire [1023:0] bits;

  genvar group;
  generate
    for (group = 0; group < 32; group = group + 1) begin : g_group
      wire        group_clk;
      reg  [31:0] group_bits;

      fec_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write_valid && {write_buffer, write_index, write_second} == group),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      always @(posedge group_clk) begin
        group_bits <= write_bits;
      end

      assign bits[32 * group +: 32] = group_bits;
    end
  endgenerate

  // READ PORT
  reg       read_buffer_port;
  reg [5:0] read_row_port;

  always @(posedge clk) begin
    read_buffer_port <= read_buffer;
    read_row_port <= read_row;
  end

  wire [7:0] row_bits;

  genvar column;
  generate
    for (column = 0; column < 8; column = column + 1) begin : g_column
      localparam [2:0] COLUMN = column;
      assign row_bits[column] = bits[{read_buffer_port, COLUMN, read_row_port}];
    end
  endgenerate

  always @(posedge clk) begin
    read_data <= row_bits;
  end

endmodule
