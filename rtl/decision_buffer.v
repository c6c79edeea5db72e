// Decision buffer: two halves of 8 columns by 64 rows and the row read port.
module decision_buffer (
  input         clk,
  input         rst_n,
  input         test_enable,

  input         write_valid,
  input         write_second,     // rows 32 to 63
  input         write_buffer,
  input  [2:0]  write_index,      // column p + 8 * index
  input  [31:0] write_bits,
  input         write_fail,

  input         read_buffer,
  input  [5:0]  read_row,
  output reg [7:0] read_data,
  output reg    read_fail
);

  // COLUMN HALVES
  // Group {buffer, index, second} holds 32 rows of one column and the fail
  // flag of that write. The reset opens every gate to clear the flags.
  wire [1023:0] bits;
  wire [31:0]   fails;

  genvar group;
  generate
    for (group = 0; group < 32; group = group + 1) begin : g_group
      wire        group_clk;
      reg  [31:0] group_bits;
      reg         group_fail;

      fec_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (!rst_n || (write_valid && {write_buffer, write_index, write_second} == group)),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      always @(posedge group_clk) begin
        group_bits <= write_bits;
        group_fail <= rst_n && write_fail;
      end

      assign bits[32 * group +: 32] = group_bits;
      assign fails[group] = group_fail;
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

  wire half_failed = |fails[16 * read_buffer_port +: 16];

  always @(posedge clk) begin
    read_data <= row_bits;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_fail <= 1'b0;
    end else begin
      read_fail <= half_failed;
    end
  end

endmodule
