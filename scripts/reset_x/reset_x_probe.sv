// Counts the unknown samples of one control output, and of its data while the output is high.
module reset_x_probe #(
  parameter NAME       = "output",
  parameter DATA_WIDTH = 1
) (
  input                  clock,
  input                  armed,
  input                  value,
  input [DATA_WIDTH-1:0] data
);

  integer samples = 0;
  integer unknown = 0;
  integer first = -1;
  integer last = -1;
  integer data_unknown = 0;
  integer data_first = -1;

  // Samples are taken at the falling edge, half a cycle after the outputs change.
  always @(negedge clock) begin
    if (armed) begin
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown = unknown + 1;
        if (first < 0) begin
          first = samples;
        end
        last = samples;
      end else if (value === 1'b1 && ^data === 1'bx) begin
        data_unknown = data_unknown + 1;
        if (data_first < 0) begin
          data_first = samples;
        end
      end
      samples = samples + 1;
    end
  end

  task report(input integer file);
    $fdisplay(file, "output %0s samples %0d unknown %0d first %0d last %0d data_unknown %0d data_first %0d",
      NAME, samples, unknown, first, last, data_unknown, data_first);
  endtask

endmodule
