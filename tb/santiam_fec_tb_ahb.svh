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

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_align();
    ahb_access(1'b0, address, HSIZE_WORD, '0, data, error);
    if (error)
      fail($sformatf("AHB: read of 0x%03h got ERROR", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_align();
    ahb_access(1'b1, address, HSIZE_WORD, data, unused, error);
    if (error)
      fail($sformatf("AHB: write of 0x%03h got ERROR", address));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic ahb_expect_masked(input logic [11:0] address, input logic [31:0] mask,
                                   input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
  endtask

  // An access that must get the two-cycle ERROR response
  task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                                  input logic [31:0] wdata);
    logic [31:0] unused;
    bit error;
    ahb_align();
    ahb_access(write, address, size, wdata, unused, error);
    if (!error)
      fail($sformatf("AHB: %s of 0x%03h with hsize %0d got OKAY, expected ERROR",
                     write ? string'("write") : string'("read"), address, size));
  endtask

  // A write with a read of the same register in its data phase
  task automatic ahb_write_then_read(input logic [11:0] address, input logic [31:0] data,
                                     output logic [31:0] rdata);
    bit timed_out;
    bit error;
    logic [31:0] unused;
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
  task automatic ahb_non_access(input bit select, input logic [1:0] trans, input bit bus_ready,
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
