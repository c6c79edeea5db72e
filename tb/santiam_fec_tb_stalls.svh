  // REPEATED PAYLOAD STALLS
  // Each stall starts after a random beat, and the next one comes once the given number of codewords has
  // left, the stalled one included.
  task automatic stall_series(int stalls, int length, int apart, string what);
    int gaps_before = gaps_total;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    ahb_read(REG_DROPPED, dropped_before);
    for (int stall = 0; stall < stalls; stall++) begin
      wait_beat(random_range(0, BEATS - 2), what);
      stall_remaining = length;
      wait_codewords(apart, apart * CODEWORD_NS + length, what);
    end
    ahb_read(REG_DROPPED, dropped_after);
    if (gaps_total != gaps_before || dropped_after != 0)
      fail($sformatf("%s: DROPPED reads %0d, %0d codewords missing at the port", what, dropped_after,
                     gaps_total - gaps_before));
    else
      note($sformatf("%s: every codeword delivered in order, DROPPED reads 0", what));
    if (dropped_after - dropped_before != gaps_total - gaps_before)
      fail($sformatf("%s: DROPPED rose by %0d for %0d missing codewords", what, dropped_after - dropped_before,
                     gaps_total - gaps_before));
  endtask

  initial begin
    wait (active_run == RUN_STALLS);
    wait_codewords(2, FIRST_CODEWORD_NS, "first codewords");
    stall_series(8, 33, 10, "33-cycle stalls 10 codewords apart");
    stall_series(3, 40, 20, "40-cycle stalls 20 codewords apart");
    set_lane_ppm(3800.0);
    wait_codewords(2, 2 * CODEWORD_NS, "traffic at +3800 ppm");
    stall_series(4, 40, 10, "40-cycle stalls 10 codewords apart at +3800 ppm");
    ahb_expect(REG_LANE_FAULT, 32'h0, "stalls");
    ahb_expect(REG_REALIGNS, 32'h0, "stalls");
    check_counters("stalls");
    finish_run();
  end
