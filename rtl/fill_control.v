// Lane alignment, lockstep pops of the eight lanes and the channel bank fill.
module fill_control (
  input           clk,
  input           rst_n,
  input           cfg_enable,
  input  [7:0]    cfg_degrade,
  input  [7:0]    lane_valid,
  input  [7:0]    lane_cw_start,
  input  [7:0]    lane_sf_start,
  input  [511:0]  lane_data,
  input  [7:0]    lane_locked,
  input  [7:0]    lane_clock_lost,
  input  [7:0]    lane_alternate,
  output [7:0]    lane_pop,
  output [7:0]    lane_degrade,
  output [7:0]    lane_realign_toggle,
  output [15:0]   bank_write_enable,
  output [111:0]  bank_write_address,
  output [1023:0] bank_write_data,
  output          filled_valid,
  output [1:0]    filled_slot,
  input           slot_release,
  input  [1:0]    release_slot,
  input           delivered,
  input           delivered_error,
  input           written_valid,
  input           written_error,
  input           written_dropped,
  output [7:0]    lane_discarded,
  output          aligned,
  output          realign_event
);

  // STATE
  localparam [2:0] DISCARD = 3'b001;
  localparam [2:0] ALIGN   = 3'b010;
  localparam [2:0] FILL    = 3'b100;

  reg  [2:0] state;
  wire       discarding = state[0];
  wire       aligning = state[1];
  wire       filling = state[2];

  // LANE STATUS
  reg  [7:0] lane_out;                 // lock view of the previous cycle
  reg  [7:0] seen_out;                 // out since the last realign request
  wire       any_out = |lane_out;
  wire       lanes_back = &seen_out & ~any_out;

  always @(posedge clk) begin
    lane_out <= ~lane_locked | lane_clock_lost;
  end

  // HEADS
  reg  [7:0] pop;
  reg        fill_pop;                 // lockstep pop of a codeword word
  wire [7:0] pop_ready = lane_valid & ~pop;
  wire [7:0] at_start = pop_ready & lane_sf_start;
  wire       all_start = &at_start;
  wire       any_start = |at_start;
  wire       all_valid = &lane_valid;
  wire       start_shown = |(lane_valid & lane_sf_start);

  // DELIVERY EVENTS
  // The payload writer and output stand at the notch corner, about a cycle of wire away, so
  // their events are registered here before they count.
  reg        output_delivered;
  reg        output_errored;
  reg        writer_written;
  reg        writer_errored;
  reg        writer_dropped;

  always @(posedge clk) begin
    if (!rst_n) begin
      output_delivered <= 1'b0;
      writer_written <= 1'b0;
      writer_dropped <= 1'b0;
    end else begin
      output_delivered <= delivered;
      writer_written <= written_valid;
      writer_dropped <= written_dropped;
    end
  end

  always @(posedge clk) begin
    output_errored <= delivered_error;
    writer_errored <= written_error;
  end

  // REALIGN REQUESTS
  reg  [3:0] error_count;
  reg  [3:0] first_error_count;        // superframes in a row whose codeword 0 was written in error
  reg        window_open;
  reg  [4:0] timer;                    // settling time, then alignment window
  reg  [7:0] realign_toggle;
  reg        realign_pulse;
  wire       timer_end = timer == 5'd31;
  reg        start_seen;               // a superframe start was at a head in the previous cycle
  wire       settled = discarding & lanes_back & timer_end & ~start_seen;
  wire       written_first;
  wire       pattern_realign = writer_written & written_first & writer_errored & (first_error_count == 4'd7);
  wire       error_realign = (output_delivered & output_errored & (error_count == 4'd7)) | pattern_realign;
  wire       window_expire = aligning & window_open & timer_end & ~all_start;
  reg        window_expired;
  reg        retry;                    // the last window expired and none has aligned since
  reg  [4:0] retry_count;              // repeated expiries since the first, 0 to 17 in turn
  wire [7:0] retry_lanes;
  reg  [7:0] search_request;           // lanes that the next error run moves
  wire       realign = error_realign | window_expired;
  wire [7:0] request_lanes = error_realign ? search_request : ~retry ? 8'hff : retry_lanes;
  wire       leave = any_out | realign;

  // CHECK STAGE
  // The popped heads are registered before they are checked and written, because the
  // partitions of the south arm are a cycle of wire away from the fill. The check follows the
  // capture by one cycle, and pops are at least two cycles apart, so checks never overlap.
  reg          check;
  reg  [511:0] checked_data;
  reg  [7:0]   checked_valid;
  reg  [7:0]   checked_cw_start;
  reg  [7:0]   checked_sf_start;
  wire         capture = filling & fill_pop;

  always @(posedge clk) begin
    checked_data <= lane_data;
    checked_valid <= lane_valid;
    checked_cw_start <= lane_cw_start;
    checked_sf_start <= lane_sf_start;
  end

  always @(posedge clk) begin
    if (!rst_n)
      check <= 1'b0;
    else
      check <= capture & ~leave;
  end

  // WORD CHECKS
  reg  [4:0] word;                     // word of the codeword in the check stage
  reg  [2:0] codeword;                 // codeword of the superframe
  reg        writing;                  // current codeword goes to the banks
  reg  [1:0] fill_slot;
  reg  [3:0] slot_busy;
  wire       word_start = word == 5'd0;
  wire       word_end = word == 5'd31;
  wire       superframe_start = word_start & (codeword == 3'd0);
  wire [7:0] cw_mismatch = checked_cw_start ^ {8{word_start}};
  wire [7:0] sf_mismatch = checked_sf_start ^ {8{superframe_start}};
  wire       tag_error = check & ((|(cw_mismatch | sf_mismatch)) | ~(&checked_valid));
  wire       slot_released = slot_release & (release_slot == fill_slot);
  wire       slot_free = ~slot_busy[fill_slot] | slot_released;
  reg        paused;                   // ENABLE was low at a codeword start
  wire       resume = cfg_enable & (~paused | superframe_start);
  wire       busy_drop = check & word_start & resume & ~slot_free;
  wire       check_drop = tag_error | busy_drop;
  wire       word_write = check & ~tag_error & (word_start ? resume & slot_free : writing);
  wire       finish = check & ~tag_error & word_end & writing;

  // POP DECISION
  wire       fill_next = ~leave & ~check_drop & ((filling & ~fill_pop & all_valid) | (aligning & all_start));
  wire [7:0] skip_next = pop_ready & {8{aligning}} & ~lane_sf_start;
  wire       discard_next = discarding & (timer < 5'd30);
  wire [7:0] pop_next = {8{fill_next | discard_next}} | skip_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      pop <= 8'd0;
      fill_pop <= 1'b0;
    end else begin
      pop <= pop_next;
      fill_pop <= fill_next;
    end
  end

  // DISCARD POPS
  // Discarding pops every lane at every edge, whatever its head shows, so the buffers drain
  // to the crossing latency. The underflow events of these pops come back an edge later and
  // are masked with this flag. The last two edges before settling pop nothing, so a start that
  // reaches a head then is still there when the alignment begins, and the start flag, which is
  // registered because the heads arrive late, has seen every start that was popped.
  reg  [7:0] discard_pop;
  reg  [7:0] discard_pop_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      discard_pop <= 8'd0;
      discard_pop_last <= 8'd0;
    end else begin
      discard_pop <= {8{discard_next}};
      discard_pop_last <= discard_pop;
    end
  end

  always @(posedge clk) begin
    if (aligning) begin
      word <= 5'd0;
      codeword <= 3'd0;
    end else if (check) begin
      word <= word + 5'd1;
      if (word_end)
        codeword <= codeword + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (check & word_start)
      writing <= resume & slot_free;
  end

  // Once ENABLE has held a codeword back, filling resumes only at a common superframe start.
  always @(posedge clk) begin
    if (!rst_n)
      paused <= 1'b0;
    else if (check & word_start & ~tag_error)
      paused <= ~resume;
  end

  // STATE UPDATE
  // A dropped codeword sends the fill back to discarding, not straight to alignment, because
  // buffers that filled up while the core clock stopped drain only there. Aligning pops a lane
  // at its own write rate, so full buffers would keep dropping words at every alignment.
  always @(posedge clk) begin
    if (!rst_n)
      state <= DISCARD;
    else if (leave)
      state <= DISCARD;
    else if (settled)
      state <= ALIGN;
    else if (aligning & all_start)
      state <= FILL;
    else if (check_drop)
      state <= DISCARD;
  end

  // A realign request restarts the collection for the lanes that it goes to, because their
  // lock falls only after the request has crossed.
  always @(posedge clk) begin
    if (!rst_n)
      seen_out <= 8'hff;
    else if (realign)
      seen_out <= lane_out | ~request_lanes;
    else if (!discarding)
      seen_out <= 8'hff;
    else
      seen_out <= seen_out | lane_out;
  end

  // SETTLING AND ALIGNMENT WINDOW
  // An expired window sends its realign request a cycle later, which keeps the heads of the
  // far lanes out of the request's wide fan-out. The request also blocks a pop in that cycle.
  always @(posedge clk) begin
    if (!rst_n)
      window_expired <= 1'b0;
    else
      window_expired <= window_expire & ~leave;
  end

  // REQUEST LANES
  // A window that expires again before any alignment sends its request to one side only, so
  // that one group of lanes moves on to its next marker candidate while the other stays. Nine
  // such requests go to the smaller side, then nine to the larger side, and so on. A lane
  // passes all nine candidates of a superframe (the marker and eight codeword starts) in nine
  // moves, and the lanes on the true marker are the larger side when the pattern is on at most
  // three lanes but can be the smaller one when it is on five or more. The lanes held at their
  // start are registered first, because the heads arrive late from the partitions. The request
  // goes out a cycle after the expiry, from that register.
  reg  [7:0] start_held;
  reg  [3:0] inside_count;
  integer    lane;

  always @(posedge clk) begin
    start_held <= at_start;
  end

  always @(*) begin
    inside_count = 4'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      inside_count = inside_count + {3'd0, start_held[lane]};
    end
  end

  wire [7:0] smaller_side = (inside_count >= 4'd4) ? ~start_held : start_held;

  assign retry_lanes = (retry_count < 5'd9) ? smaller_side : ~smaller_side;

  always @(posedge clk) begin
    if (!rst_n)
      retry <= 1'b0;
    else if (window_expired)
      retry <= 1'b1;
    else if (aligning & all_start)
      retry <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n | ~retry)
      retry_count <= 5'd0;
    else if (window_expired)
      retry_count <= (retry_count == 5'd17) ? 5'd0 : retry_count + 5'd1;
  end

  always @(posedge clk) begin
    start_seen <= start_shown;
  end

  // Lanes relock at their own markers up to the skew apart, and a core reset can end inside
  // the spread of their superframe starts. The fill therefore discards until every lane is back
  // and no lane has shown a superframe start for 32 cycles, and aligns at the superframe after.
  always @(posedge clk) begin
    if (!rst_n)
      window_open <= 1'b0;
    else
      window_open <= aligning & ~leave & (window_open | any_start);
  end

  always @(posedge clk) begin
    if (!rst_n | (discarding & (~lanes_back | start_seen)))
      timer <= 5'd0;
    else if (~discarding & ~window_open)
      timer <= 5'd1;
    else
      timer <= timer + 5'd1;
  end

  // ERROR RUN
  always @(posedge clk) begin
    if (!rst_n | error_realign)
      error_count <= 4'd0;
    else if (output_delivered & output_errored)
      error_count <= error_count + 4'd1;
    else if (output_delivered)
      error_count <= 4'd0;
  end

  // SEARCH OVER AMBIGUOUS LANES
  // A lane with a second match within the skew of its marker swaps between the two with every
  // request, so error runs that move every lane can keep one of two such lanes on its pattern
  // for ever. Error runs that follow the first one with no correct codeword in between move
  // the lanes that show the flag, which may sit on the later of two candidates, then the
  // lanes that do not, and then the lanes that showed it at that point one at a time in Gray
  // code order: the m-th of these moves the lane of rank j in lane order, j being the trailing
  // zeros of m. When no such lane is left, the run moves every lane and the search starts over.
  reg  [7:0] alternate_seen;
  reg  [7:0] search_lanes;
  reg  [8:0] search_count;             // error runs since the last one that moved every lane
  reg  [8:0] search_step;
  reg  [3:0] step_rank;
  reg  [3:0] rank;
  reg  [7:0] step_lanes;
  reg  [7:0] search_next;
  reg        search_all;
  integer    member;

  always @(posedge clk) begin
    alternate_seen <= lane_alternate;
  end

  always @(*) begin
    search_step = search_count - 9'd2;
    step_rank = 4'd9;
    for (member = 8; member >= 0; member = member - 1) begin
      if (search_step[member])
        step_rank = member[3:0];
    end
    rank = 4'd0;
    step_lanes = 8'd0;
    for (member = 0; member < 8; member = member + 1) begin
      if (search_lanes[member]) begin
        step_lanes[member] = rank == step_rank;
        rank = rank + 4'd1;
      end
    end
    case (search_count)
      9'd0:    search_next = 8'hff;
      9'd1:    search_next = alternate_seen;
      9'd2:    search_next = ~alternate_seen;
      default: search_next = step_lanes;
    endcase
  end

  always @(posedge clk) begin
    search_all <= ~|search_next;
    search_request <= (~|search_next) ? 8'hff : search_next;
  end

  always @(posedge clk) begin
    if (!rst_n | (output_delivered & ~output_errored))
      search_count <= 9'd0;
    else if (error_realign)
      search_count <= (search_all & (search_count > 9'd2)) ? 9'd1 : search_count + 9'd1;
  end

  // The lanes that show the flag once the others have moved, at the third run after the
  // first, are the ones that the Gray code steps through.
  always @(posedge clk) begin
    if (!rst_n)
      search_lanes <= 8'd0;
    else if (search_count < 9'd4)
      search_lanes <= alternate_seen;
  end

  // Lanes that lock together on a marker pattern at codeword k of 1 to 7 deliver the codewords
  // after the true marker correctly and the others in error, so no run of errored codewords
  // reaches 8, but codeword 0 fails in every superframe. Eight superframes in a row whose
  // codeword 0 fails therefore realign every lane too. The payload writer's check decides,
  // since the writer takes codewords in the order of the fill and the output may hold them
  // back.
  always @(posedge clk) begin
    if (!rst_n | realign)
      first_error_count <= 4'd0;
    else if (writer_written & written_first)
      first_error_count <= writer_errored ? first_error_count + 4'd1 : 4'd0;
  end

  // The core reset clears the toggles. The framers hold requests off while the core is in
  // reset, so that change is never taken as a request.
  always @(posedge clk) begin
    if (!rst_n) begin
      realign_toggle <= 8'd0;
      realign_pulse <= 1'b0;
    end else begin
      realign_toggle <= realign_toggle ^ ({8{realign}} & request_lanes);
      realign_pulse <= realign;
    end
  end

  // COMMIT
  reg        commit_pending;
  reg  [2:0] commit_count;
  reg  [1:0] commit_slot;
  reg        filled;
  wire       cancel = leave | tag_error;
  // The check stage comes a cycle after the pop, so a count of 3 commits 4 cycles after the
  // last word was popped.
  wire       commit = commit_pending & (commit_count == 3'd3) & ~cancel;
  wire [3:0] release_mask = {3'd0, slot_release} << release_slot;
  wire [3:0] commit_mask = {3'd0, commit} << commit_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      fill_slot <= 2'd0;
    end else if (cancel) begin
      commit_pending <= 1'b0;
      if (commit_pending)
        fill_slot <= commit_slot;
    end else if (finish) begin
      commit_pending <= 1'b1;
      fill_slot <= fill_slot + 2'd1;
    end else if (commit) begin
      commit_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (finish)
      commit_slot <= fill_slot;
  end

  always @(posedge clk) begin
    if (finish)
      commit_count <= 3'd0;
    else
      commit_count <= commit_count + 3'd1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      filled <= 1'b0;
      slot_busy <= 4'd0;
    end else begin
      filled <= commit;
      slot_busy <= (slot_busy & ~release_mask) | commit_mask;
    end
  end

  // SUPERFRAME FIRSTS
  // The payload writer writes or drops codewords in the order in which they were committed, so
  // a queue of one flag per committed codeword marks codeword 0 there. A written and a dropped
  // codeword can end in one cycle, and the written one is then the older. The queue holds
  // sixteen, more than the four channel slots and two decision buffer halves hold together.
  reg  [15:0] first_flags;
  reg  [3:0]  first_write;
  reg  [3:0]  first_read;
  reg         head_first;              // flag at the head of the queue
  reg         finished_first;          // the codeword waiting to commit is codeword 0
  wire [3:0]  first_read_next = first_read + {3'd0, writer_written} + {3'd0, writer_dropped};

  always @(posedge clk) begin
    if (finish)
      finished_first <= codeword == 3'd0;
  end

  always @(posedge clk) begin
    if (commit)
      first_flags[first_write] <= finished_first;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      first_write <= 4'd0;
      first_read <= 4'd0;
    end else begin
      if (commit)
        first_write <= first_write + 4'd1;
      first_read <= first_read_next;
    end
  end

  // The head's flag is registered, because the realign request that it can raise reaches the
  // pop and commit registers. A codeword is written long after its commit, so the flag that
  // the head needs is never the one written in the same cycle.
  always @(posedge clk) begin
    head_first <= first_flags[first_read_next];
  end

  assign written_first = head_first;

  // DEGRADE FLAGS
  // The clamp acts on the head word, so the flags change only at the edge that pops a codeword's last word.
  reg  [7:0] degrade;

  always @(posedge clk) begin
    if (~filling | (capture & word_end))
      degrade <= cfg_degrade;
  end

  // BANK WRITES
  fill_bank_writer u_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_data          (checked_data),
    .word_write         (word_write),
    .word_index         (word),
    .slot               (fill_slot),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  // OUTPUTS
  assign lane_pop = pop;
  assign lane_degrade = degrade;
  assign lane_realign_toggle = realign_toggle;
  assign lane_discarded = discard_pop_last;
  assign filled_valid = filled;
  assign filled_slot = commit_slot;
  assign aligned = filling;
  assign realign_event = realign_pulse;

endmodule
