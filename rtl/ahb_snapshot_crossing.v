// Copies a register snapshot between clock domains with a four-phase request and acknowledge.
module ahb_snapshot_crossing #(
  parameter WIDTH = 1,
  parameter SOURCE_SETTLE_BITS = 3,
  parameter DESTINATION_SETTLE_BITS = 3
) (
  input              source_clk,
  input              source_reset_n,
  input  [WIDTH-1:0] source_data,
  output             source_take,       // the snapshot takes source_data at this edge

  input              destination_clk,
  input              destination_reset_n,
  output             destination_apply,  // destination_data is stable and new
  output [WIDTH-1:0] destination_data
);

  // After its reset, each side waits out any late answer to the transfer that
  // the reset cut short, so that a stale request or acknowledge is never
  // taken for a new one.

  // Either clock may stand from power-up, and a register whose clock stands
  // keeps its power-up value through its synchronous reset. The request and
  // the acknowledge therefore leave their side only while its reset is off,
  // as the reset synchronizer asserts at once without a clock.

  // SOURCE SIDE
  reg                           request;
  reg  [WIDTH-1:0]              snapshot;
  reg  [SOURCE_SETTLE_BITS-1:0] source_settle;
  reg                           acknowledge;
  wire                          acknowledge_sent = acknowledge & destination_reset_n;
  wire                          acknowledge_seen;

  fec_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk     (source_clk),
    .reset_n (source_reset_n),
    .d       (acknowledge_sent),
    .q       (acknowledge_seen)
  );

  assign source_take = (&source_settle) & ~request & ~acknowledge_seen;

  always @(posedge source_clk) begin
    if (!source_reset_n) begin
      source_settle <= {SOURCE_SETTLE_BITS{1'b0}};
      request <= 1'b0;
    end else begin
      if (!(&source_settle)) begin
        source_settle <= source_settle + 1'b1;
      end
      if (source_take) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  // The snapshot changes only when a transfer starts, never on reset, so it
  // is stable whenever the destination may see the request.
  always @(posedge source_clk) begin
    if (source_take) begin
      snapshot <= source_data;
    end
  end

  // DESTINATION SIDE
  reg  [DESTINATION_SETTLE_BITS-1:0] destination_settle;
  wire                               request_sent = request & source_reset_n;
  wire                               request_seen;

  fec_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk     (destination_clk),
    .reset_n (destination_reset_n),
    .d       (request_sent),
    .q       (request_seen)
  );

  assign destination_apply = (&destination_settle) & request_seen & ~acknowledge;
  assign destination_data = snapshot;

  always @(posedge destination_clk) begin
    if (!destination_reset_n) begin
      destination_settle <= {DESTINATION_SETTLE_BITS{1'b0}};
      acknowledge <= 1'b0;
    end else begin
      if (!(&destination_settle)) begin
        destination_settle <= destination_settle + 1'b1;
      end
      if (destination_apply) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
