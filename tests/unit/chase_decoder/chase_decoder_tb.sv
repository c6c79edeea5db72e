// Unit testbench of chase_decoder against rows decoded by the reference model.
module chase_decoder_tb;

  parameter TEST_PATTERNS = 16;
  localparam LATENCY = 10;

  // CLOCK AND DEVICE
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_second = 1'b0;
  logic [127:0] in_channel = '0;
  logic [127:0] in_extrinsic = '0;
  logic [2:0]   in_alpha = '0;
  logic [2:0]   in_beta = '0;
  logic         in_last = 1'b0;
  logic         in_buffer = 1'b0;
  logic [2:0]   in_index = '0;
  wire          out_valid;
  wire  [127:0] out_extrinsic;
  wire          decision_valid;
  wire          decision_second;
  wire          decision_buffer;
  wire  [2:0]   decision_index;
  wire  [31:0]  decision_bits;

  chase_decoder #(
    .TEST_PATTERNS (TEST_PATTERNS)
  ) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_second       (in_second),
    .in_channel      (in_channel),
    .in_extrinsic    (in_extrinsic),
    .in_alpha        (in_alpha),
    .in_beta         (in_beta),
    .in_last         (in_last),
    .in_buffer       (in_buffer),
    .in_index        (in_index),
    .out_valid       (out_valid),
    .out_extrinsic   (out_extrinsic),
    .decision_valid  (decision_valid),
    .decision_second (decision_second),
    .decision_buffer (decision_buffer),
    .decision_index  (decision_index),
    .decision_bits   (decision_bits)
  );

  // EXPECTED OUTPUTS BY CYCLE
  // The edge that captures a first half is counted as cycle E. Its outputs
  // are due in the register at E+10 and E+11, and every other cycle must
  // show out_valid and decision_valid low.
  typedef struct {
    int          row;
    bit          second;
    logic [127:0] extrinsic;
    logic [31:0] decision;
    bit          last;
    bit          buffer;
    logic [2:0]  index;
  } expected_t;

  expected_t expected [int];
  int        cycle = 0;
  int        rows = 0;
  int        driven = 0;
  int        failed_rows [int];
  int        mismatches = 0;
  int        unknown_rows = 0;
  int        unknown_outputs = 0;

  // With +unknown_extrinsic, rows of alpha 0 and idle cycles get an unknown
  // extrinsic input, as in the first half, whose extrinsic banks are not read.
  // Only a four-state simulator sees the difference.
  bit unknown_extrinsic = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CHECKER
  // Before the first reset the outputs are not looked at. During a reset
  // both valids must stay low.
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({out_valid, decision_valid})
          || (expected.exists(cycle)
              && $isunknown({out_extrinsic, decision_bits, decision_second, decision_buffer, decision_index}))) begin
        unknown_outputs++;
      end
      if (expected.exists(cycle)) begin
        expected_t due;
        bit        good;
        due = expected[cycle];
        good = out_valid === 1'b1
            && out_extrinsic === due.extrinsic
            && decision_valid === due.last
            && (!due.last || (decision_second === due.second
                              && decision_bits === due.decision
                              && decision_buffer === due.buffer
                              && decision_index === due.index));
        if (!good) begin
          mismatches++;
          failed_rows[due.row] = 1;
          if (mismatches <= 10) begin
            $display("MISMATCH row %0d half %0d cycle %0d: valid %b extrinsic %h expected %h, decision valid %b bits %h expected %h",
                     due.row, due.second, cycle, out_valid, out_extrinsic, due.extrinsic,
                     decision_valid, decision_bits, due.decision);
          end
        end
        expected.delete(cycle);
      end else if (out_valid !== 1'b0 || decision_valid !== 1'b0) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH cycle %0d: unexpected out_valid %b decision_valid %b", cycle, out_valid, decision_valid);
        end
      end
    end
  end

  // VECTORS
  typedef struct {
    int           gap;
    bit           last;
    bit           buffer;
    logic [2:0]   index;
    logic [2:0]   alpha;
    logic [2:0]   beta;
    logic [255:0] channel;
    logic [255:0] extrinsic;
    logic [255:0] result;
    logic [63:0]  decision;
  } row_t;

  row_t table_rows [$];

  task automatic read_vectors(input string vectors);
    int    file;
    string line;
    int    fields;
    int    gap;
    int    last;
    int    buffer;
    int    index;
    int    alpha;
    int    beta;
    row_t  row;
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vectors);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line.substr(0, 0) == "#") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %d %d %d %d %h %h %h %h",
                       gap, last, buffer, index, alpha, beta, row.channel, row.extrinsic, row.result, row.decision);
      if (fields != 10) begin
        $fatal(1, "bad vector line: %s", line);
      end
      row.gap = gap;
      row.last = last[0];
      row.buffer = buffer[0];
      row.index = index[2:0];
      row.alpha = alpha[2:0];
      row.beta = beta[2:0];
      table_rows.push_back(row);
    end
    $fclose(file);
  endtask

  // DRIVER
  task automatic idle_cycle();
    in_valid = 1'b0;
    in_second = 1'($urandom_range(1));
    in_channel = {$urandom, $urandom, $urandom, $urandom};
    if (unknown_extrinsic) begin
      in_extrinsic = 'x;
    end else begin
      in_extrinsic = {$urandom, $urandom, $urandom, $urandom};
    end
    in_alpha = 3'($urandom_range(7));
    in_last = 1'($urandom_range(1));
    @(negedge clk);
  endtask

  // Drives one row at the current negedge, expecting its outputs unless a
  // reset falls in between.
  task automatic drive_row(input row_t row);
    for (int half = 0; half < 2; half++) begin
      expected_t due;
      in_valid = 1'b1;
      in_second = half[0];
      in_channel = row.channel[128 * half +: 128];
      if (unknown_extrinsic && row.alpha == 3'd0) begin
        in_extrinsic = 'x;
      end else begin
        in_extrinsic = row.extrinsic[128 * half +: 128];
      end
      in_alpha = row.alpha;
      in_beta = row.beta;
      in_last = row.last;
      in_buffer = row.buffer;
      in_index = row.index;
      due.row = driven;
      due.second = half[0];
      due.extrinsic = row.result[128 * half +: 128];
      due.decision = row.decision[32 * half +: 32];
      due.last = row.last;
      due.buffer = row.buffer;
      due.index = row.index;
      // The port register captures at the next edge, cycle + 1.
      expected[cycle + 1 + LATENCY] = due;
      @(negedge clk);
    end
    if (unknown_extrinsic && row.alpha == 3'd0) begin
      unknown_rows++;
    end
    driven++;
  endtask

  // A reset that is low from the edge after this negedge drops every
  // output due from that edge on.
  task automatic reset_pulse(input int length);
    int dropped [$];
    rst_n = 1'b0;
    foreach (expected[due_cycle]) begin
      if (due_cycle > cycle) begin
        dropped.push_back(due_cycle);
      end
    end
    foreach (dropped[index]) begin
      expected.delete(dropped[index]);
    end
    repeat (length) idle_cycle();
    rst_n = 1'b1;
  endtask

  initial begin
    string vectors;
    int    reset_rows;
    int    reset_at;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors= file given");
    end
    read_vectors(vectors);
    unknown_extrinsic = $test$plusargs("unknown_extrinsic");

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (2) @(negedge clk);

    // EVERY ROW WITH ITS GAP
    foreach (table_rows[number]) begin
      repeat (table_rows[number].gap) idle_cycle();
      drive_row(table_rows[number]);
      rows++;
    end
    repeat (LATENCY + 4) idle_cycle();

    // RESET IN MID-TRAFFIC
    // Rows go back to back and a 4-cycle reset falls at a different point of
    // the pipeline each time. The first row after it is driven in the first
    // cycle after the release.
    reset_rows = table_rows.size() < 40 ? table_rows.size() : 40;
    for (int trial = 0; trial < 12; trial++) begin
      reset_at = trial;
      for (int number = 0; number < reset_rows; number++) begin
        if (number == 6) begin
          repeat (reset_at) idle_cycle();
          reset_pulse(4);
        end
        drive_row(table_rows[number]);
      end
      repeat (LATENCY + 4) idle_cycle();
    end

    if (expected.size() != 0) begin
      mismatches++;
      $display("MISMATCH %0d expected halves never checked", expected.size());
    end
    $display("TEST_PATTERNS %0d, %0d rows from the vectors and %0d rows around 12 resets, %0d half-row mismatches",
             TEST_PATTERNS, rows, driven - rows, mismatches);
    if (unknown_extrinsic) begin
      $display("%0d rows with an unknown extrinsic input, %0d cycles with an unknown output",
               unknown_rows, unknown_outputs);
    end
    $display("%0d passed, %0d failed", driven - failed_rows.size(), failed_rows.size() + (mismatches > 0 && failed_rows.size() == 0 ? 1 : 0));
    if (mismatches != 0) begin
      $fatal(1, "chase_decoder mismatches");
    end
    $finish;
  end

endmodule
