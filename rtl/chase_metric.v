// Validity and metric of every test word.
module chase_metric #(
  parameter P = 4,
  parameter T = 16
) (
  input  [T-1:0]   zero,              // the pattern's syndrome is zero
  input  [2*T-1:0] fetched,           // reliability at the correction position, by pair
  input  [4*P-1:0] reliability,       // reliabilities of the least reliable positions
  input            parity,            // parity of the hard decisions
  output [7*T-1:0] metric             // 127 for a word that is not valid
);

  localparam LOW = (P + 1) / 2;

  // SUBSET SUMS
  // Sums over the lower and upper halves of the pattern bits, shared by all
  // patterns.
  wire [7*(1<<LOW)-1:0]     low_sum;
  wire [7*(1<<(P-LOW))-1:0] high_sum;

  genvar subset;
  generate
    for (subset = 0; subset < (1 << LOW); subset = subset + 1) begin : g_low
      reg [6:0] total;
      integer   index;
      always @* begin
        total = 7'd0;
        for (index = 0; index < LOW; index = index + 1) begin
          if (((subset >> index) & 1) != 0) begin
            total = total + {3'b000, reliability[4 * index +: 4]};
          end
        end
      end
      assign low_sum[7 * subset +: 7] = total;
    end
    for (subset = 0; subset < (1 << (P - LOW)); subset = subset + 1) begin : g_high
      reg [6:0] total;
      integer   index;
      always @* begin
        total = 7'd0;
        for (index = LOW; index < P; index = index + 1) begin
          if (((subset >> (index - LOW)) & 1) != 0) begin
            total = total + {3'b000, reliability[4 * index +: 4]};
          end
        end
      end
      assign high_sum[7 * subset +: 7] = total;
    end
  endgenerate

  // METRICS
  // A correction that lands on a flipped position gives the word of the
  // pattern without that flip, which has the lower index and the true
  // metric. Adding the reliability there instead of taking it off leaves
  // every decision and competitor unchanged.
  genvar pattern;
  generate
    for (pattern = 0; pattern < T; pattern = pattern + 1) begin : g_metric
      localparam [P-1:0] BITS = pattern;
      localparam LOW_BITS = pattern % (1 << LOW);
      localparam HIGH_BITS = pattern / (1 << LOW);

      wire       odd = parity ^ (^BITS);
      wire       valid = odd || zero[pattern];
      wire [6:0] base = low_sum[7 * LOW_BITS +: 7] + high_sum[7 * HIGH_BITS +: 7];
      wire [6:0] total = odd ? base + {3'b000, fetched[4 * (pattern / 2) +: 4]} : base;

      assign metric[7 * pattern +: 7] = valid ? total : 7'd127;
    end
  endgenerate

endmodule
