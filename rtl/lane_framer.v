// Lane framer: marker search, lock state machine and word realignment.
module lane_framer (
  input         clk,
  input         rst_n,
  input  [63:0] lane_data,
  input         realign_toggle,    // core domain register
  input         core_reset_n,      // core domain reset synchronizer output
  output reg    locked,
  output reg    alternate,         // a second match lies just before the marker
  output        core_ready,        // core out of reset for three edges or more
  output        write_valid,
  output [65:0] write_word         // {superframe start, codeword start, data}
);

  localparam [15:0] MARKER = 16'hF4A3;
  localparam [8:0]  LAST_POSITION = 9'd256;

  // PORT REGISTER AND WORD PAIR
  reg [63:0] current;
  reg [63:0] previous;

  always @(posedge clk) begin
    current <= lane_data;
    previous <= current;
  end

  wire [127:0] pair = {current, previous};

  // MARKER SEARCH
  wire [30:0] signs;
  wire [15:0] match;

  genvar value;
  generate
    for (value = 0; value < 31; value = value + 1) begin : g_sign
      assign signs[value] = pair[4 * value + 3];
    end
    for (value = 0; value < 16; value = value + 1) begin : g_match
      assign match[value] = signs[value +: 16] == MARKER;
    end
  endgenerate

  // REALIGN REQUESTS
  wire realign_synced;
  wire core_running;
  reg  realign_delayed;
  reg  realign_last;
  reg  [1:0] core_settle;

  fec_sync u_realign_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .d       (realign_toggle),
    .q       (realign_synced)
  );

  fec_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .d       (core_reset_n),
    .q       (core_running)
  );

  // A core reset clears the request toggle. The toggle is delayed one edge
  // more than the reset indication and the indication is stretched by three
  // edges, so that change is never taken as a request.
  always @(posedge clk) begin
    if (!rst_n) begin
      realign_delayed <= 1'b0;
      realign_last <= 1'b0;
      core_settle <= 2'd3;
    end else begin
      realign_delayed <= realign_synced;
      realign_last <= realign_delayed;
      if (!core_running) begin
        core_settle <= 2'd3;
      end else if (core_settle != 2'd0) begin
        core_settle <= core_settle - 2'd1;
      end
    end
  end

  assign core_ready = core_settle == 2'd0;

  wire realign_request = (realign_delayed != realign_last) && core_ready;

  // LOCK STATE
  reg       verifying;
  reg       waiting;               // realign taken, counting to the expected marker
  reg [3:0] offset;
  reg [8:0] position;              // word of the superframe, 0 is the marker
  reg [1:0] misses;

  wire hunting = !verifying && !locked && !waiting;
  wire marker_slot = position == 9'd0;
  wire aligned_match = match[offset];

  // A realign rejects the expected offset and every lower one in that word.
  wire realign = !hunting && (waiting || realign_request);
  wire [15:0] above = 16'hFFFE << offset;
  wire [15:0] candidates = realign ? (match & above) : match;
  wire found = |candidates;

  reg [3:0] first;
  integer index;
  always @(*) begin
    first = 4'd0;
    for (index = 15; index >= 0; index = index - 1) begin
      if (candidates[index]) begin
        first = index[3:0];
      end
    end
  end

  wire missed_out = !aligned_match && (verifying || misses == 2'd3);
  wire reject = marker_slot && !hunting && (realign || missed_out);
  wire confirm = marker_slot && verifying && aligned_match;

  // A realign drops the lock and the writes at once, so the core flushes the
  // buffer while the framer counts on to the marker that it rejects.
  always @(posedge clk) begin
    if (!rst_n) begin
      verifying <= 1'b0;
      locked <= 1'b0;
      waiting <= 1'b0;
    end else if (hunting || reject) begin
      verifying <= found;
      locked <= 1'b0;
      waiting <= 1'b0;
    end else if (realign_request) begin
      verifying <= 1'b0;
      locked <= 1'b0;
      waiting <= 1'b1;
    end else if (confirm) begin
      verifying <= 1'b0;
      locked <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (hunting || reject) begin
      offset <= first;
      position <= 9'd1;
    end else begin
      position <= (position == LAST_POSITION) ? 9'd0 : position + 9'd1;
      if (marker_slot) begin
        misses <= aligned_match ? 2'd0 : misses + 2'd1;
      end
    end
  end

  // EARLIER MATCHES
  // A second match at a lower offset of the marker word or in the eight words before it lies
  // within the lane skew, so the fill cannot tell it from the marker by the lanes' starts. The
  // flag shows that the lane may sit on the later of two such candidates. It is taken at word
  // 128, well after the marker.
  wire       before_marker = position >= 9'd249;
  wire [15:0] below_offset = ~(16'hFFFF << offset);
  wire [15:0] other_match = marker_slot ? match & below_offset : match;
  wire       neighbour = (before_marker || marker_slot) && |other_match;
  reg        neighbour_seen;

  always @(posedge clk) begin
    if (!rst_n || hunting || reject) begin
      neighbour_seen <= 1'b0;
      alternate <= 1'b0;
    end else if (position == 9'd128) begin
      neighbour_seen <= 1'b0;
      alternate <= neighbour_seen;
    end else if (neighbour) begin
      neighbour_seen <= 1'b1;
    end
  end

  // REALIGNED WORD
  assign write_valid = locked && !marker_slot;
  assign write_word[63:0] = pair[4 * offset +: 64];
  assign write_word[64] = position[4:0] == 5'd1;
  assign write_word[65] = position == 9'd1;

endmodule
