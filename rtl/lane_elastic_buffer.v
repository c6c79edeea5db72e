// Elastic buffer from the lane clock to the core clock, with the clock activity monitor.
module lane_elastic_buffer (
  input         lane_clk,
  input         lane_rst_n,
  input         core_clk,
  input         core_rst_n,
  input         test_enable,

  // lane side
  input         lane_locked,
  input         core_ready,         // core out of reset, seen in the lane clock
  input         write_valid,
  input  [65:0] write_word,

  // core side
  input         fill_pop,
  output        head_load,
  output [65:0] head_word,
  output reg    head_valid,
  output reg    locked,
  output reg    clock_lost,
  output reg    overflow_event,
  output reg    underflow_event
);

  localparam ENTRIES = 32;

  // POINTERS
  reg  [5:0] read_gray;
  reg  [5:0] read_binary;
  reg  [5:0] write_gray;
  reg  [5:0] write_binary;
  reg        overflow_toggle;
  wire [5:0] read_gray_lane;

  // The pointer synchronizers have no reset, so a reset of the receiving
  // side never shows the other side's pointer jumping.
  fec_sync #(.WIDTH(6)) u_read_pointer_sync (
    .clk     (lane_clk),
    .reset_n (1'b1),
    .d       (read_gray),
    .q       (read_gray_lane)
  );

  // The read pointer is a power-up value while the core's clock has stood
  // since its reset, so it sets no full flag until the core is seen running.
  // The buffer is empty then, as a core reset sets the read pointer to the
  // write pointer, so writes in the few edges before cannot overrun it.
  wire full = core_ready && write_gray == {~read_gray_lane[5:4], read_gray_lane[3:0]};
  wire write_enable = lane_rst_n && write_valid && !full;
  wire [5:0] write_binary_next = write_binary + 6'd1;

  // The pointer and the overflow toggle reset one edge after the lock flag,
  // so the core sees the lane unlocked before the pointer jumps.
  always @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      if (!lane_locked) begin
        write_gray <= 6'd0;
        write_binary <= 6'd0;
        overflow_toggle <= 1'b0;
      end
    end else begin
      if (write_enable) begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end
      if (write_valid && full) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // WORD STORAGE
  wire [66*ENTRIES-1:0] storage;

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      wire       entry_clk;
      reg [65:0] word;

      fec_clock_gate u_clock_gate (
        .clk         (lane_clk),
        .enable      (write_enable && write_binary[4:0] == entry),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= write_word;
      end

      assign storage[66 * entry +: 66] = word;
    end
  endgenerate

  // CORE SIDE CROSSINGS
  wire [5:0] write_gray_core;
  wire       lock_seen;
  wire       overflow_seen;

  fec_sync #(.WIDTH(6)) u_write_pointer_sync (
    .clk     (core_clk),
    .reset_n (1'b1),
    .d       (write_gray),
    .q       (write_gray_core)
  );

  // The lock flag keeps its power-up value while the lane clock stands, so
  // it leaves the lane only while the lane's reset is off.
  wire lock_sent = lane_locked & lane_rst_n;

  fec_sync u_lock_sync (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .d       (lock_sent),
    .q       (lock_seen)
  );

  fec_sync u_overflow_sync (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .d       (overflow_toggle),
    .q       (overflow_seen)
  );

  reg [5:0] write_gray_last;
  reg       lock_last;
  reg       overflow_last;

  always @(posedge core_clk) begin
    write_gray_last <= write_gray_core;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      lock_last <= 1'b0;
      overflow_last <= 1'b0;
    end else begin
      lock_last <= lock_seen;
      overflow_last <= overflow_seen;
    end
  end

  // CLOCK ACTIVITY MONITOR
  // A full buffer stops the pointer, so overflow toggles count as activity.
  reg  [3:0] idle_count;
  wire overflow_changed = overflow_seen != overflow_last;
  wire activity = write_gray_core != write_gray_last || overflow_changed || lock_seen != lock_last;
  wire clock_lost_next = !activity && (clock_lost || (lock_seen && idle_count == 4'd15));

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      idle_count <= 4'd0;
      clock_lost <= 1'b0;
      locked <= 1'b0;
    end else begin
      clock_lost <= clock_lost_next;
      locked <= lock_seen && !clock_lost_next;
      if (activity || !lock_seen) begin
        idle_count <= 4'd0;
      end else if (!clock_lost) begin
        idle_count <= idle_count + 4'd1;
      end
    end
  end

  // READ POINTER AND HEAD
  wire [5:0] read_binary_next = read_binary + 6'd1;
  wire [5:0] read_gray_next = read_binary_next ^ (read_binary_next >> 1);
  wire [5:0] write_binary_core;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_gray
      assign write_binary_core[bit_index] = ^write_gray_core[5:bit_index];
    end
  endgenerate

  // Everything but fill_pop is settled from registers, so the late pop only
  // selects between the held head and the word already read.
  wire word_ready = core_rst_n && locked && read_gray != write_gray_core;
  assign head_load = word_ready && (fill_pop || !head_valid);
  assign head_word = storage[66 * read_binary[4:0] +: 66];

  always @(posedge core_clk) begin
    if (!core_rst_n || !locked) begin
      read_gray <= write_gray_core;
      read_binary <= write_binary_core;
    end else if (head_load) begin
      read_gray <= read_gray_next;
      read_binary <= read_binary_next;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n || !locked) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load || (head_valid && !fill_pop);
    end
  end

  // EVENTS
  // The head's valid flag falls an edge after the lock, so a pop that the fill decided in the
  // cycle in which the lock fell arrives at an empty head. Only a pop of a locked lane counts.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_event <= 1'b0;
      underflow_event <= 1'b0;
    end else begin
      overflow_event <= overflow_changed && lock_seen && lock_last;
      underflow_event <= fill_pop && !head_valid && locked;
    end
  end

endmodule
