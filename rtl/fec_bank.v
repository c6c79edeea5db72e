// Two-port 128x64 bank of the channel and extrinsic arrays.
module fec_bank (
  input         clk,
  input         read_enable,
  input  [6:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [6:0]  write_address,
  input  [63:0] write_data
);

  // Every write is of a whole word. The mask follows the write enable rather than a constant,
  // which would take a tie cell at each of the 64 mask pins of every bank.
  fakeregfile_128x64 u_memory (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{write_enable}}),
    .rdata_out (read_data)
  );

endmodule
