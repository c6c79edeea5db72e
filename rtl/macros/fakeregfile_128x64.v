// Behavioral model of the 128x64 two-port register file macro.
module fakeregfile_128x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [6:0]  raddr_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  reg [63:0] read_word;
  integer    index;

  wire address_match = raddr_in == waddr_in;
  wire collision = ren_in === 1'b1 && wen_in === 1'b1 && address_match === 1'b1;

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (^waddr_in === 1'bx) begin
        for (index = 0; index < 128; index = index + 1) begin
          memory[index] <= {64{1'bx}};
        end
      end else if (wen_in !== 1'b1) begin
        memory[waddr_in] <= {64{1'bx}};
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  // READ PORT
  // The write pins are compared at the read edge, because both clocks are
  // one net wherever the macro is placed. Only a certain collision stops the
  // simulation, so unknown pins before reset give unknown data instead. The
  // check starts after 32 edges in a row with both ports idle, which every
  // core reset gives, since the banks stay idle from it until a codeword has
  // filled. Power-up values of the controls, random in a gate-level run, can
  // give a few idle edges in a row before the first reset, and a collision
  // there only leaves the read data undefined.
  reg [5:0] idle_edges;

  initial idle_edges = 6'd0;

  wire armed = idle_edges == 6'd32;

  always @(posedge rclk) begin
    if (ren_in === 1'b0 && wen_in === 1'b0 && !armed) begin
      idle_edges <= idle_edges + 6'd1;
    end else if (!armed) begin
      idle_edges <= 6'd0;
    end
    assert (!(collision && armed)) else $error("fakeregfile_128x64 %m: read and write of address %0d at one edge", raddr_in);
    if (ren_in !== 1'b0) begin
      if (ren_in !== 1'b1 || ^raddr_in === 1'bx || wen_in !== 1'b0 && address_match !== 1'b0) begin
        read_word <= {64{1'bx}};
      end else begin
        read_word <= memory[raddr_in];
      end
    end
  end

  assign rdata_out = read_word;

endmodule
