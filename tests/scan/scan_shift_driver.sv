// Shifts two pseudo-random patterns into every chain and logs what comes out.
module scan_shift_driver #(
  parameter CHAINS = 1
) (
  input                   shift_clock,
  output reg [CHAINS-1:0] scan_in,
  input      [CHAINS-1:0] scan_out
);

  // PATTERNS
  // Every chain gets its own 31-bit PRBS, reseeded for the second pattern. The log has a line
  // for each edge: the bits that the edge shifts in and the scan outputs seen just before it.
  reg [30:0] prbs [0:CHAINS-1];
  string     log_name;
  integer    log_file;
  integer    pattern_cycles;
  integer    pattern;
  integer    cycle;
  integer    chain;

  initial begin
    scan_in = {CHAINS{1'b0}};
    if (!$value$plusargs("log=%s", log_name) || !$value$plusargs("pattern_cycles=%d", pattern_cycles)) begin
      $fatal(1, "the shift needs +log=FILE and +pattern_cycles=N");
    end
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $fatal(1, "cannot write %s", log_name);
    end
    $fdisplay(log_file, "chains %0d cycles %0d", CHAINS, 2 * pattern_cycles);

    for (pattern = 0; pattern < 2; pattern = pattern + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        prbs[chain] = 31'h2545_f491 ^ (chain * 31'h0101_3a7d) ^ (pattern * 31'h1ee7_c0de);
      end
      for (cycle = 0; cycle < pattern_cycles; cycle = cycle + 1) begin
        @(negedge shift_clock);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          scan_in[chain] = prbs[chain][30];
          prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
        end
        $fdisplay(log_file, "%0d %b %b", pattern * pattern_cycles + cycle, scan_in, scan_out);
      end
    end

    @(negedge shift_clock);
    $fdisplay(log_file, "end");
    $fclose(log_file);
    $finish;
  end

endmodule
