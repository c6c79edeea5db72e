// Unit test of the bank and payload buffer wrappers and their macro models.
module tb_memories;

  logic        clk;
  logic        read_enable = 1'b0;
  logic [6:0]  read_address = '0;
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = '0;
  logic [63:0] write_data = '0;
  wire  [63:0] bank_data;

  logic        ram_enable = 1'b0;
  logic        ram_write = 1'b0;
  logic [6:0]  ram_address = '0;
  logic [63:0] ram_write_data = '0;
  wire  [63:0] ram_data;

  logic [63:0] expected [0:127];
  logic [63:0] held;
  logic        probe;
  logic        four_state;
  integer      passed = 0;
  integer      failed = 0;
  integer      address;

  fec_bank u_bank (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  fec_payload_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_data)
  );

  initial clk = 1'b0;
  always #500 clk = ~clk;

  task automatic check(input string name, input logic [63:0] actual, input logic [63:0] wanted);
    if (actual === wanted) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL %s: got %h, expected %h", name, actual, wanted);
    end
  endtask

  function automatic logic [63:0] pattern(input logic [15:0] seed);
    pattern = {seed * 16'h9e37, ~seed, seed ^ 16'h5a5a, 16'h1234 + seed};
  endfunction

  initial begin
    probe = 1'bx;
    four_state = (probe === 1'bx);

    // BANK WRITE AND READ BACK
    for (address = 0; address < 128; address = address + 1) begin
      @(negedge clk);
      write_enable = 1'b1;
      write_address = address[6:0];
      write_data = pattern(address[15:0]);
      expected[address] = pattern(address[15:0]);
    end
    @(negedge clk);
    write_enable = 1'b0;
    for (address = 0; address < 128; address = address + 1) begin
      @(negedge clk);
      read_enable = 1'b1;
      read_address = 7'(127 - address);
      @(posedge clk);
      #1;
      check("bank read", bank_data, expected[127 - address]);
    end

    // READ DATA HELD WITHOUT ENABLE
    @(negedge clk);
    read_enable = 1'b0;
    held = bank_data;
    read_address = 7'd5;
    @(posedge clk);
    #1;
    check("bank hold", bank_data, held);

    // READ ONE ADDRESS WHILE WRITING ANOTHER
    @(negedge clk);
    read_enable = 1'b1;
    read_address = 7'd9;
    write_enable = 1'b1;
    write_address = 7'd10;
    write_data = 64'hfeed_0000_0000_beef;
    @(posedge clk);
    #1;
    check("bank read beside write", bank_data, expected[9]);
    @(negedge clk);
    write_enable = 1'b0;
    read_address = 7'd10;
    @(posedge clk);
    #1;
    check("bank written word", bank_data, 64'hfeed_0000_0000_beef);
    @(negedge clk);
    read_enable = 1'b0;

    // PAYLOAD BUFFER
    for (address = 0; address < 128; address = address + 1) begin
      @(negedge clk);
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = address[6:0];
      ram_write_data = ~pattern(address[15:0]);
    end
    @(negedge clk);
    ram_write = 1'b0;
    ram_address = 7'd77;
    @(posedge clk);
    #1;
    check("ram read", ram_data, ~pattern(77));
    held = ram_data;
    @(negedge clk);
    ram_write = 1'b1;
    ram_address = 7'd3;
    ram_write_data = 64'h0;
    @(posedge clk);
    #1;
    check("ram read data kept in write", ram_data, held);
    @(negedge clk);
    ram_enable = 1'b0;
    ram_write = 1'b0;
    @(posedge clk);
    #1;
    check("ram read data kept while idle", ram_data, held);
    @(negedge clk);
    ram_enable = 1'b1;
    @(posedge clk);
    #1;
    check("ram written word", ram_data, 64'h0);

    // UNKNOWN CONTROLS CORRUPT THE ARRAY
    if (four_state) begin
      @(negedge clk);
      ram_enable = 1'b1;
      ram_write = 1'bx;
      ram_address = 7'd20;
      @(negedge clk);
      ram_write = 1'b0;
      @(posedge clk);
      #1;
      check("ram word after unknown write", ram_data, {64{1'bx}});
      @(negedge clk);
      ram_enable = 1'b0;
      write_enable = 1'b1;
      write_address = 7'bx;
      @(negedge clk);
      write_enable = 1'b0;
      read_enable = 1'b1;
      read_address = 7'd100;
      @(posedge clk);
      #1;
      check("bank word after unknown address", bank_data, {64{1'bx}});

      // Unknown enables and addresses, as before reset, read as unknown
      // without a collision report.
      @(negedge clk);
      read_enable = 1'bx;
      write_enable = 1'bx;
      read_address = 7'bx;
      write_address = 7'bx;
      @(posedge clk);
      #1;
      check("bank read with unknown pins", bank_data, {64{1'bx}});
      @(negedge clk);
      read_enable = 1'b0;
      write_enable = 1'b0;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("memory model test failed");
    end
    $finish;
  end

endmodule
