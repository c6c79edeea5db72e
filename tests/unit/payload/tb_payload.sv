// Testbench for the payload writer and output against a model of the partitions' decision read port.
`timescale 1ns/1ps

module tb_payload;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  wire  rst_n;
  wire  hreset_n;
  wire  hreset_released;

  always #0.5 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  fec_reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .reset_n      (core_rst_n),
    .reset_n_sync (rst_n)
  );

  fec_reset_sync u_hclk_reset_sync (
    .clk          (hclk),
    .reset_n      (hresetn),
    .reset_n_sync (hreset_n)
  );

  fec_release_flag u_hclk_release_flag (
    .clk      (hclk),
    .reset_n  (hresetn),
    .released (hreset_released)
  );

  // DEVICES
  logic        done_valid = 1'b0;
  logic        done_buffer = 1'b0;
  wire         read_buffer;
  wire  [5:0]  read_row;
  logic [63:0] read_data;
  wire  [1:0]  buffer_free;
  wire         ram_write;
  wire         ram_write_buffer;
  wire  [5:0]  ram_write_address;
  wire  [63:0] ram_write_data;
  wire         written_valid;
  wire         written_buffer;
  wire         written_error;
  wire  [5:0]  written_wait;
  wire         dropped;
  wire  [63:0] pay_data;
  wire         pay_valid;
  logic        pay_ready = 1'b1;
  wire         pay_last;
  wire         pay_error;
  wire         delivered;
  wire         delivered_error;

  payload_writer u_payload_writer (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .done_valid        (done_valid),
    .done_buffer       (done_buffer),
    .read_buffer       (read_buffer),
    .read_row          (read_row),
    .read_data         (read_data),
    .buffer_free       (buffer_free),
    .ram_write         (ram_write),
    .ram_write_buffer  (ram_write_buffer),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .written_valid     (written_valid),
    .written_buffer    (written_buffer),
    .written_error     (written_error),
    .written_wait      (written_wait),
    .dropped           (dropped)
  );

  payload_output u_payload_output (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .ram_write         (ram_write),
    .ram_write_buffer  (ram_write_buffer),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .written_valid     (written_valid),
    .written_buffer    (written_buffer),
    .written_error     (written_error),
    .written_wait      (written_wait),
    .buffer_free       (buffer_free),
    .pay_data          (pay_data),
    .pay_valid         (pay_valid),
    .pay_ready         (pay_ready),
    .pay_last          (pay_last),
    .pay_error         (pay_error),
    .delivered         (delivered),
    .delivered_error   (delivered_error)
  );

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hreset_n        (hreset_n),
    .hreset_released (hreset_released),
    .core_clk        (core_clk),
    .core_reset_n    (rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'b010),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .cfg_enable      (),
    .cfg_degrade     (),
    .cfg_alpha1      (),
    .cfg_alpha2      (),
    .cfg_alpha3      (),
    .cfg_beta        (),
    .st_locked       (8'hFF),
    .st_clock_lost   (8'h00),
    .st_aligned      (1'b1),
    .ev_overflow     (8'h00),
    .ev_underflow    (8'h00),
    .ev_delivered    (delivered),
    .ev_errored      (delivered_error),
    .ev_dropped      (dropped),
    .ev_realign      (1'b0)
  );

  // CODEWORD CONTENT
  // Hamming check value of column j.
  function automatic logic [5:0] column_value(input int position);
    int count;
    if (position >= 57) begin
      return 6'd1 << (position - 57);
    end
    count = 0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (count == position) begin
          return 6'(value);
        end
        count++;
      end
    end
    return 6'd0;
  endfunction

  function automatic logic [63:0] encode(input logic [56:0] data);
    logic [63:0] word;
    logic [5:0]  check;
    check = 6'd0;
    for (int j = 0; j < 57; j++) begin
      if (data[j]) begin
        check ^= column_value(j);
      end
    end
    word = {1'b0, check, data};
    word[63] = ^word[62:0];
    return word;
  endfunction

  // Codewords carry at most one row that is not a codeword, in row 56, row 0
  // or a row between, by id.
  typedef enum {CLEAN, SINGLE, PARITY_ONLY, DOUBLE} row_fault;

  function automatic row_fault fault_kind(input int id);
    case (id % 6)
      1: return SINGLE;
      2: return PARITY_ONLY;
      4: return DOUBLE;
      default: return CLEAN;
    endcase
  endfunction

  function automatic int fault_row(input int id);
    case (id % 4)
      0: return 56;
      1: return 0;
      default: return 1 + (id * 7) % 55;
    endcase
  endfunction

  // Decision row of codeword id, column c in bit c.
  function automatic logic [63:0] decision_row(input int id, input int row);
    logic [63:0] x;
    int          first_bit;
    x = 64'h9E37_79B9_7F4A_7C15 * (64'(id) * 64'd131 + 64'(row) + 64'd1);
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 32);
    x = encode(x[56:0]);
    if (row == fault_row(id)) begin
      first_bit = (id * 37) % 63;
      case (fault_kind(id))
        SINGLE: x[first_bit] = !x[first_bit];
        PARITY_ONLY: x[63] = !x[63];
        DOUBLE: begin
          x[first_bit] = !x[first_bit];
          x[(first_bit + 1 + id % 62) % 64] = !x[(first_bit + 1 + id % 62) % 64];
        end
        default: ;
      endcase
    end
    return x;
  endfunction

  function automatic bit expected_error(input int id);
    return fault_kind(id) != CLEAN;
  endfunction

  function automatic logic [63:0] payload_word(input int id, input int word);
    logic [63:0] value;
    int          bit_index;
    value = 64'd0;
    for (int i = 0; i < 64; i++) begin
      bit_index = 64 * word + i;
      if (bit_index < 3249) begin
        value[i] = decision_row(id, bit_index / 57)[bit_index % 57];
      end
    end
    return value;
  endfunction

  // PARTITION READ PORT
  // The port register takes the row at the edge after the read register,
  // and the row shows in the output register one edge later.
  int          half_id [2] = '{-1, -1};
  logic        port_buffer;
  logic [5:0]  port_row;
  logic [63:0] port_row_bits;

  always @(posedge core_clk) begin
    port_buffer <= read_buffer;
    port_row <= read_row;
  end

  always @(*) begin
    port_row_bits = decision_row(half_id[port_buffer], int'(port_row));
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 8; i++) begin
        read_data[8 * p + i] <= port_row_bits[p + 8 * i];
      end
    end
  end

  // SCHEDULE
  // Codeword n has its decisions in half n mod 2 from 20 cycles before its
  // done pulse until 20 cycles before the done pulse of codeword n + 2.
  int cycle = 0;
  int first_id = 0;
  int done_cycle [$];
  int stall_start = -1;
  int stall_length = 0;
  int random_ready = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge core_clk) begin
    done_valid <= 1'b0;
    for (int n = 0; n < done_cycle.size(); n++) begin
      if (cycle + 1 == done_cycle[n] - 20) begin
        half_id[n % 2] <= first_id + n;
      end
      if (cycle + 1 == done_cycle[n]) begin
        done_valid <= 1'b1;
        done_buffer <= 1'(n % 2);
      end
    end
    if (random_ready != 0) begin
      pay_ready <= ($urandom_range(99) < 70);
    end else begin
      pay_ready <= !(cycle + 1 >= stall_start && cycle + 1 < stall_start + stall_length);
    end
  end

  // MONITOR
  // Times are in samples at the rising edge; each sample sees the cycle before it.
  int          sample = 0;
  int          done_sample [$];
  int          done_half [$];
  int          read_start_sample [$];
  int          read_start_half [$];
  int          ready_sample [$];
  int          offer_sample [$];
  int          last_sample [$];
  int          delivered_id [$];
  int          dropped_pulses = 0;
  int          expected_next = 0;
  int          skipped = 0;
  int          beats = 0;
  int          last_beats = 0;
  logic [63:0] words [$];
  logic        word_error;
  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic [63:0] previous_data;
  logic        previous_last;
  logic        previous_error;
  int          conflicts = 0;
  int          kind_delivered [4] = '{0, 0, 0, 0};      // clean, single, parity only, double
  int          mismatches = 0;
  int          stability_errors = 0;

  task automatic finish_codeword();
    int found;
    found = -1;
    for (int id = first_id + expected_next; id < first_id + done_cycle.size() && found < 0; id++) begin
      if (words[0] == payload_word(id, 0)) begin
        found = id;
      end
    end
    if (found < 0 || words.size() != 51) begin
      mismatches++;
      $display("codeword of %0d words matches no expected codeword at %0t", words.size(), $time);
    end else begin
      for (int w = 0; w < 51; w++) begin
        if (words[w] != payload_word(found, w)) begin
          mismatches++;
          $display("codeword %0d word %0d is %h, expected %h", found, w, words[w], payload_word(found, w));
        end
      end
      if (word_error != expected_error(found)) begin
        mismatches++;
        $display("codeword %0d error flag %b, expected %b", found, word_error, expected_error(found));
      end
      kind_delivered[int'(fault_kind(found))]++;
      skipped += found - first_id - expected_next;
      expected_next = found - first_id + 1;
      delivered_id.push_back(found);
    end
    words.delete();
  endtask

  always @(posedge core_clk) begin
    sample <= sample + 1;

    if (ram_write && u_payload_output.issue_valid && ram_write_buffer == u_payload_output.issue_buffer) begin
      conflicts++;
    end

    if (done_valid) begin
      done_sample.push_back(sample);
      done_half.push_back(int'(done_buffer));
    end
    if (u_payload_writer.reading && read_row == 6'd0) begin
      read_start_sample.push_back(sample);
      read_start_half.push_back(int'(read_buffer));
    end
    if (written_valid) begin
      ready_sample.push_back(sample);
    end
    if (dropped) begin
      dropped_pulses++;
    end

    if (!rst_n) begin
      words.delete();
    end else begin
      if (previous_valid && !previous_ready) begin
        if (!pay_valid || pay_data != previous_data || pay_last != previous_last || pay_error != previous_error) begin
          stability_errors++;
        end
      end
      if (pay_valid && (!previous_valid || previous_ready) && words.size() == 0) begin
        offer_sample.push_back(sample);
      end
      if (pay_valid && pay_ready) begin
        beats++;
        if (words.size() == 0) begin
          word_error = pay_error;
        end else if (pay_error != word_error) begin
          mismatches++;
        end
        words.push_back(pay_data);
        if (pay_last) begin
          last_beats++;
          last_sample.push_back(sample);
          finish_codeword();
        end
      end
    end
    previous_valid <= pay_valid && rst_n;
    previous_ready <= pay_ready;
    previous_data <= pay_data;
    previous_last <= pay_last;
    previous_error <= pay_error;
  end

  // pay_valid changes only at a rising core clock edge.
  realtime last_edge = 0;
  int      off_edge_changes = 0;

  always @(posedge core_clk) begin
    last_edge = $realtime;
  end

  always @(pay_valid) begin
    if ($realtime != last_edge && $realtime > 0) begin
      off_edge_changes++;
    end
  end

  // AHB READ
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    while (!ahb_hreadyout) @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (!ahb_hreadyout) @(negedge hclk);
    data = ahb_hrdata;
  endtask

  // SCENARIOS
  task automatic core_reset();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    repeat (5) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  // Clears the records and plans count codewords at alternating 48 and 80
  // cycle gaps, the first done pulse 40 cycles from now.
  task automatic plan(input int count);
    int at;
    first_id += done_cycle.size() + 10;
    done_cycle.delete();
    done_sample.delete();
    done_half.delete();
    read_start_sample.delete();
    read_start_half.delete();
    ready_sample.delete();
    offer_sample.delete();
    last_sample.delete();
    delivered_id.delete();
    expected_next = 0;
    skipped = 0;
    dropped_pulses = 0;
    beats = 0;
    last_beats = 0;
    at = cycle + 40;
    for (int n = 0; n < count; n++) begin
      done_cycle.push_back(at);
      at += (n % 2 == 0) ? 48 : 80;
    end
  endtask

  task automatic wait_schedule();
    wait (cycle > done_cycle[done_cycle.size() - 1] + 250);
  endtask

  // First beats follow the due-time rule. A codeword is due 64 samples after its done pulse, the
  // writer's latency without a wait, and 64 after the previous due time, whichever is later, and it is
  // offered once it is also written and the previous codeword has left.
  task automatic check_pacing(input string name, output int shift);
    int due;
    int done_at;
    int expected;
    int rule_errors;
    rule_errors = 0;
    due = 0;
    shift = 0;
    check(offer_sample.size() == ready_sample.size(), {name, ": every written codeword is offered"});
    for (int i = 0; i < offer_sample.size() && i < ready_sample.size() && i < read_start_sample.size(); i++) begin
      done_at = 0;
      for (int k = 0; k < done_sample.size(); k++) begin
        if (done_sample[k] <= read_start_sample[i] && done_half[k] == read_start_half[i]) begin
          done_at = done_sample[k];
        end
      end
      due = (i == 0 || done_at > due) ? done_at + 64 : due + 64;
      expected = ((ready_sample[i] > due) ? ready_sample[i] : due) + 6;
      if (i > 0 && last_sample[i - 1] + 1 > expected) begin
        expected = last_sample[i - 1] + 1;
      end
      if (offer_sample[i] != expected) begin
        rule_errors++;
        $display("%s: codeword %0d offered at %0d, rule gives %0d", name, i, offer_sample[i], expected);
      end
      shift = due - ready_sample[0] - 64 * i;
    end
    check(rule_errors == 0, {name, ": first beats at max(due + 6, written + 6, previous last beat + 1)"});
  endtask

  task automatic check_reads(input string name);
    int late;
    late = 0;
    for (int i = 0; i < read_start_sample.size(); i++) begin
      int n;
      n = -1;
      for (int k = 0; k < done_sample.size(); k++) begin
        if (done_sample[k] <= read_start_sample[i] && done_half[k] == read_start_half[i]) begin
          n = k;
        end
      end
      if (n < 0 || read_start_sample[i] - done_sample[n] > 48) begin
        late++;
      end
    end
    check(late == 0, {name, ": reading starts within 48 cycles of done_valid"});
  endtask

  task automatic check_counters(input string name, input int delivered_count, input int error_count, input int dropped_count);
    logic [31:0] value;
    repeat (60) @(posedge hclk);
    ahb_read(12'h018, value);
    check(value == 32'(delivered_count), $sformatf("%s: CODEWORDS %0d, expected %0d", name, value, delivered_count));
    ahb_read(12'h01C, value);
    check(value == 32'(error_count), $sformatf("%s: ERRORED %0d, expected %0d", name, value, error_count));
    ahb_read(12'h020, value);
    check(value == 32'(dropped_count), $sformatf("%s: DROPPED %0d, expected %0d", name, value, dropped_count));
  endtask

  // The flag must not leak across codewords read back to back.
  task automatic check_boundaries(input string name);
    int after_last_row;
    int before_first_row;
    after_last_row = 0;
    before_first_row = 0;
    for (int i = 1; i < read_start_sample.size(); i++) begin
      int previous_id;
      int id;
      previous_id = first_id + i - 1;
      id = first_id + i;
      if (read_start_sample[i] - read_start_sample[i - 1] == 57) begin
        if (fault_kind(previous_id) != CLEAN && fault_row(previous_id) == 56 && !expected_error(id)) begin
          after_last_row++;
        end
        if (!expected_error(previous_id) && fault_kind(id) != CLEAN && fault_row(id) == 0) begin
          before_first_row++;
        end
      end
    end
    check(after_last_row > 0, $sformatf("%s: a clean codeword read right after a bad row 56 (%0d)", name, after_last_row));
    check(before_first_row > 0, $sformatf("%s: a bad row 0 read right after a clean codeword (%0d)", name, before_first_row));
  endtask

  function automatic int errored_delivered();
    int count;
    count = 0;
    foreach (delivered_id[i]) begin
      if (expected_error(delivered_id[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  int shift;
  int stalled_index;
  int saw_valid;
  int sweep_written;
  int sweep_offered;

  initial begin
    repeat (6) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (20) @(posedge core_clk);

    // Pacing at the 48 and 80 cycle readiness gaps
    plan(20);
    wait_schedule();
    check(delivered_id.size() == 20 && skipped == 0 && dropped_pulses == 0, "pacing: 20 codewords delivered, none dropped");
    check(mismatches == 0, "pacing: every word, pay_last and pay_error as packed");
    check(last_beats == 20 && beats == 20 * 51, "pacing: 51 beats per codeword, pay_last on beat 50");
    check(ready_sample.size() > 0 && offer_sample.size() > 0 && offer_sample[0] - ready_sample[0] == 6, "pacing: first beat 6 cycles after ready");
    for (int i = 1; i < offer_sample.size(); i++) begin
      check(offer_sample[i] - offer_sample[i - 1] == 64, $sformatf("pacing: first beats %0d and %0d are 64 apart (%0d)", i - 1, i, offer_sample[i] - offer_sample[i - 1]));
    end
    for (int i = 0; i < offer_sample.size() && i < last_sample.size(); i++) begin
      check(last_sample[i] - offer_sample[i] == 50, $sformatf("pacing: codeword %0d leaves in 51 consecutive beats", i));
    end
    check_pacing("pacing", shift);
    check_reads("pacing");
    check_counters("pacing", 20, errored_delivered(), 0);

    // Row check on the paced codewords
    check(column_value(0) == 6'd3 && column_value(1) == 6'd5 && column_value(2) == 6'd6 && column_value(3) == 6'd7 &&
          column_value(4) == 6'd9 && column_value(56) == 6'd63 && column_value(57) == 6'd1 && column_value(62) == 6'd32,
          "row check: Hamming column values");
    check(kind_delivered[0] > 0, $sformatf("row check: clean codewords delivered (%0d)", kind_delivered[0]));
    check(kind_delivered[1] > 0, $sformatf("row check: codewords with a single bit error delivered (%0d)", kind_delivered[1]));
    check(kind_delivered[2] > 0, $sformatf("row check: codewords with a parity-only error delivered (%0d)", kind_delivered[2]));
    check(kind_delivered[3] > 0, $sformatf("row check: codewords with a double error delivered (%0d)", kind_delivered[3]));
    check_boundaries("row check");
    $display("row check: %0d clean, %0d single bit, %0d parity-only, %0d double error codewords delivered",
             kind_delivered[0], kind_delivered[1], kind_delivered[2], kind_delivered[3]);

    // 33-cycle stall in the middle of codeword 5
    core_reset();
    plan(20);
    wait (offer_sample.size() == 6);
    stall_start = cycle + 20;
    stall_length = 33;
    wait_schedule();
    stall_start = -1;
    check(delivered_id.size() == 20 && skipped == 0 && dropped_pulses == 0, "stall 33: 20 codewords delivered, none dropped");
    check(mismatches == 0, "stall 33: every word as packed");
    check(offer_sample.size() == 20 && offer_sample[6] == last_sample[5] + 1, "stall 33: the late codeword follows the previous one straight away");
    check_pacing("stall 33", shift);
    check(offer_sample.size() == 20 && offer_sample[19] - offer_sample[18] == 64 && offer_sample[18] - offer_sample[17] == 64,
          "stall 33: first beats back to 64 apart");
    check(offer_sample.size() == 20 && offer_sample[19] - ready_sample[19] <= 6 + 16, "stall 33: last codeword within one pacing step of its ready time");
    $display("stall 33: due times after the stall are %0d cycles later than before it", shift);
    check_reads("stall 33");
    check_counters("stall 33", 20, errored_delivered(), 0);

    // 300-cycle stall drops whole codewords
    core_reset();
    plan(24);
    wait (offer_sample.size() == 4);
    stall_start = cycle + 10;
    stall_length = 300;
    wait_schedule();
    stall_start = -1;
    check(dropped_pulses > 0, $sformatf("stall 300: codewords dropped (%0d)", dropped_pulses));
    check(mismatches == 0, "stall 300: no mixed or corrupt codeword");
    check(delivered_id.size() + dropped_pulses == 24 && skipped + 24 - expected_next == dropped_pulses,
          $sformatf("stall 300: %0d delivered and %0d dropped of 24, %0d skipped", delivered_id.size(), dropped_pulses, skipped));
    check_pacing("stall 300", shift);
    check_reads("stall 300");
    check_counters("stall 300", delivered_id.size(), errored_delivered(), dropped_pulses);

    // Random backpressure
    core_reset();
    plan(40);
    random_ready = 1;
    wait_schedule();
    random_ready = 0;
    check(mismatches == 0 && stability_errors == 0, "random ready: no corrupt codeword, beats held while not ready");
    check(delivered_id.size() + dropped_pulses == 40 && skipped + 40 - expected_next == dropped_pulses,
          $sformatf("random ready: %0d delivered and %0d dropped of 40", delivered_id.size(), dropped_pulses));
    check_reads("random ready");
    check_counters("random ready", delivered_id.size(), errored_delivered(), dropped_pulses);

    // Core reset in the middle of a codeword
    core_reset();
    plan(12);
    wait (offer_sample.size() == 3);
    repeat (20) @(posedge core_clk);
    saw_valid = pay_valid;
    #0.3;
    core_rst_n = 1'b0;
    #0.5;
    check(saw_valid == 1 && pay_valid == 1'b1, "core reset: pay_valid holds until the next edge");
    @(posedge core_clk);
    #0.1;
    check(pay_valid == 1'b0, "core reset: pay_valid low at the first edge after the reset asserts");
    stalled_index = last_beats;
    repeat (4) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    check(pay_valid == 1'b0 && last_beats == stalled_index, "core reset: the leaving codeword ends without pay_last");
    ready_sample.delete();
    offer_sample.delete();
    wait_schedule();
    check(mismatches == 0, "core reset: codewords after the reset are whole and correct");
    check(delivered_id.size() >= 9, $sformatf("core reset: %0d codewords delivered", delivered_id.size()));
    check(offer_sample.size() > 0 && ready_sample.size() > 0 && offer_sample[0] >= ready_sample[0] + 6, "core reset: pay_valid stays low until a new codeword is complete");

    // Core reset in each cycle from the done pulse to the first beat
    sweep_written = 0;
    sweep_offered = 0;
    for (int k = 0; k <= 80; k++) begin
      core_reset();
      plan(1);
      wait (cycle == done_cycle[0] + k);
      #0.3;
      core_rst_n = 1'b0;
      repeat (4) @(posedge core_clk);
      #0.3;
      core_rst_n = 1'b1;
      repeat (200) begin
        @(posedge core_clk);
        if (written_valid) begin
          sweep_written++;
          $display("reset sweep: written_valid after a reset %0d cycles after done_valid", k);
        end
        if (pay_valid) begin
          sweep_offered++;
        end
      end
    end
    check(sweep_written == 0, $sformatf("reset sweep: no codeword written after a reset in any of 81 cycles (%0d)", sweep_written));
    check(sweep_offered == 0, $sformatf("reset sweep: pay_valid low after a reset in any of 81 cycles (%0d)", sweep_offered));

    check(conflicts == 0, "a payload buffer never sees a read and a write in one cycle");
    check(stability_errors == 0, "beats held while pay_ready is low");
    check(off_edge_changes == 0, "pay_valid changes only at a core clock edge");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "payload testbench failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "payload testbench timed out");
  end

endmodule
