// Testbench for the lane partition: lane clock crossing, resets, clock loss and clamp.
`timescale 1ns/1fs

module tb_fec_lane;

  import lane_stream_pkg::*;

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

  // CLOCKS
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  real  lane_half_period = 1.0;
  bit   lane_running = 1'b1;

  always #0.5 core_clk = !core_clk;

  always begin
    if (lane_running) begin
      #(lane_half_period) lane_clk = !lane_clk;
    end else begin
      #0.1;
    end
  end

  // DEVICE
  logic          core_rst_n = 1'b0;
  logic          lane_rst_n = 1'b0;
  logic [63:0]   lane_data = 64'd0;
  logic          fill_pop = 1'b0;
  bit            blind_pop = 1'b0;          // a pop regardless of the head, driven between edges
  wire           pop = fill_pop || blind_pop;
  logic          degrade = 1'b0;
  logic          realign_toggle = 1'b0;
  wire           fill_valid;
  wire           fill_cw_start;
  wire           fill_sf_start;
  wire  [63:0]   fill_data;
  wire           lane_locked;
  wire           lane_clock_lost;
  wire           lane_alternate;
  wire           overflow_event;
  wire           underflow_event;
  wire           dec_out_valid;
  wire  [127:0]  dec_out_extrinsic;
  wire  [7:0]    dec_read_data;
  wire  [1:0]    scan_out;

  fec_lane u_dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_rst_n),
    .lane_data         (lane_data),
    .fill_pop          (pop),
    .fill_valid        (fill_valid),
    .fill_cw_start     (fill_cw_start),
    .fill_sf_start     (fill_sf_start),
    .fill_data         (fill_data),
    .degrade           (degrade),
    .realign_toggle    (realign_toggle),
    .lane_locked       (lane_locked),
    .lane_clock_lost   (lane_clock_lost),
    .lane_alternate    (lane_alternate),
    .overflow_event    (overflow_event),
    .underflow_event   (underflow_event),
    .dec_in_valid      (1'b0),
    .dec_in_second     (1'b0),
    .dec_in_channel    (128'd0),
    .dec_in_extrinsic  (128'd0),
    .dec_in_alpha      (3'd0),
    .dec_in_beta       (3'd0),
    .dec_in_last       (1'b0),
    .dec_in_buffer     (1'b0),
    .dec_in_index      (3'd0),
    .dec_out_valid     (dec_out_valid),
    .dec_out_extrinsic (dec_out_extrinsic),
    .dec_read_buffer   (1'b0),
    .dec_read_row      (6'd0),
    .dec_read_data     (dec_read_data),
    .scan_en           (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out)
  );

  // LANE DRIVER
  lane_stream stream;
  int bus_index = 0;

  always @(posedge lane_clk) begin
    lane_data <= stream.bus_word(bus_index);
    bus_index <= bus_index + 1;
  end

  // FILL MODEL
  // Pops at most every other cycle, as the fill does, and keeps its realign
  // toggle in the core reset like the fill.
  bit pop_enable = 1'b1;
  logic [2:0] degrade_pattern = 3'b000;   // codeword k is degraded when bit k mod 3 is set
  bit degraded [int];
  int expected_head = -1;

  always @(posedge core_clk) begin
    if (!u_dut.core_reset_n) begin
      realign_toggle <= 1'b0;
    end
    fill_pop <= pop_enable && fill_valid && !fill_pop;
  end

  function automatic int codeword_of(input int index);
    return (index - stream.phase) / SUPERFRAME * 8 + (stream.position(index) - 1) / 32;
  endfunction

  function automatic int next_data_index(input int index);
    return stream.is_marker(index + 1) ? index + 2 : index + 1;
  endfunction

  // WORD CHECKER
  int  popped = 0;
  int  last_index = -1;
  int  min_index = 0;
  int  skipped = 0;
  int  bad_words = 0;
  int  stale_words = 0;
  bit  allow_gap = 1'b1;
  bit  index_from_sequence = 1'b0;
  int  overflow_count = 0;
  int  underflow_count = 0;
  int  empty_pops = 0;
  int  clock_lost_count = 0;

  function automatic logic [63:0] clamp(input logic [63:0] word);
    logic [63:0] result;
    for (int i = 0; i < 16; i++) begin
      result[4 * i +: 4] = {word[4 * i + 3], 3'b000};
    end
    return result;
  endfunction

  // Sampled at the edge, before the partition's registers move.
  always @(posedge core_clk) begin
    if (overflow_event) overflow_count++;
    if (underflow_event) underflow_count++;
    if (pop && !fill_valid && u_dut.core_reset_n) empty_pops++;
    if (pop && fill_valid && core_rst_n) begin
      int  index;
      int  position;
      bit  known;
      logic [63:0] expected;
      if (index_from_sequence) begin
        index = next_data_index(last_index);
        known = 1'b1;
      end else begin
        known = decode_index(fill_data, index);
      end
      if (!known || index >= stream.words.size()) begin
        bad_words++;
        if (bad_words < 5) $display("undecodable word %h at %0t", fill_data, $time);
      end else begin
        position = stream.position(index);
        expected = stream.words[index];
        if (index_from_sequence && degraded.exists(codeword_of(index)) && degraded[codeword_of(index)]) begin
          expected = clamp(expected);
        end
        if (fill_data != expected || fill_cw_start != ((position - 1) % 32 == 0) || fill_sf_start != (position == 1)) begin
          bad_words++;
          if (bad_words < 5) $display("wrong word or tags for %0d at %0t", index, $time);
        end
        if (index <= last_index || index < min_index) begin
          stale_words++;
          if (stale_words < 5) $display("stale word %0d after %0d (minimum %0d) at %0t", index, last_index, min_index, $time);
        end else if (last_index >= 0 && index != next_data_index(last_index)) begin
          if (!allow_gap) begin
            bad_words++;
            $display("gap from %0d to %0d at %0t", last_index, index, $time);
          end
          skipped += index - next_data_index(last_index);
          for (int k = next_data_index(last_index); k < index; k++) begin
            if (stream.is_marker(k)) skipped--;
          end
        end
        last_index = index;
        expected_head = next_data_index(index);
        // Degrade changes at the edge that pops a codeword's last word.
        if (position % 32 == 0) begin
          degrade <= degrade_pattern[codeword_of(expected_head) % 3];
          degraded[codeword_of(expected_head)] = degrade_pattern[codeword_of(expected_head) % 3];
        end
      end
      popped++;
    end
  end

  always @(posedge lane_clock_lost) clock_lost_count++;

  int lock_drops = 0;
  always @(negedge u_dut.u_framer.locked) lock_drops++;

  // ALTERNATE FLAG MONITOR
  // Every change of lane_alternate must carry the framer's flag and come more than one and at
  // most two core cycles after it changed.
  bit      alternate_watch = 1'b0;
  realtime framer_alternate_change = 0;
  realtime alternate_rise = 0;
  realtime alternate_fall = 0;
  int      alternate_changes = 0;
  int      alternate_late = 0;
  logic    framer_alternate = 1'b0;

  // The framer's flag is polled just after each lane_clk edge, the only time it can move.
  always @(posedge lane_clk) begin
    #0.1;
    if (u_dut.u_framer.alternate !== framer_alternate) begin
      framer_alternate = u_dut.u_framer.alternate;
      framer_alternate_change = $realtime - 0.1;
    end
  end

  always @(lane_alternate) begin
    if (alternate_watch) begin
      alternate_changes++;
      if (lane_alternate !== u_dut.u_framer.alternate || $realtime - framer_alternate_change <= 1.0 ||
          $realtime - framer_alternate_change > 2.0) begin
        alternate_late++;
        $display("lane_alternate %b at %0t, %0.2f ns after the framer's flag changed", lane_alternate, $time,
                 $realtime - framer_alternate_change);
      end
      if (lane_alternate === 1'b1) alternate_rise = $realtime;
      if (lane_alternate === 1'b0) alternate_fall = $realtime;
    end
  end

  // SCENARIO HELPERS
  bit initial_toggle = 1'b0;

  task automatic start(input int seed, input real lane_period);
    lane_half_period = lane_period / 2.0;
    stream = new(60000, 37, seed % 16, seed);
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    #20;
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    // A toggle level set while the lane hunts is not a request.
    #30;
    realign_toggle = initial_toggle;
    wait (lane_locked);
    allow_gap = 1'b1;
    wait (popped > 5);
    allow_gap = 1'b0;
    skipped = 0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic finish_checks(input string name);
    check(bad_words == 0, {name, ": words and tags"});
    check(stale_words == 0, {name, ": no stale word"});
  endtask

  int occupancy_max = 0;
  always @(posedge core_clk) begin
    int occupancy;
    occupancy = int'(6'(u_dut.u_elastic_buffer.write_binary_core - u_dut.u_elastic_buffer.read_binary));
    if (u_dut.lane_locked && occupancy > occupancy_max) occupancy_max = occupancy;
  end

  // SCENARIOS
  string scenario;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "ppm_fast";
    $display("scenario %s", scenario);

    case (scenario)
      // Lane clock 3,800 ppm faster or slower than half the core clock
      "ppm_fast", "ppm_slow": begin
        real period;
        period = (scenario == "ppm_fast") ? 2.0 * (1.0 - 3800e-6) : 2.0 * (1.0 + 3800e-6);
        start(3, period);
        occupancy_max = 0;
        #40000;
        check(popped > 19000, $sformatf("%s: throughput, %0d words", scenario, popped));
        check(overflow_count == 0 && underflow_count == 0, $sformatf("%s: no overflow or underflow events", scenario));
        check(clock_lost_count == 0 && lane_locked, $sformatf("%s: lock held", scenario));
        check(skipped == 0, $sformatf("%s: no word lost", scenario));
        $display("%s: largest occupancy %0d words", scenario, occupancy_max);
        check(occupancy_max <= 8, $sformatf("%s: occupancy bounded", scenario));
        finish_checks(scenario);
      end

      // Writes to a full buffer are dropped, one event each
      "overflow": begin
        start(5, 2.0);
        pop_enable = 1'b0;
        #400;
        allow_gap = 1'b1;
        pop_enable = 1'b1;
        #1000;
        check(overflow_count > 100, $sformatf("overflow: %0d events", overflow_count));
        check(overflow_count == skipped, $sformatf("overflow: events %0d match dropped words %0d", overflow_count, skipped));
        check(clock_lost_count == 0 && lane_locked, "overflow: a full buffer is not a lost clock");
        check(underflow_count == 0, "overflow: no underflow");
        finish_checks("overflow");
      end

      // Pops of an empty head are ignored and counted
      "underflow": begin
        start(6, 2.0 * (1.0 + 3800e-6));
        repeat (20) begin
          core_cycles(37);
          @(negedge core_clk);
          while (fill_valid || fill_pop) @(negedge core_clk);
          blind_pop = 1'b1;
          @(posedge core_clk);
          #0.1 blind_pop = 1'b0;
        end
        core_cycles(10);
        check(empty_pops >= 20 && underflow_count == empty_pops, $sformatf("underflow: %0d events for %0d empty pops", underflow_count, empty_pops));
        check(skipped == 0 && overflow_count == 0, "underflow: no word lost");
        finish_checks("underflow");
      end

      // Stopped lane clock, detected within 16 core cycles, then restarted
      "clock_stop": begin
        realtime stopped_at;
        realtime lost_at;
        start(7, 2.0);
        #333.3;
        lane_running = 1'b0;
        stopped_at = $realtime;
        wait (lane_clock_lost);
        lost_at = $realtime;
        $display("clock_stop: clock lost %0.1f ns after the last lane edge", lost_at - stopped_at);
        check(lost_at - stopped_at <= 22.0, "clock_stop: lost within 16 core cycles and the crossing");
        core_cycles(2);
        check(!lane_locked && !fill_valid, "clock_stop: lane unlocked in the core's view");
        #300;
        allow_gap = 1'b1;
        lane_running = 1'b1;
        wait (!lane_clock_lost);
        wait (lane_locked);
        #2000;
        check(clock_lost_count == 1, "clock_stop: one loss");
        check(overflow_count == 0 && underflow_count == 0, "clock_stop: no events");
        check(lane_locked && u_dut.u_framer.locked, "clock_stop: lane still locked after restart");
        finish_checks("clock_stop");
      end

      // Core reset alone in mid-traffic, at its minimum length and longer
      "core_reset": begin
        int popped_before;
        initial_toggle = 1'b1;
        start(8, 2.0);
        #600;
        lock_drops = 0;
        for (int length = 4; length <= 404; length += 400) begin
          @(negedge core_clk);
          #0.3 core_rst_n = 1'b0;
          allow_gap = 1'b1;
          #(length);
          core_rst_n = 1'b1;
          // An access in the first cycle after the reset ends
          popped_before = popped;
          wait (u_dut.core_reset_n);
          #0.1 blind_pop = 1'b1;
          @(posedge core_clk);
          #0.1 blind_pop = 1'b0;
          #3000;
          check(u_dut.u_framer.locked && lane_locked, $sformatf("core_reset %0d ns: lanes stay locked", length));
          check(popped > popped_before + 1000, $sformatf("core_reset %0d ns: traffic resumes", length));
        end
        check(overflow_count == 0, "core_reset: no overflow");
        // The lane is not yet locked in the core's view then, so the empty pops raise no underflow event.
        check(empty_pops == 2 && underflow_count == 0, $sformatf("core_reset: the first-cycle pops found the head empty (%0d) and raised no underflow (%0d)", empty_pops, underflow_count));
        check(clock_lost_count == 0, "core_reset: no clock loss");
        check(lock_drops == 0, "core_reset: the framer never left lock");
        finish_checks("core_reset");
      end

      // Lane reset alone in mid-traffic, at its minimum length
      "lane_reset": begin
        start(9, 2.0);
        #777;
        @(negedge lane_clk);
        lane_rst_n = 1'b0;
        #8;
        lane_rst_n = 1'b1;
        allow_gap = 1'b1;
        min_index = bus_index;
        #40;
        check(!lane_locked && !fill_valid, "lane_reset: lane unlocked");
        wait (lane_locked);
        #3000;
        check(popped > 0 && last_index > min_index + 1000, "lane_reset: traffic resumes after relock");
        check(overflow_count == 0 && underflow_count == 0, "lane_reset: no events");
        check(clock_lost_count == 0, "lane_reset: no clock loss");
        finish_checks("lane_reset");
      end

      // Lane reset pulsed while the lane clock is stopped, after and before
      // the loss is detected
      "lane_reset_stopped": begin
        start(10, 2.0);
        for (int late = 1; late >= 0; late--) begin
          #511.7;
          lane_running = 1'b0;
          if (late != 0) begin
            wait (lane_clock_lost);
            #50;
          end else begin
            #3;
          end
          lane_rst_n = 1'b0;
          #8;
          lane_rst_n = 1'b1;
          #200;
          allow_gap = 1'b1;
          min_index = bus_index;
          lane_running = 1'b1;
          #60;
          check(!u_dut.u_framer.locked, $sformatf("lane_reset_stopped %0d: framer hunting after restart", late));
          wait (lane_locked);
          #2000;
          check(last_index > min_index + 500, $sformatf("lane_reset_stopped %0d: traffic resumes", late));
        end
        check(overflow_count == 0 && underflow_count == 0, "lane_reset_stopped: no events");
        finish_checks("lane_reset_stopped");
      end

      // Both resets together at their minimum lengths, in mid-traffic
      "both_resets": begin
        start(11, 2.0 * (1.0 - 3800e-6));
        for (int n = 0; n < 8; n++) begin
          #(900 + 37.3 * n);
          core_rst_n = 1'b0;
          lane_rst_n = 1'b0;
          #4;
          core_rst_n = 1'b1;
          #4;
          lane_rst_n = 1'b1;
          allow_gap = 1'b1;
          min_index = bus_index;
          wait (lane_locked);
          #200;
        end
        #1000;
        check(last_index > min_index, "both_resets: traffic resumes");
        check(overflow_count == 0, "both_resets: no overflow");
        finish_checks("both_resets");
      end

      // Clamp changes at codeword boundaries
      "clamp": begin
        start(12, 2.0);
        index_from_sequence = 1'b1;
        degrade_pattern = 3'b010;
        #5000;
        degrade_pattern = 3'b101;
        #5000;
        check(popped > 4000, "clamp: traffic");
        check(degraded.num() > 60, "clamp: degrade changed at codeword boundaries");
        finish_checks("clamp");
      end

      // Realign request through the partition pins, driven from a register
      // as the fill does
      "realign": begin
        int popped_before;
        int cycles;
        int lane_cycles;
        int write_pointer;
        int core_lock_rises;
        logic [3:0] locked_offset;
        start(13, 2.0);
        #300;
        popped_before = popped;
        locked_offset = u_dut.u_framer.offset;
        @(posedge core_clk);
        #0.1 realign_toggle = !realign_toggle;
        allow_gap = 1'b1;
        fork
          begin
            lane_cycles = 0;
            while (u_dut.u_framer.locked && lane_cycles < 40) begin
              @(posedge lane_clk);
              #0.05;
              lane_cycles++;
            end
          end
          begin
            cycles = 0;
            while (lane_locked && cycles < 40) begin
              @(posedge core_clk);
              #0.05;
              cycles++;
            end
          end
        join
        $display("realign: framer lock dropped after %0d lane cycles, core view after %0d core cycles", lane_cycles, cycles);
        check(!u_dut.u_framer.locked && lane_cycles <= 6, "realign: framer leaves lock within 6 lane cycles");
        check(!lane_locked && cycles <= 16, "realign: lock cleared in the core's view within 16 core cycles");
        write_pointer = int'(u_dut.u_elastic_buffer.write_binary);
        wait (!u_dut.u_framer.waiting);
        #0.05;
        check(!u_dut.u_framer.verifying, "realign: the rejected marker is not taken again");
        core_lock_rises = 0;
        while (!u_dut.u_framer.locked) begin
          @(posedge core_clk);
          if (lane_locked) core_lock_rises++;
        end
        check(int'(u_dut.u_elastic_buffer.write_binary) == write_pointer, "realign: no word written until the new lock");
        check(core_lock_rises == 0, "realign: unlocked in the core's view until the new lock");
        check(u_dut.u_framer.offset == locked_offset, "realign: relocked on the same marker after the rejection");
        wait (lane_locked);
        #2000;
        check(u_dut.u_framer.locked && popped > popped_before + 900, $sformatf("realign: relocked and resumed, %0d words", popped - popped_before));
        finish_checks("realign");
      end

      // A second match two words before three markers in a row, seen through the partition's
      // synchronizer for exactly those three superframes, and two words after the three markers
      // that follow, which leaves the flag low
      "alternate": begin
        int first;
        int last;
        int marker;
        int rise_index;
        start(14, 2.0);
        lock_drops = 0;
        first = bus_index / SUPERFRAME + 2;
        for (int k = first; k < first + 3; k++) begin
          marker = stream.phase + k * SUPERFRAME - 1;     // the skew of 14 starts it a word early
          stream.place_fake(16 * (marker - 2) + stream.skew + 5);
        end
        for (int k = first + 4; k < first + 7; k++) begin
          marker = stream.phase + k * SUPERFRAME - 1;
          stream.place_fake(16 * (marker + 2) + stream.skew + 5);
        end
        alternate_watch = 1'b1;
        check(!lane_alternate, "alternate: low with no second match");
        last = stream.phase + (first + 8) * SUPERFRAME + 200;
        while (lane_alternate !== 1'b1 && bus_index <= last) @(posedge lane_clk);
        rise_index = bus_index;
        marker = stream.phase + first * SUPERFRAME - 1;
        check(rise_index > marker + 128 && rise_index <= marker + 136,
              $sformatf("alternate: raised at word %0d of the superframe after the first match", rise_index - marker));
        while (bus_index <= last) @(posedge lane_clk);
        #20;
        check(alternate_changes == 2 && alternate_late == 0,
              $sformatf("alternate: %0d changes of lane_alternate, %0d of them not two core cycles after the framer's flag",
                        alternate_changes, alternate_late));
        check(alternate_fall - alternate_rise > 3 * SUPERFRAME * 2.0 - 2.0 && alternate_fall - alternate_rise < 3 * SUPERFRAME * 2.0 + 2.0,
              $sformatf("alternate: high for three superframes (%0.1f ns)", alternate_fall - alternate_rise));
        check(lane_locked && lock_drops == 0 && skipped == 0, "alternate: lock and words kept");
        finish_checks("alternate");
      end

      default: begin
        check(1'b0, {"unknown scenario ", scenario});
      end
    endcase

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_fec_lane failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("tb_fec_lane timed out");
    $finish;
  end

endmodule
