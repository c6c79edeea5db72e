// Testbench for the lane framer on synthetic streams.
`timescale 1ns/1ps

module tb_lane_framer;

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

  // DEVICE
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] lane_data = 64'd0;
  logic        realign_toggle = 1'b0;
  logic        core_reset_n = 1'b1;
  wire         locked;
  wire         alternate;
  wire         core_ready;
  wire         write_valid;
  wire  [65:0] write_word;

  lane_framer u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_data      (lane_data),
    .realign_toggle (realign_toggle),
    .core_reset_n   (core_reset_n),
    .locked         (locked),
    .alternate      (alternate),
    .core_ready     (core_ready),
    .write_valid    (write_valid),
    .write_word     (write_word)
  );

  always #1 clk = !clk;

  // STREAM DRIVER
  lane_stream stream;
  int bus_index = 0;

  always @(posedge clk) begin
    if (stream != null) begin
      lane_data <= stream.bus_word(bus_index);
      bus_index <= bus_index + 1;
    end
  end

  // WRITE MONITOR
  // Sampled mid-cycle, where the write that the next edge takes is stable.
  int  first_written;
  int  last_written;
  int  written;
  int  bad_words;
  bit  checking;

  always @(negedge clk) begin
    if (write_valid && checking) begin
      int index;
      int position;
      if (!decode_index(write_word[63:0], index) || write_word[63:0] != stream.words[index]) begin
        bad_words++;
        if (bad_words < 4) $display("bad word %h at %0t", write_word[63:0], $time);
      end else begin
        position = stream.position(index);
        if (write_word[64] != ((position - 1) % 32 == 0) || write_word[65] != (position == 1)) begin
          bad_words++;
          $display("bad tags for word %0d at %0t", index, $time);
        end
        if (written != 0 && index != last_written + 1 && !(stream.is_marker(last_written + 1) && index == last_written + 2)) begin
          bad_words++;
          $display("gap from %0d to %0d at %0t", last_written, index, $time);
        end
        if (written == 0) first_written = index;
        last_written = index;
        written++;
      end
    end
  end

  // FLAG MONITOR
  // The alternate flag at each bus index of the current stream.
  bit flag_seen [int];

  always @(negedge clk) begin
    if (stream != null) flag_seen[bus_index] = alternate;
  end

  function automatic bit flag_steady(input int from, input int to, input bit value);
    for (int index = from; index <= to; index++) begin
      if (!flag_seen.exists(index) || flag_seen[index] != value) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Bus word that starts with the marker of superframe k, or holds its first values.
  function automatic int marker_word(input lane_stream next, input int k);
    return next.phase + k * SUPERFRAME - (next.skew != 0 ? 1 : 0);
  endfunction

  function automatic int value_in_word(input lane_stream next, input int word, input int offset);
    return 16 * word + next.skew + offset;
  endfunction

  task automatic start(input lane_stream next, input bit check_words);
    checking = 1'b0;
    flag_seen.delete();
    rst_n = 1'b0;
    stream = next;
    bus_index = 0;
    written = 0;
    bad_words = 0;
    first_written = -1;
    last_written = -1;
    repeat (4) @(posedge clk);
    #0.2 rst_n = 1'b1;
    checking = check_words;
  endtask

  task automatic wait_word(input int index);
    wait (bus_index >= index);
  endtask

  task automatic expect_markers(input lane_stream next, input int expected[$], input string name);
    int found[$];
    next.find_markers(found);
    check(found == expected, {name, " stream markers"});
    if (found != expected) begin
      foreach (found[i]) $display("  marker-like window at value %0d (word %0d)", found[i], found[i] / 16);
    end
  endtask

  int lock_drops = 0;
  always @(negedge locked) lock_drops++;

  // Every write of the framer, and any write while it reports no lock.
  int all_writes = 0;
  int unlocked_writes = 0;

  always @(negedge clk) begin
    if (write_valid) begin
      all_writes++;
      if (!locked) unlocked_writes++;
    end
  end

  // Toggles the request and follows the lock down.
  int writes_at_drop;

  task automatic request_realign(input string name);
    int cycles;
    realign_toggle = !realign_toggle;
    cycles = 0;
    while (locked && cycles < 20) begin
      @(posedge clk);
      #0.1;
      cycles++;
    end
    $display("%s: lock dropped %0d lane cycles after the request", name, cycles);
    check(!locked && cycles <= 5, {name, ": lock drops within 5 lane cycles"});
    check(u_dut.waiting && !u_dut.verifying, {name, ": framer waits for the expected marker"});
    writes_at_drop = all_writes;
  endtask

  task automatic expect_quiet_until_lock(input string name);
    wait (locked);
    check(all_writes == writes_at_drop && unlocked_writes == 0, {name, ": no word written until the new lock"});
  endtask

  int marker_values[$];
  int skews[5] = '{0, 1, 5, 8, 15};
  int near_skews[2] = '{0, 1};
  int missed_skews[2] = '{0, 4};
  lane_stream next;

  initial begin

    // LOCK AT SEVERAL OFFSETS
    foreach (skews[s]) begin
      next = new(1400, 40, skews[s], 11 + s);
      marker_values = {};
      for (int m = 40; m < 1400; m += SUPERFRAME) marker_values.push_back(16 * m);
      expect_markers(next, marker_values, $sformatf("lock skew %0d", skews[s]));
      start(next, 1'b1);
      wait_word(40 + SUPERFRAME);
      check(!locked, $sformatf("skew %0d not locked before second marker", skews[s]));
      wait_word(1300);
      check(locked, $sformatf("skew %0d locked", skews[s]));
      check(u_dut.offset == 4'((16 - skews[s]) % 16), $sformatf("skew %0d offset", skews[s]));
      check(first_written == 40 + SUPERFRAME + 1, $sformatf("skew %0d first word after second marker", skews[s]));
      check(last_written > 1290, $sformatf("skew %0d words written up to %0d", skews[s], last_written));
      check(bad_words == 0, $sformatf("skew %0d words and tags", skews[s]));
    end

    // LOSS OF LOCK AFTER FOUR MISSED MARKERS
    next = new(3300, 40, 6, 23);
    // three misses, a good marker, then four misses
    next.corrupt_marker(40 + 2 * SUPERFRAME);
    next.corrupt_marker(40 + 3 * SUPERFRAME);
    next.corrupt_marker(40 + 4 * SUPERFRAME);
    for (int k = 6; k < 10; k++) next.corrupt_marker(40 + k * SUPERFRAME);
    marker_values = {};
    for (int k = 0; 40 + k * SUPERFRAME < 3300; k++) begin
      if (!(k inside {2, 3, 4, 6, 7, 8, 9})) marker_values.push_back(16 * (40 + k * SUPERFRAME));
    end
    expect_markers(next, marker_values, "misses");
    start(next, 1'b1);
    wait_word(40 + 5 * SUPERFRAME + 20);
    check(locked, "locked through three misses");
    check(u_dut.misses == 2'd0, "good marker clears the misses");
    wait_word(40 + 9 * SUPERFRAME - 10);
    check(locked, "locked through three more misses");
    check(u_dut.misses == 2'd3, "three misses counted");
    wait_word(40 + 9 * SUPERFRAME + 10);
    check(!locked, "lock lost at fourth miss");
    check(last_written == 40 + 9 * SUPERFRAME - 1, "last word before fourth miss written");
    check(bad_words == 0, "words through the misses");
    written = 0;
    wait_word(40 + 12 * SUPERFRAME + 10);
    check(locked, "locked again");
    check(first_written == 40 + 11 * SUPERFRAME + 1 && bad_words == 0, "words after relock");

    // REALIGN PAST OFFSET 0 TAKES A LATER MATCH IN THE SAME WORD
    next = new(1900, 40, 0, 31);
    next.place_fake(16 * (40 + 3 * SUPERFRAME) + 14);
    marker_values = {};
    for (int k = 0; 40 + k * SUPERFRAME < 1900; k++) begin
      marker_values.push_back(16 * (40 + k * SUPERFRAME));
      if (k == 3) marker_values.push_back(16 * (40 + k * SUPERFRAME) + 14);
    end
    expect_markers(next, marker_values, "realign offset 0");
    start(next, 1'b0);
    wait_word(40 + 3 * SUPERFRAME - 50);
    check(locked && u_dut.offset == 4'd0, "locked at offset 0");
    request_realign("realign offset 0");
    wait_word(40 + 3 * SUPERFRAME - 2);
    check(!locked && u_dut.waiting && u_dut.offset == 4'd0, "waiting up to the expected marker");
    wait_word(40 + 3 * SUPERFRAME + 6);
    check(!locked && u_dut.verifying && u_dut.offset == 4'd14, "hunt resumes past offset 0");
    expect_quiet_until_lock("realign offset 0");
    wait_word(40 + 5 * SUPERFRAME + 10);
    check(locked && u_dut.offset == 4'd0, "locked again at offset 0");

    // REALIGN PAST OFFSET 15 RESUMES IN THE NEXT WORD
    next = new(1900, 40, 1, 37);
    next.place_fake(16 * (40 + 3 * SUPERFRAME) - 14);
    next.place_fake(16 * (40 + 3 * SUPERFRAME) + 14);
    marker_values = {};
    for (int k = 0; 40 + k * SUPERFRAME < 1900; k++) begin
      if (k == 3) marker_values.push_back(16 * (40 + k * SUPERFRAME) - 14);
      marker_values.push_back(16 * (40 + k * SUPERFRAME));
      if (k == 3) marker_values.push_back(16 * (40 + k * SUPERFRAME) + 14);
    end
    expect_markers(next, marker_values, "realign offset 15");
    start(next, 1'b0);
    wait_word(40 + 3 * SUPERFRAME - 50);
    check(locked && u_dut.offset == 4'd15, "locked at offset 15");
    request_realign("realign offset 15");
    wait_word(40 + 3 * SUPERFRAME + 6);
    check(!locked && u_dut.verifying && u_dut.offset == 4'd13, "hunt skips the lower match and resumes in the next word");
    expect_quiet_until_lock("realign offset 15");
    wait_word(40 + 6 * SUPERFRAME + 10);
    check(locked && u_dut.offset == 4'd15, "locked again at offset 15");

    // REALIGN OUT OF A FALSE LOCK
    next = new(2200, 150, 3, 41);
    for (int m = 150; m < 2200; m += SUPERFRAME) next.place_fake(16 * (m - 100) + 5);
    marker_values = {};
    for (int m = 150; m < 2200; m += SUPERFRAME) begin
      marker_values.push_back(16 * (m - 100) + 5);
      marker_values.push_back(16 * m);
    end
    marker_values.sort();
    expect_markers(next, marker_values, "false lock");
    start(next, 1'b0);
    wait_word(150 + 2 * SUPERFRAME);
    check(locked && u_dut.offset == 4'((16 - 3 + 5) % 16), "locked on the false marker");
    request_realign("false lock");
    wait_word(50 + 3 * SUPERFRAME + 10);
    check(!locked && !u_dut.waiting, "false lock rejected at its next marker");
    checking = 1'b1;
    written = 0;
    wait_word(150 + 5 * SUPERFRAME);
    check(locked && u_dut.offset == 4'd13, "locked on the true marker");
    check(first_written == 150 + 4 * SUPERFRAME + 1, "aligned words after the realign");
    check(bad_words == 0, "no misaligned word once relocked");

    // REALIGN TAKES A MATCH ONE VALUE PAST THE REJECTED ONE
    // The false marker sits at value 5 of its word for two superframes and
    // at value 6 in the word where the realign rejects it.
    next = new(2200, 150, 3, 47);
    next.place_fake(16 * 50 + 5);
    next.place_fake(16 * (50 + SUPERFRAME) + 5);
    next.place_fake(16 * (50 + 2 * SUPERFRAME) + 6);
    marker_values = {16 * 50 + 5, 16 * (50 + SUPERFRAME) + 5, 16 * (50 + 2 * SUPERFRAME) + 6};
    for (int m = 150; m < 2200; m += SUPERFRAME) marker_values.push_back(16 * m);
    marker_values.sort();
    expect_markers(next, marker_values, "one value past");
    start(next, 1'b0);
    wait_word(50 + SUPERFRAME + 100);
    check(locked && u_dut.offset == 4'd2, "one value past: locked on the false marker at offset 2");
    request_realign("one value past");
    wait_word(50 + 2 * SUPERFRAME + 6);
    check(!locked && u_dut.verifying && u_dut.offset == 4'd3, "one value past: hunt resumes at offset 3");
    wait_word(50 + 3 * SUPERFRAME + 6);
    check(!locked && !u_dut.verifying, "one value past: verify fails and the hunt goes on");
    checking = 1'b1;
    written = 0;
    expect_quiet_until_lock("one value past");
    check(u_dut.offset == 4'd13 && bus_index < 150 + 5 * SUPERFRAME, "one value past: locked on the true marker");
    wait_word(150 + 5 * SUPERFRAME);
    check(first_written == 150 + 4 * SUPERFRAME + 1 && bad_words == 0, "one value past: aligned words after the new lock");

    // REALIGN DURING VERIFY
    // No lock to drop, so the framer only waits and rejects the marker that it
    // was verifying.
    next = new(1400, 40, 0, 53);
    next.place_fake(16 * (40 + SUPERFRAME) + 14);
    start(next, 1'b1);
    wait_word(40 + 100);
    check(!locked && u_dut.verifying && u_dut.offset == 4'd0, "verify: verifying offset 0");
    realign_toggle = !realign_toggle;
    repeat (5) @(posedge clk);
    #0.1;
    check(!locked && u_dut.waiting && !u_dut.verifying, "verify: request taken while verifying");
    wait_word(40 + SUPERFRAME + 6);
    check(!locked && u_dut.verifying && u_dut.offset == 4'd14, "verify: hunt resumes past offset 0");
    wait_word(40 + 3 * SUPERFRAME + 10);
    check(locked && u_dut.offset == 4'd0 && first_written == 40 + 3 * SUPERFRAME + 1, "verify: locked at offset 0 a superframe later");
    check(bad_words == 0 && unlocked_writes == 0, "verify: words after the lock");

    // REQUESTS WHILE HUNTING AND AROUND A CORE RESET
    next = new(2000, 60, 9, 43);
    start(next, 1'b1);
    wait_word(30);
    realign_toggle = !realign_toggle;
    wait_word(60 + 2 * SUPERFRAME);
    check(locked, "request while hunting ignored");
    // The core reset also clears the request toggle.
    lock_drops = 0;
    core_reset_n = 1'b0;
    #1.3 realign_toggle = 1'b0;
    #2.7 core_reset_n = 1'b1;
    wait_word(60 + 6 * SUPERFRAME);
    check(locked && lock_drops == 0, "core reset does not realign");
    check(bad_words == 0 && written > 1000, "words through the core reset");

    // SECOND MATCH NEAR THE MARKER
    // Every even marker from 2 on has one second match, given as words from the marker word and
    // offset in that word. The flag shown from word 128 of superframe k to the next word 128
    // tells whether marker k has one just before it. The marker sits at offset 0 with skew 0
    // and at offset 15 with skew 1, so the matches in the marker word lie above it with skew 0
    // and below it with skew 1.
    foreach (near_skews[n]) begin
      int distance[$];
      int near_offset[$];
      bit flagged[$];
      bit expected;
      string label;
      // A match in the marker word overlaps the marker by one or two values, which its signs allow.
      if (near_skews[n] == 0) begin
        distance = '{-1, -8, 0, 0, 1, 8, -9, 9, -16};
        near_offset = '{0, 9, 14, 15, 3, 15, 15, 0, 7};
        flagged = '{1, 1, 0, 0, 0, 0, 0, 0, 0};
      end else begin
        distance = '{-1, -8, 0, 0, 1, 8, -9, 9, 16};
        near_offset = '{6, 12, 1, 0, 15, 0, 0, 15, 2};
        flagged = '{1, 1, 1, 1, 0, 0, 0, 0, 0};
      end
      next = new(40 + 21 * SUPERFRAME, 40, near_skews[n], 61 + n);
      marker_values = {};
      for (int k = 0; k < 21; k++) marker_values.push_back(16 * (40 + k * SUPERFRAME));
      foreach (distance[i]) begin
        next.place_fake(value_in_word(next, marker_word(next, 2 * i + 2) + distance[i], near_offset[i]));
        marker_values.push_back(value_in_word(next, marker_word(next, 2 * i + 2) + distance[i], near_offset[i]));
      end
      marker_values.sort();
      expect_markers(next, marker_values, $sformatf("second match skew %0d", near_skews[n]));
      start(next, 1'b1);
      lock_drops = 0;
      wait_word(marker_word(next, 20) + 130);
      for (int k = 1; k < 20; k++) begin
        expected = 1'b0;
        label = "no second match";
        foreach (distance[i]) begin
          if (2 * i + 2 == k) begin
            expected = flagged[i];
            label = $sformatf("second match %0d words from the marker word at offset %0d", distance[i], near_offset[i]);
          end
        end
        check(flag_steady(marker_word(next, k) + 136, marker_word(next, k + 1) + 120, expected),
              $sformatf("skew %0d marker %0d: %s, flag %0d for the superframe", near_skews[n], k, label, expected));
      end
      check(locked && lock_drops == 0 && bad_words == 0, $sformatf("skew %0d: lock and words kept through the second matches", near_skews[n]));
    end

    // MATCH IN A MISSED MARKER WORD
    // Marker 3 is missed and its word pair carries a match instead, at offset 5 with the lane
    // locked at offset 0 and at offset 3 with the lane locked at offset 12. The missed marker is
    // still taken as the marker, so only the match below the locked offset raises the flag.
    foreach (missed_skews[n]) begin
      int near_offset;
      int lock_offset;
      bit expected;
      near_offset = missed_skews[n] == 0 ? 5 : 3;
      lock_offset = (16 - missed_skews[n]) % 16;
      expected = near_offset < lock_offset;
      next = new(40 + 6 * SUPERFRAME, 40, missed_skews[n], 73 + n);
      next.corrupt_marker(40 + 3 * SUPERFRAME);
      next.place_fake(value_in_word(next, marker_word(next, 3), near_offset));
      marker_values = {};
      for (int k = 0; k < 6; k++) begin
        if (k != 3) marker_values.push_back(16 * (40 + k * SUPERFRAME));
      end
      marker_values.push_back(value_in_word(next, marker_word(next, 3), near_offset));
      marker_values.sort();
      expect_markers(next, marker_values, $sformatf("missed marker skew %0d", missed_skews[n]));
      start(next, 1'b1);
      lock_drops = 0;
      wait_word(marker_word(next, 3) + 10);
      check(locked && u_dut.offset == 4'(lock_offset) && u_dut.misses == 2'd1,
            $sformatf("missed marker skew %0d: locked at offset %0d through the miss", missed_skews[n], lock_offset));
      wait_word(marker_word(next, 5) + 130);
      check(flag_steady(marker_word(next, 1) + 136, marker_word(next, 3) + 120, 1'b0),
            $sformatf("missed marker skew %0d: flag low before the missed marker", missed_skews[n]));
      check(flag_steady(marker_word(next, 3) + 136, marker_word(next, 4) + 120, expected),
            $sformatf("missed marker skew %0d: match at offset %0d in the marker word, flag %0d", missed_skews[n], near_offset, expected));
      check(flag_steady(marker_word(next, 4) + 136, marker_word(next, 5) + 120, 1'b0),
            $sformatf("missed marker skew %0d: flag low after the next marker", missed_skews[n]));
      check(locked && lock_drops == 0 && u_dut.misses == 2'd0 && bad_words == 0,
            $sformatf("missed marker skew %0d: lock and words kept", missed_skews[n]));
    end

    // FLAG CLEARED WHILE HUNTING
    // A second match three words before markers 1 to 6, and markers 4 to 8 missed, so the lock
    // falls at marker 7 and the hunt ends at marker 9.
    next = new(40 + 12 * SUPERFRAME, 40, 7, 67);
    marker_values = {};
    for (int k = 0; k < 12; k++) begin
      if (k >= 4 && k <= 8) next.corrupt_marker(40 + k * SUPERFRAME);
      else marker_values.push_back(16 * (40 + k * SUPERFRAME));
      if (k >= 1 && k <= 6) begin
        next.place_fake(value_in_word(next, marker_word(next, k) - 3, 4));
        marker_values.push_back(value_in_word(next, marker_word(next, k) - 3, 4));
      end
    end
    marker_values.sort();
    expect_markers(next, marker_values, "hunt");
    start(next, 1'b0);
    lock_drops = 0;
    wait_word(marker_word(next, 11) + 10);
    check(flag_steady(marker_word(next, 1) + 136, marker_word(next, 7) - 2, 1'b1),
          "hunt: flag high for markers 1 to 6, three of them missed");
    check(flag_steady(marker_word(next, 7) + 8, marker_word(next, 9), 1'b0), "hunt: flag low while hunting");
    check(flag_steady(marker_word(next, 9), marker_word(next, 10) + 120, 1'b0),
          "hunt: flag low after the hunt, with no second match since");
    check(locked && lock_drops == 1 && u_dut.offset == 4'd9, "hunt: locked again at marker 10");

    // REALIGN ONTO A SECOND MATCH
    // A second match one word after every marker, and another three words before markers 1 to
    // 3. The realign at marker 4 takes the match after it, and from there the true marker is
    // one word before the next marker word.
    next = new(40 + 9 * SUPERFRAME, 40, 5, 71);
    marker_values = {};
    for (int k = 0; k < 9; k++) begin
      next.place_fake(value_in_word(next, marker_word(next, k) + 1, 12));
      marker_values.push_back(16 * (40 + k * SUPERFRAME));
      marker_values.push_back(value_in_word(next, marker_word(next, k) + 1, 12));
      if (k >= 1 && k <= 3) begin
        next.place_fake(value_in_word(next, marker_word(next, k) - 3, 7));
        marker_values.push_back(value_in_word(next, marker_word(next, k) - 3, 7));
      end
    end
    marker_values.sort();
    expect_markers(next, marker_values, "realign onto a second match");
    start(next, 1'b0);
    wait_word(marker_word(next, 3) + 192);
    check(flag_steady(marker_word(next, 0) + 136, marker_word(next, 1) + 120, 1'b0),
          "second match: flag low for marker 0, whose second match lies after it");
    check(locked && u_dut.offset == 4'd11 && flag_steady(marker_word(next, 1) + 136, marker_word(next, 3) + 190, 1'b1),
          "second match: locked at offset 11 with the flag high for markers 1 to 3");
    request_realign("second match");
    wait_word(marker_word(next, 7) + 10);
    check(locked && u_dut.offset == 4'd12, "second match: locked on it at offset 12");
    check(flag_steady(marker_word(next, 4) + 8, marker_word(next, 5) + 1 + 120, 1'b0),
          "second match: flag low from the realign through the first superframe after the hunt");
    check(flag_steady(marker_word(next, 5) + 1 + 136, marker_word(next, 6) + 1 + 120, 1'b1),
          "second match: flag high for the true marker one word before the next marker word");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_lane_framer failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("tb_lane_framer timed out");
    $finish;
  end

endmodule
