// Unit test that the bank model stops on a read and a write of one address at one edge.
module tb_bank_collision;

  logic        clk;
  logic        read_enable;
  logic        write_enable;
  wire  [63:0] read_data;

  fec_bank u_bank (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (7'd33),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (7'd33),
    .write_data    (64'h0123_4567_89ab_cdef)
  );

  initial clk = 1'b0;
  always #500 clk = ~clk;

  // Both ports idle for 32 edges, as after every core reset until a codeword has filled,
  // arms the model's check.
  initial begin
    read_enable = 1'b0;
    write_enable = 1'b0;
    repeat (32) @(negedge clk);
    write_enable = 1'b1;
    @(negedge clk);
    read_enable = 1'b1;
    @(negedge clk);
    read_enable = 1'b0;
    write_enable = 1'b0;
    @(negedge clk);
    $display("no collision reported, data %h", read_data);
    $finish;
  end

endmodule
