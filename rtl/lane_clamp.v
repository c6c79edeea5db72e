// Head word register with the degrade clamp on its output.
module lane_clamp (
  input         clk,
  input         test_enable,
  input         load,
  input         degrade,
  input  [65:0] word,
  output [63:0] data,
  output        codeword_start,
  output        superframe_start
);

  reg [65:0] head;
  reg        degraded;
  wire       head_clk;

  // The load comes late from fill_pop, so it drives one clock gate rather
  // than the select of every head bit.
  fec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    head <= word;
  end

  // The flag is taken one cycle ahead of its use, so the fill may change it
  // with the pop of a codeword's last word and still clamp the next word.
  always @(posedge clk) begin
    degraded <= degrade;
  end

  // Keep every sign bit and clear every magnitude while degraded.
  wire [63:0] keep = degraded ? {16{4'b1000}} : {64{1'b1}};

  assign data = head[63:0] & keep;
  assign codeword_start = head[64];
  assign superframe_start = head[65];

endmodule
