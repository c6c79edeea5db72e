  // AHB-LITE MASTER
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_BYTE    = 3'b000;
  localparam logic [2:0] HSIZE_HALF    = 3'b001;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;
  localparam logic [2:0] HSIZE_DOUBLE  = 3'b011;
  localparam int         AHB_WAIT_LIMIT = 64;

  int ahb_waits;                            // wait states of the last access

  task automatic ahb_bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
    ahb_haddr = '0;
  endtask

  // Inputs change 30% of a period after the edge that they follow
  task automatic ahb_drive_slot();
    #(hclk_period * 0.3);
  endtask

  task automatic ahb_align();
    @(posedge hclk);
    ahb_drive_slot();
  endtask

  task automatic ahb_address_phase(input bit write, input logic [11:0] address, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  // Waits for the edge that takes the address phase
  task automatic ahb_wait_hready(output bit timed_out);
    int cycles = 0;
    timed_out = 1'b0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_hready !== 1'b1 && cycles < AHB_WAIT_LIMIT);
    if (ahb_hready !== 1'b1) begin
      fail("AHB: hready stayed low for the address phase");
      timed_out = 1'b1;
    end
  endtask

  // Runs the data phase to its last edge and checks the response sequence
  task automatic ahb_data_phase(output logic [31:0] rdata, output bit error);
    bit error_cycle = 1'b0;
    int cycles = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1)
        break;
      if (ahb_hreadyout !== 1'b0)
        fail("AHB: hreadyout unknown in a data phase");
      if (ahb_hresp === 1'b1)
        error_cycle = 1'b1;
      else if (error_cycle)
        fail("AHB: ERROR response withdrawn before its second cycle");
      cycles++;
      if (cycles >= AHB_WAIT_LIMIT) begin
        fail("AHB: hreadyout stayed low for 64 cycles");
        break;
      end
    end
    ahb_waits = cycles;
    rdata = ahb_hrdata;
    error = (ahb_hresp === 1'b1);
    if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
      fail("AHB: hresp unknown at the end of a data phase");
    if (error && !error_cycle)
      fail("AHB: ERROR response without its first cycle");
    if (!error && error_cycle)
      fail("AHB: first ERROR cycle followed by OKAY");
  endtask

  // Starts in a drive slot and returns in the drive slot after the data phase
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    bit timed_out;
    ahb_address_phase(write, address, size);
    ahb_wait_hready(timed_out);
    ahb_drive_slot();
    ahb_bus_idle();
    ahb_hwdata = write ? wdata : random32();
    if (timed_out) begin
      rdata = '0;
      error = 1'b1;
      return;
    end
    ahb_data_phase(rdata, error);
    ahb_drive_slot();
  endtask

  // A write with a read of the same register in its data phase
  task automatic ahb_back_to_back(input logic [11:0] address, input logic [31:0] data,
                                  output logic [31:0] rdata);
    bit timed_out;
    bit error;
    ahb_align();
    ahb_address_phase(1'b1, address, HSIZE_WORD);
    ahb_wait_hready(timed_out);
    ahb_drive_slot();
    ahb_address_phase(1'b0, address, HSIZE_WORD);
    ahb_hwdata = data;
    ahb_wait_hready(timed_out);
    if (ahb_hresp !== 1'b0)
      fail("AHB: write of a back-to-back pair did not complete with OKAY");
    ahb_drive_slot();
    ahb_bus_idle();
    ahb_hwdata = random32();
    ahb_data_phase(rdata, error);
    if (error)
      fail("AHB: read of a back-to-back pair got ERROR");
    ahb_drive_slot();
  endtask

  // A cycle that starts no access, so the next cycle is an OKAY without wait
  task automatic ahb_idle_cycle(input bit select, input logic [1:0] trans, input bit bus_ready,
                                input logic [11:0] address, input logic [31:0] data);
    ahb_align();
    ahb_hsel = select;
    ahb_htrans = trans;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_hsize = HSIZE_WORD;
    hready_forced = !bus_ready;
    hready_force_value = 1'b0;
    @(posedge hclk);
    ahb_drive_slot();
    hready_forced = 1'b0;
    ahb_bus_idle();
    ahb_hwdata = data;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("AHB: a cycle without a transfer was answered with a wait or an ERROR");
    ahb_drive_slot();
  endtask

  // REQUEST SERVER
  // Every access of the runs goes through this one process, so the bus tasks are expanded once.
  localparam int REQUEST_ACCESS       = 0;
  localparam int REQUEST_BACK_TO_BACK = 1;
  localparam int REQUEST_IDLE_CYCLE   = 2;

  localparam int EXPECT_NOTHING      = 0;  // results only
  localparam int EXPECT_OKAY         = 1;
  localparam int EXPECT_VALUE        = 2;  // OKAY, and the data under the mask
  localparam int EXPECT_ERROR        = 3;
  localparam int EXPECT_FIRST_CYCLE  = 4;  // the value, in the first cycle after hresetn

  bit          request_busy = 1'b0;
  int          request_kind;
  bit          request_align;               // start at the next hclk edge
  bit          request_write;
  logic [11:0] request_address;
  logic [2:0]  request_size;
  logic [31:0] request_wdata;
  int          request_expect;
  logic [31:0] request_mask;
  logic [31:0] request_value;
  string       request_what;
  bit          request_select;
  logic [1:0]  request_trans;
  bit          request_bus_ready;
  logic [31:0] response_data;
  bit          response_error;

  initial begin
    logic [31:0] data;
    bit error;
    forever begin
      wait (request_busy);
      error = 1'b0;
      data = '0;
      case (request_kind)
        REQUEST_BACK_TO_BACK:
          ahb_back_to_back(request_address, request_wdata, data);
        REQUEST_IDLE_CYCLE:
          ahb_idle_cycle(request_select, request_trans, request_bus_ready, request_address, request_wdata);
        default: begin
          if (request_align)
            ahb_align();
          ahb_access(request_write, request_address, request_size, request_wdata, data, error);
        end
      endcase
      response_data = data;
      response_error = error;

      case (request_expect)
        EXPECT_OKAY, EXPECT_VALUE:
          if (error)
            fail($sformatf("AHB: %s of 0x%03h got ERROR",
                           request_write ? string'("write") : string'("read"), request_address));
        EXPECT_ERROR:
          if (!error)
            fail($sformatf("AHB: %s of 0x%03h with hsize %0d got OKAY, expected ERROR",
                           request_write ? string'("write") : string'("read"), request_address, request_size));
        EXPECT_FIRST_CYCLE:
          if (error || data !== request_value)
            fail($sformatf("%s: read of 0x%03h in the first cycle after hresetn gives 0x%08h%s, expected 0x%08h",
                           request_what, request_address, data, error ? string'(" with ERROR") : string'(""),
                           request_value));
        default: ;
      endcase
      if (request_expect == EXPECT_VALUE && (data & request_mask) !== (request_value & request_mask)) begin
        if (request_mask == '1)
          fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h",
                         request_what, request_address, data, request_value));
        else
          fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                         request_what, request_address, data, request_value, request_mask));
      end
      request_busy = 1'b0;
    end
  end

  // Hands one access to the server and returns when it is done
  task automatic ahb_request(input int kind, input bit align, input bit write, input logic [11:0] address,
                             input logic [2:0] size, input logic [31:0] wdata, input int expect_kind,
                             input logic [31:0] mask, input logic [31:0] value, input string what);
    request_kind = kind;
    request_align = align;
    request_write = write;
    request_address = address;
    request_size = size;
    request_wdata = wdata;
    request_expect = expect_kind;
    request_mask = mask;
    request_value = value;
    request_what = what;
    request_busy = 1'b1;
    wait (!request_busy);
  endtask

  // REQUESTS
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_request(REQUEST_ACCESS, 1'b1, 1'b0, address, HSIZE_WORD, '0, EXPECT_OKAY, '0, '0, "");
    data = response_data;
  endtask

  // Starts in the current drive slot, so reads follow each other without an idle cycle
  task automatic ahb_read_next(input logic [11:0] address, output logic [31:0] data);
    ahb_request(REQUEST_ACCESS, 1'b0, 1'b0, address, HSIZE_WORD, '0, EXPECT_OKAY, '0, '0, "");
    data = response_data;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_request(REQUEST_ACCESS, 1'b1, 1'b1, address, HSIZE_WORD, data, EXPECT_OKAY, '0, '0, "");
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    ahb_request(REQUEST_ACCESS, 1'b1, 1'b0, address, HSIZE_WORD, '0, EXPECT_VALUE, '1, expected, what);
  endtask

  task automatic ahb_expect_masked(input logic [11:0] address, input logic [31:0] mask,
                                   input logic [31:0] expected, input string what);
    ahb_request(REQUEST_ACCESS, 1'b1, 1'b0, address, HSIZE_WORD, '0, EXPECT_VALUE, mask, expected, what);
  endtask

  // An access that must get the two-cycle ERROR response
  task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                                  input logic [31:0] wdata);
    ahb_request(REQUEST_ACCESS, 1'b1, write, address, size, wdata, EXPECT_ERROR, '0, '0, "");
  endtask

  // Starts in the current drive slot, which the caller has placed in the first cycle after hresetn
  task automatic expect_first_cycle_read(logic [11:0] address, logic [31:0] expected, string what);
    ahb_request(REQUEST_ACCESS, 1'b0, 1'b0, address, HSIZE_WORD, '0, EXPECT_FIRST_CYCLE, '0, expected, what);
  endtask

  task automatic ahb_write_then_read(input logic [11:0] address, input logic [31:0] data,
                                     output logic [31:0] rdata);
    ahb_request(REQUEST_BACK_TO_BACK, 1'b1, 1'b1, address, HSIZE_WORD, data, EXPECT_NOTHING, '0, '0, "");
    rdata = response_data;
  endtask

  task automatic ahb_non_access(input bit select, input logic [1:0] trans, input bit bus_ready,
                                input logic [11:0] address, input logic [31:0] data);
    request_select = select;
    request_trans = trans;
    request_bus_ready = bus_ready;
    ahb_request(REQUEST_IDLE_CYCLE, 1'b1, 1'b1, address, HSIZE_WORD, data, EXPECT_NOTHING, '0, '0, "");
  endtask
