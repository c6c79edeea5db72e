  // PAYLOAD READY
  int ready_percent = 100;
  int stall_every = 0;                      // stall every Nth codeword, 0 for none
  int stall_beat = 20;
  int stall_length = 0;
  int stall_remaining = 0;

  // pay_ready arrives 350 ps after the edge, as at the port budget
  always @(posedge core_clk) begin
    #(core_period * 0.35);
    if (stall_remaining > 0) begin
      pay_ready = 1'b0;
      stall_remaining--;
    end else if (ready_percent >= 100) begin
      pay_ready = 1'b1;
    end else begin
      pay_ready = random_range(0, 99) < ready_percent;
    end
  end

  // SEQUENCE STATE
  localparam int SEEK = 0;                  // the next codeword must start a superframe
  localparam int FOLLOW = 1;                // the next codeword must be next_index
  localparam int IN_ORDER = 0;
  localparam int GAP = 1;
  localparam int RESYNC = 2;

  int  sync_state = SEEK;
  int  next_index = 0;
  int  min_index = 0;
  bit  resync_allowed = 1'b0;               // a later superframe start may replace next_index
  int  gap_allowance = 0;                   // codewords that may be skipped at once, for drops
  bit  tolerate_misaligned = 1'b0;          // errored codewords that match nothing, before the first match
  bit  tolerate_garbled = 1'b0;             // codewords that match nothing, while a lane delivers shifted words
  int  current_variant = 0;
  bit  variant_switch_allowed = 1'b0;
  bit  variant_switched = 1'b0;
  int  switch_matched = -1;                 // matched count at the first codeword of the new variant

  int  delivered = 0;
  int  matched = 0;
  int  misaligned = 0;
  int  garbled = 0;
  int  resyncs = 0;
  int  gaps_total = 0;
  int  cut_codewords = 0;
  int  first_index = -1;
  int  last_index = -1;
  real last_match_ns = 0.0;
  real last_core_reset_ns = -1.0e9;
  real codeword_times [$];                  // accepted pay_last beats since the last core reset
  real errored_times [$];

  // MONITOR STATE
  longint      core_cycle = 0;
  int          beat_count = 0;
  logic [63:0] beat_data [BEATS];
  logic        beat_error;
  longint      first_beat_cycle;            // the cycle in which the first beat was offered
  longint      offer_cycle;
  longint      previous_first_cycle;
  longint      previous_last_cycle;         // the cycle that took the previous codeword's last beat
  longint      due_floor;                   // earliest possible due time of the previous codeword
  int          unsettled = 0;               // codewords that a refused beat may still have delayed
  bit          have_previous = 1'b0;
  bit          reset_cut = 1'b0;
  int          reset_edges = 0;
  int          cycles_since_release = 0;
  bit          held_valid = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  logic        held_error;
  bit          measuring = 1'b0;
  longint      intervals [$];

  function automatic bit codeword_equal(int index, int length, int variant);
    if (!variant_loaded[variant])
      return 1'b0;
    if (beat_error !== expected_error(index, variant))
      return 1'b0;
    for (int beat = 0; beat < length; beat++)
      if (beat_data[beat] !== expected_word(index, beat, variant))
        return 1'b0;
    return 1'b1;
  endfunction

  // The variant that the codeword matches, keeping the current one when both do
  function automatic int variant_match(int index, int length);
    if (index < 0 || index >= codeword_total)
      return -1;
    if (codeword_equal(index, length, current_variant))
      return current_variant;
    if (variant_switch_allowed && !variant_switched && codeword_equal(index, length, 1 - current_variant))
      return 1 - current_variant;
    return -1;
  endfunction

  function automatic void find_codeword(int length, output int index, output int variant, output int kind);
    index = -1;
    variant = -1;
    kind = IN_ORDER;
    if (sync_state == FOLLOW)
      for (int skip = 0; skip <= gap_allowance; skip++) begin
        variant = variant_match(next_index + skip, length);
        if (variant >= 0) begin
          index = next_index + skip;
          kind = skip == 0 ? IN_ORDER : GAP;
          return;
        end
      end
    if (sync_state == SEEK || resync_allowed)
      for (int c = (sync_state == SEEK ? min_index : next_index); c < codeword_total; c++)
        if (superframe_start[c]) begin
          variant = variant_match(c, length);
          if (variant >= 0) begin
            index = c;
            kind = RESYNC;
            return;
          end
        end
  endfunction

  // A mismatch is described against the codeword that was due
  function automatic string describe_mismatch();
    int due;
    int variant = current_variant;
    due = sync_state == FOLLOW ? next_index : min_index;
    for (int c = 0; c < codeword_total; c++)
      if (variant_match(c, BEATS) >= 0)
        return $sformatf("codeword %0d delivered out of order (%s, due %0d)",
                         c, sync_state == FOLLOW ? string'("following") : string'("seeking a superframe start"), due);
    if (due >= codeword_total)
      return $sformatf("codeword beyond the case's %0d codewords", codeword_total);
    if (beat_error !== expected_error(due, variant))
      return $sformatf("pay_error %0b, codeword %0d expects %0b", beat_error, due, expected_error(due, variant));
    for (int beat = 0; beat < BEATS; beat++)
      if (beat_data[beat] !== expected_word(due, beat, variant))
        return $sformatf("beat %0d reads %016h, codeword %0d expects %016h",
                         beat, beat_data[beat], due, expected_word(due, beat, variant));
    return $sformatf("codeword %0d not allowed here", due);
  endfunction

  function automatic void classify_codeword();
    int index;
    int variant;
    int kind;
    if (codeword_total == 0) begin
      fail("codeword delivered in a run without traffic");
      return;
    end
    if (sync_state == FOLLOW && next_index >= codeword_total && !resync_allowed) begin
      fail($sformatf("case %s too short: codeword after the last of its %0d codewords", case_name, codeword_total));
      finish_run();
    end
    find_codeword(BEATS, index, variant, kind);
    if (index < 0) begin
      if (tolerate_misaligned && sync_state == SEEK && beat_error === 1'b1) begin
        misaligned++;
        return;
      end
      if (tolerate_garbled) begin
        garbled++;
        return;
      end
      fail($sformatf("delivered codeword %0d matches nothing allowed: %s", delivered, describe_mismatch()));
      return;
    end

    if (kind == GAP)
      gaps_total += index - next_index;
    if (kind == RESYNC && sync_state == FOLLOW)
      resyncs++;
    if (variant != current_variant) begin
      variant_switched = 1'b1;
      current_variant = variant;
      switch_matched = matched;
    end
    if (first_index < 0)
      first_index = index;

    if (case_correctable && !expected_error(index, variant))
      for (int beat = 0; beat < BEATS; beat++)
        if (beat_data[beat] !== sent_mem[index * BEATS + beat]) begin
          fail($sformatf("codeword %0d beat %0d reads %016h, the sent payload is %016h",
                         index, beat, beat_data[beat], sent_mem[index * BEATS + beat]));
          break;
        end

    sync_state = FOLLOW;
    next_index = index + 1;
    last_index = index;
    matched++;
    last_match_ns = $realtime;
  endfunction

  // A codeword cut by a core reset must still be the start of an allowed codeword
  function automatic void abandon_partial();
    int index;
    int variant;
    int kind;
    cut_codewords++;
    if (codeword_total > 0) begin
      find_codeword(beat_count, index, variant, kind);
      if (index < 0 && !(tolerate_misaligned && beat_error === 1'b1) && !tolerate_garbled)
        fail($sformatf("codeword cut by core reset after %0d beats matches nothing allowed", beat_count));
    end
    beat_count = 0;
  endfunction

  function automatic void complete_codeword();
    delivered++;
    codeword_times.push_back($realtime);
    if (beat_error)
      errored_times.push_back($realtime);
    // A codeword offered in the cycle after the previous one's last beat may be late, and so may one whose
    // payload writer a stall held up, and then only a bound on its due time is known. Any other first beat
    // is offered exactly at its due time.
    if (have_previous && !reset_cut) begin
      longint interval = first_beat_cycle - previous_first_cycle;
      if (first_beat_cycle < due_floor + MIN_INTERVAL)
        fail($sformatf("first beat offered %0d cycles after the previous one and %0d cycles before its due time",
                       interval, due_floor + MIN_INTERVAL - first_beat_cycle));
      if (measuring)
        intervals.push_back(interval);
      if (first_beat_cycle <= previous_last_cycle + 1 || unsettled > 0)
        due_floor += MIN_INTERVAL;
      else
        due_floor = first_beat_cycle;
    end else begin
      due_floor = first_beat_cycle;
    end
    if (unsettled > 0)
      unsettled--;
    previous_first_cycle = first_beat_cycle;
    previous_last_cycle = core_cycle;
    have_previous = 1'b1;
    reset_cut = 1'b0;
    classify_codeword();
  endfunction

  function automatic void take_beat();
    if (beat_count == 0) begin
      first_beat_cycle = offer_cycle;
      beat_error = pay_error;
    end else if (pay_error !== beat_error) begin
      fail($sformatf("pay_error changed at beat %0d", beat_count));
    end
    if (pay_error !== 1'b0 && pay_error !== 1'b1)
      fail("pay_error unknown on a beat");
    beat_data[beat_count] = pay_data;

    if (stall_every > 0 && beat_count == stall_beat && (delivered + 1) % stall_every == 0)
      stall_remaining = stall_length;

    if (pay_last !== (beat_count == BEATS - 1)) begin
      fail($sformatf("pay_last is %b at beat %0d", pay_last, beat_count));
      if (pay_last === 1'b1) begin
        beat_count = 0;
        return;
      end
    end
    if (beat_count == BEATS - 1) begin
      beat_count = 0;
      complete_codeword();
    end else begin
      beat_count++;
    end
  endfunction

  // Values are taken at the edge, before the design updates them
  function automatic void monitor_edge();
    if (core_rst_n !== 1'b1) begin
      reset_edges++;
      if (beat_count > 0)
        abandon_partial();
      if (reset_edges == 1) begin
        codeword_times.delete();
        errored_times.delete();
        last_core_reset_ns = $realtime;
        if (sync_state == FOLLOW)
          min_index = next_index;
        sync_state = SEEK;
      end
      if (reset_edges > 1 && pay_valid !== 1'b0)
        fail("pay_valid high after the first edge of a core reset");
      held_valid = 1'b0;
      reset_cut = 1'b1;
      cycles_since_release = 0;
      return;
    end
    reset_edges = 0;
    cycles_since_release++;

    if (pay_valid !== 1'b0 && pay_valid !== 1'b1) begin
      fail("pay_valid unknown after reset");
      return;
    end
    if (pay_valid && cycles_since_release <= QUIET_CYCLES)
      fail($sformatf("pay_valid high %0d cycles after a core reset ended", cycles_since_release));
    if (held_valid) begin
      if (!pay_valid)
        fail("pay_valid withdrawn before its beat was taken");
      else if (pay_data !== held_data || pay_last !== held_last || pay_error !== held_error)
        fail("beat changed before it was taken");
    end
    if (pay_valid && beat_count == 0 && !held_valid)
      offer_cycle = core_cycle;
    if (pay_valid && !pay_ready)
      unsettled = SETTLE_CODEWORDS;
    held_valid = pay_valid && !pay_ready;
    held_data = pay_data;
    held_last = pay_last;
    held_error = pay_error;
    if (pay_valid && pay_ready)
      take_beat();
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (checking)
      monitor_edge();
  end

  // FIGURES
  function automatic void report_throughput();
    longint sorted [$];
    longint total = 0;
    real median;
    real mean;
    if (intervals.size() < 8) begin
      fail($sformatf("only %0d intervals measured", intervals.size()));
      return;
    end
    sorted = intervals;
    sorted.sort();
    foreach (sorted[i])
      total += sorted[i];
    if (sorted.size() % 2 == 1)
      median = real'(sorted[sorted.size() / 2]);
    else
      median = (real'(sorted[sorted.size() / 2 - 1]) + real'(sorted[sorted.size() / 2])) / 2.0;
    mean = real'(total) / real'(sorted.size());
    if (median == real'(longint'(median)))
      $display("FIGURE cycles_per_codeword %0d", longint'(median));
    else
      $display("FIGURE cycles_per_codeword %0.1f", median);
    $display("FIGURE mean_cycles_per_codeword %0.2f", mean);
    note($sformatf("%0d intervals from %0d to %0d cycles", sorted.size(), sorted[0], sorted[sorted.size() - 1]));
    if (median > real'(MIN_INTERVAL))
      fail($sformatf("median interval %0.1f cycles, more than %0d", median, MIN_INTERVAL));
  endfunction
