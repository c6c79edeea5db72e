// Behavioral model of the 128x64 single-port SRAM macro.
module fakeram7_128x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [6:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  reg [63:0] memory [0:127];
  reg [63:0] read_word;
  integer    index;

  // A write cycle leaves the read data unchanged.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
        read_word <= {64{1'bx}};
        if (we_in !== 1'b0 && ^addr_in === 1'bx) begin
          for (index = 0; index < 128; index = index + 1) begin
            memory[index] <= {64{1'bx}};
          end
        end else if (we_in !== 1'b0) begin
          memory[addr_in] <= {64{1'bx}};
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        read_word <= memory[addr_in];
      end
    end
  end

  assign rd_out = read_word;

endmodule
