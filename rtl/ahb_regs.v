// AHB-Lite control and status registers with their crossings to the core clock.
module ahb_regs (
  input             hclk,
  input             hreset_n,
  input             hreset_released,   // high from the first hclk edge after hresetn rises
  input             core_clk,
  input             core_reset_n,

  input             ahb_hsel,
  input      [11:0] ahb_haddr,
  input      [1:0]  ahb_htrans,
  input             ahb_hwrite,
  input      [2:0]  ahb_hsize,
  input      [31:0] ahb_hwdata,
  input             ahb_hready,
  output     [31:0] ahb_hrdata,
  output            ahb_hreadyout,
  output            ahb_hresp,

  output reg        cfg_enable,
  output reg [7:0]  cfg_degrade,
  output reg [2:0]  cfg_alpha1,
  output reg [2:0]  cfg_alpha2,
  output reg [2:0]  cfg_alpha3,
  output reg [2:0]  cfg_beta,

  input      [7:0]  st_locked,
  input      [7:0]  st_clock_lost,
  input             st_aligned,
  input      [7:0]  ev_overflow,
  input      [7:0]  ev_underflow,
  input             ev_delivered,
  input             ev_errored,
  input             ev_dropped,
  input             ev_realign
);

  localparam [9:0] ID = 10'd0;
  localparam [9:0] CONTROL = 10'd1;
  localparam [9:0] DEGRADE = 10'd2;
  localparam [9:0] WEIGHTS = 10'd3;
  localparam [9:0] LANE_STATUS = 10'd4;
  localparam [9:0] LANE_FAULT = 10'd5;
  localparam [9:0] CODEWORDS = 10'd6;
  localparam [9:0] ERRORED = 10'd7;
  localparam [9:0] DROPPED = 10'd8;
  localparam [9:0] REALIGNS = 10'd9;

  localparam [31:0] ID_VALUE = 32'h5346_4543;

  // ADDRESS PHASE
  // Captured without reset whenever ahb_hready is high.
  reg       phase_valid;
  reg       phase_write;
  reg       phase_bad;            // not a word access, or not word aligned
  reg [9:0] phase_index;

  always @(posedge hclk) begin
    if (ahb_hready) begin
      phase_valid <= ahb_hsel & ahb_htrans[1];
      phase_write <= ahb_hwrite;
      phase_bad <= (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
      phase_index <= ahb_haddr[11:2];
    end
  end

  // RESET RELEASE
  // An access captured after hresetn rises, while hreset_n is still low, waits
  // until the logic is out of reset. hreset_released falls at once with
  // hresetn, so an access made in reset completes at once and does nothing.
  // An access that meets the rising edge of hresetn may do either.
  wire release_wait = hreset_released & phase_valid;

  // DATA PHASE
  // An access captured before a reset completes in reset and does nothing.
  reg  error_second;

  wire error_first = phase_valid & phase_bad & ~error_second;
  wire access = hreset_n & phase_valid & ~phase_bad;
  wire write_enable = access & phase_write;
  wire read_enable = access & ~phase_write;

  assign ahb_hreadyout = hreset_n ? ~error_first : ~release_wait;
  assign ahb_hresp = hreset_n & phase_valid & phase_bad;

  always @(posedge hclk) begin
    if (!hreset_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  // CONTROL REGISTERS
  reg       control_enable;
  reg [7:0] degrade;
  reg [2:0] alpha1;
  reg [2:0] alpha2;
  reg [2:0] alpha3;
  reg [2:0] beta;

  always @(posedge hclk) begin
    if (!hreset_n) begin
      control_enable <= 1'b1;
      degrade <= 8'h00;
      alpha1 <= 3'd2;
      alpha2 <= 3'd3;
      alpha3 <= 3'd4;
      beta <= 3'd5;
    end else if (write_enable) begin
      case (phase_index)
        CONTROL: begin
          control_enable <= ahb_hwdata[0];
        end
        DEGRADE: begin
          degrade <= ahb_hwdata[7:0];
        end
        WEIGHTS: begin
          alpha1 <= ahb_hwdata[2:0];
          alpha2 <= ahb_hwdata[6:4];
          alpha3 <= ahb_hwdata[10:8];
          beta <= ahb_hwdata[14:12];
        end
        default: begin
        end
      endcase
    end
  end

  // CONFIGURATION CROSSING
  // Transfers run back to back, so the core takes the registers again after
  // a reset of either domain.
  wire [20:0] config_data;
  wire        config_apply;

  ahb_snapshot_crossing #(
    .WIDTH                   (21),
    .SOURCE_SETTLE_BITS      (3),
    .DESTINATION_SETTLE_BITS (4)
  ) u_config_crossing (
    .source_clk          (hclk),
    .source_reset_n      (hreset_n),
    .source_data         ({control_enable, degrade, beta, alpha3, alpha2, alpha1}),
    .source_take         (),
    .destination_clk     (core_clk),
    .destination_reset_n (core_reset_n),
    .destination_apply   (config_apply),
    .destination_data    (config_data)
  );

  // The core starts no codeword until the first transfer after its reset
  // has arrived, because only the AHB side knows the configuration.
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      cfg_enable <= 1'b0;
      cfg_degrade <= 8'h00;
      cfg_alpha1 <= 3'd2;
      cfg_alpha2 <= 3'd3;
      cfg_alpha3 <= 3'd4;
      cfg_beta <= 3'd5;
    end else if (config_apply) begin
      cfg_alpha1 <= config_data[2:0];
      cfg_alpha2 <= config_data[5:3];
      cfg_alpha3 <= config_data[8:6];
      cfg_beta <= config_data[11:9];
      cfg_degrade <= config_data[19:12];
      cfg_enable <= config_data[20];
    end
  end

  // CORE COUNTERS
  reg [31:0] codeword_count;
  reg [31:0] errored_count;
  reg [31:0] dropped_count;
  reg [31:0] realign_count;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      codeword_count <= 32'd0;
      errored_count <= 32'd0;
      dropped_count <= 32'd0;
      realign_count <= 32'd0;
    end else begin
      if (ev_delivered) begin
        codeword_count <= codeword_count + 32'd1;
      end
      if (ev_errored) begin
        errored_count <= errored_count + 32'd1;
      end
      if (ev_dropped) begin
        dropped_count <= dropped_count + 32'd1;
      end
      if (ev_realign) begin
        realign_count <= realign_count + 32'd1;
      end
    end
  end

  // LANE STATUS STAGES
  // Lane status and events come from partitions up to the die's width away, so they pass two
  // registers on their way here. The alignment flag goes with them, so that a snapshot shows
  // the lanes and the fill at one moment. Both stages are reset, because a core reset that
  // ends while core_clk stands gets only two edges, and unreset stages would then carry the
  // partitions' power-up flags past it.
  reg  [32:0] lane_status_far;
  reg  [32:0] lane_status_near;
  wire        fill_aligned = lane_status_near[32];
  wire [7:0]  lane_locked = lane_status_near[31:24];
  wire [7:0]  lane_clock_lost = lane_status_near[23:16];
  wire [7:0]  lane_underflow = lane_status_near[15:8];
  wire [7:0]  lane_overflow = lane_status_near[7:0];

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      lane_status_far <= 33'd0;
      lane_status_near <= 33'd0;
    end else begin
      lane_status_far <= {st_aligned, st_locked, st_clock_lost, ev_underflow, ev_overflow};
      lane_status_near <= lane_status_far;
    end
  end

  // CORE FAULT EVENTS
  // Events wait here until a status transfer takes them, and one arriving
  // in the cycle of that transfer's start waits for the next one.
  reg  [7:0]  locked_before;
  reg  [7:0]  clock_lost_before;
  reg  [31:0] fault_pending;
  wire        status_take;

  wire [31:0] fault_events = {locked_before & ~lane_locked,
                              lane_clock_lost & ~clock_lost_before,
                              lane_underflow,
                              lane_overflow};

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      locked_before <= 8'h00;
      clock_lost_before <= 8'h00;
      fault_pending <= 32'd0;
    end else begin
      locked_before <= lane_locked;
      clock_lost_before <= lane_clock_lost;
      fault_pending <= (status_take ? 32'd0 : fault_pending) | fault_events;
    end
  end

  // STATUS CROSSING
  wire [176:0] status_data;
  wire         status_apply;

  ahb_snapshot_crossing #(
    .WIDTH                   (177),
    .SOURCE_SETTLE_BITS      (4),
    .DESTINATION_SETTLE_BITS (3)
  ) u_status_crossing (
    .source_clk          (core_clk),
    .source_reset_n      (core_reset_n),
    .source_data         ({fault_pending, fill_aligned, lane_clock_lost, lane_locked,
                           realign_count, dropped_count, errored_count, codeword_count}),
    .source_take         (status_take),
    .destination_clk     (hclk),
    .destination_reset_n (hreset_n),
    .destination_apply   (status_apply),
    .destination_data    (status_data)
  );

  // STATUS REGISTERS
  reg [31:0] codewords;
  reg [31:0] errored;
  reg [31:0] dropped;
  reg [31:0] realigns;
  reg [16:0] lane_status;
  reg [31:0] lane_fault;

  always @(posedge hclk) begin
    if (!hreset_n) begin
      codewords <= 32'd0;
      errored <= 32'd0;
      dropped <= 32'd0;
      realigns <= 32'd0;
      lane_status <= 17'd0;
    end else if (status_apply) begin
      codewords <= status_data[31:0];
      errored <= status_data[63:32];
      dropped <= status_data[95:64];
      realigns <= status_data[127:96];
      lane_status <= status_data[144:128];
    end
  end

  // An event that arrives in the cycle of a clearing write stays set.
  wire [31:0] fault_clear = (write_enable && phase_index == LANE_FAULT) ? ahb_hwdata : 32'd0;
  wire [31:0] fault_arrival = status_apply ? status_data[176:145] : 32'd0;

  always @(posedge hclk) begin
    if (!hreset_n) begin
      lane_fault <= 32'd0;
    end else begin
      lane_fault <= (lane_fault & ~fault_clear) | fault_arrival;
    end
  end

  // READ DATA
  reg [31:0] read_value;

  always @(*) begin
    case (phase_index)
      ID: read_value = ID_VALUE;
      CONTROL: read_value = {31'd0, control_enable};
      DEGRADE: read_value = {24'd0, degrade};
      WEIGHTS: read_value = {17'd0, beta, 1'b0, alpha3, 1'b0, alpha2, 1'b0, alpha1};
      LANE_STATUS: read_value = {15'd0, lane_status};
      LANE_FAULT: read_value = lane_fault;
      CODEWORDS: read_value = codewords;
      ERRORED: read_value = errored;
      DROPPED: read_value = dropped;
      REALIGNS: read_value = realigns;
      default: read_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = read_enable ? read_value : 32'd0;

endmodule
