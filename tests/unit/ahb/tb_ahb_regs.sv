// Testbench for the AHB-Lite registers and their configuration and status crossings.
`timescale 1ns/1ps

module tb_ahb_regs;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // CLOCKS AND RESETS
  // The AHB clock is slightly off 2.5 ns so that sweeps meet every phase of the core clock.
  realtime hclk_half = 1.2513;
  logic    core_clk = 1'b0;
  logic    hclk = 1'b0;
  logic    core_rst_n = 1'b0;
  logic    hresetn = 1'b0;
  wire     core_reset_n;
  wire     hreset_n;
  wire     hreset_released;

  always #0.5 core_clk = ~core_clk;
  always #(hclk_half) hclk = ~hclk;

  // Under Verilator the kit's flip-flop model lets the reset synchronizer
  // release one edge early, so the release timing comes from a model here.
  tb_reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .reset_n      (core_rst_n),
    .reset_n_sync (core_reset_n)
  );

  tb_reset_sync u_hclk_reset_sync (
    .clk          (hclk),
    .reset_n      (hresetn),
    .reset_n_sync (hreset_n)
  );

  tb_release_flag u_hclk_release_flag (
    .clk      (hclk),
    .reset_n  (hresetn),
    .released (hreset_released)
  );

  // DEVICE
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 32'd0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         cfg_enable;
  wire  [7:0]  cfg_degrade;
  wire  [2:0]  cfg_alpha1;
  wire  [2:0]  cfg_alpha2;
  wire  [2:0]  cfg_alpha3;
  wire  [2:0]  cfg_beta;
  logic [7:0]  st_locked = 8'hFF;
  logic [7:0]  st_clock_lost = 8'h00;
  logic        st_aligned = 1'b1;
  logic [7:0]  ev_overflow = 8'h00;
  logic [7:0]  ev_underflow = 8'h00;
  logic        ev_delivered = 1'b0;
  logic        ev_errored = 1'b0;
  logic        ev_dropped = 1'b0;
  logic        ev_realign = 1'b0;

  ahb_regs dut (
    .hclk            (hclk),
    .hreset_n        (hreset_n),
    .hreset_released (hreset_released),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .cfg_enable      (cfg_enable),
    .cfg_degrade     (cfg_degrade),
    .cfg_alpha1      (cfg_alpha1),
    .cfg_alpha2      (cfg_alpha2),
    .cfg_alpha3      (cfg_alpha3),
    .cfg_beta        (cfg_beta),
    .st_locked       (st_locked),
    .st_clock_lost   (st_clock_lost),
    .st_aligned      (st_aligned),
    .ev_overflow     (ev_overflow),
    .ev_underflow    (ev_underflow),
    .ev_delivered    (ev_delivered),
    .ev_errored      (ev_errored),
    .ev_dropped      (ev_dropped),
    .ev_realign      (ev_realign)
  );

  // AHB MASTER
  // Signals are driven and sampled at the falling edge. A cycle whose
  // ahb_hreadyout is high at the falling edge ends its data phase and takes
  // the next address phase at the rising edge.
  logic [31:0] read_data;
  int          low_cycles;
  logic        low_response;
  logic        final_response;

  task automatic ahb_access(input logic [11:0] address, input logic write, input logic [2:0] size, input logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hreadyout) @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    low_cycles = 0;
    low_response = 1'b1;
    while (!ahb_hreadyout) begin
      low_cycles++;
      low_response &= ahb_hresp;
      @(negedge hclk);
    end
    final_response = ahb_hresp;
    read_data = ahb_hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_access(address, 1'b1, 3'b010, data);
  endtask

  task automatic ahb_read(input logic [11:0] address);
    ahb_access(address, 1'b0, 3'b010, 32'd0);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string name);
    ahb_read(address);
    check(read_data == value && low_cycles == 0 && !final_response,
          $sformatf("%s: read %03h gives %08h, expected %08h", name, address, read_data, value));
  endtask

  // CONFIGURATION VALUES
  // Packed as {enable, degrade, beta, alpha3, alpha2, alpha1}.
  localparam logic [20:0] RESET_CONFIG = {1'b1, 8'h00, 3'd5, 3'd4, 3'd3, 3'd2};
  localparam logic [20:0] CORE_DEFAULT = {1'b0, 8'h00, 3'd5, 3'd4, 3'd3, 3'd2};

  wire [20:0] core_config = {cfg_enable, cfg_degrade, cfg_beta, cfg_alpha3, cfg_alpha2, cfg_alpha1};

  task automatic write_config(input logic [20:0] value);
    ahb_write(12'h00C, {17'd0, value[11:9], 1'b0, value[8:6], 1'b0, value[5:3], 1'b0, value[2:0]});
    ahb_write(12'h008, {24'd0, value[19:12]});
    ahb_write(12'h004, {31'd0, value[20]});
  endtask

  // Every value that the core may show: the two reset values, the last
  // configuration, and each step of the three writes that follow it.
  logic [20:0] allowed [$];
  int          garbage_configs = 0;
  bit          watch_config = 1'b0;

  task automatic allow_writes(input logic [20:0] earlier, input logic [20:0] later);
    allowed = '{RESET_CONFIG, CORE_DEFAULT, earlier, {earlier[20:12], later[11:0]}, {earlier[20], later[19:0]}, later};
  endtask

  function automatic bit allowed_config(input logic [20:0] value);
    foreach (allowed[i]) begin
      if (allowed[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge core_clk) begin
    if (watch_config && core_reset_n && !allowed_config(core_config)) begin
      garbage_configs++;
      $display("core configuration %06h was never written, at %0t", core_config, $time);
    end
  end

  // CORE STIMULUS
  // Flooding moves every counter together and keeps clock lost the inverse
  // of locked, so a snapshot mixed from two moments breaks an equality.
  bit flood = 1'b0;
  int flood_cycles = 0;                  // hclk cycles since flooding began

  always @(posedge hclk) begin
    flood_cycles <= flood ? flood_cycles + 1 : 0;
  end
  bit random_events = 1'b0;

  always @(posedge core_clk) begin
    logic       count;
    logic [7:0] levels;
    int         kind;
    if (flood) begin
      count = 1'($urandom_range(1));
      levels = 8'($urandom);
      ev_delivered <= count;
      ev_errored <= count;
      ev_dropped <= count;
      ev_realign <= count;
      st_locked <= levels;
      st_clock_lost <= ~levels;
      st_aligned <= ^levels;
    end else if (random_events) begin
      ev_overflow <= 8'h00;
      ev_underflow <= 8'h00;
      if ($urandom_range(99) < 15) begin
        kind = $urandom_range(31);
        case (kind / 8)
          0: ev_overflow <= 8'h01 << (kind % 8);
          1: ev_underflow <= 8'h01 << (kind % 8);
          2: st_clock_lost <= st_clock_lost ^ (8'h01 << (kind % 8));
          default: st_locked <= st_locked ^ (8'h01 << (kind % 8));
        endcase
      end
    end
  end

  // STATUS MONITOR
  int      hcycle = 0;
  int      ccycle = 0;
  int      core_count_at [int];
  int      mixed_snapshots = 0;
  int      backward_counts = 0;
  int      last_reset_hcycle = -1000;
  int      age_max = 0;
  bit      age_check = 1'b0;
  int      status_applies = 0;
  int      config_applies = 0;
  logic [31:0] previous_codewords = 32'd0;
  bit          status_shown = 1'b0;      // a snapshot has landed since the last hclk reset

  always @(negedge core_rst_n or negedge hresetn) begin
    last_reset_hcycle = hcycle;
  end

  always @(posedge core_clk) begin
    ccycle <= ccycle + 1;
    if (dut.config_apply) begin
      config_applies++;
    end
  end

  always @(posedge hclk) begin
    int newest_older;
    hcycle <= hcycle + 1;
    core_count_at[hcycle] = int'(dut.codeword_count);
    if (dut.status_apply) begin
      status_applies++;
    end
    status_shown <= hreset_n && (status_shown || dut.status_apply);
    if (hreset_n && status_shown) begin
      if (dut.codewords != dut.errored || dut.codewords != dut.dropped || dut.codewords != dut.realigns
          || dut.lane_status[15:8] != ~dut.lane_status[7:0] || dut.lane_status[16] != ^dut.lane_status[7:0]) begin
        if (flood_cycles > 50) begin
          mixed_snapshots++;
          if (mixed_snapshots <= 5) begin
            $display("mixed status at %0t: %0d %0d %0d %0d, lanes %05h", $time, dut.codewords, dut.errored, dut.dropped, dut.realigns, dut.lane_status);
          end
        end
      end
      if (dut.codewords < previous_codewords && hcycle - last_reset_hcycle > 60) begin
        backward_counts++;
      end
    end
    previous_codewords = dut.codewords;

    // The shown count was taken after the last cycle that had a lower count.
    if (age_check) begin
      newest_older = -1;
      for (int h = hcycle; h >= hcycle - 100 && newest_older < 0; h--) begin
        if (core_count_at.exists(h) && core_count_at[h] < int'(dut.codewords)) begin
          newest_older = h;
        end
      end
      if (newest_older >= 0 && hcycle - newest_older > age_max) begin
        age_max = hcycle - newest_older;
      end
    end
  end

  // READY IN RESET
  // Sampled at every hclk edge while hresetn is low, power-up included.
  int reset_edges = 0;
  int reset_low_edges = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_edges++;
      if (ahb_hreadyout !== 1'b1) begin
        reset_low_edges++;
        if (reset_low_edges <= 5) begin
          $display("ahb_hreadyout is %b at an hclk edge in reset, at %0t", ahb_hreadyout, $time);
        end
      end
    end
  end

  // SNAPSHOT STABILITY
  // A destination may take a snapshot only after it has held still for at
  // least one and a half of its own clock periods, or the capture is exposed
  // to metastability in silicon even where the simulation shows clean data.
  realtime config_changed = 0;
  realtime status_changed = 0;
  int      unstable_takes = 0;

  always @(dut.u_config_crossing.snapshot) begin
    config_changed = $realtime;
  end

  always @(dut.u_status_crossing.snapshot) begin
    status_changed = $realtime;
  end

  always @(posedge core_clk) begin
    if (dut.config_apply && $realtime - config_changed < 1.5) begin
      unstable_takes++;
      $display("configuration snapshot taken %0.2f ns after it changed, at %0t", $realtime - config_changed, $time);
    end
  end

  always @(posedge hclk) begin
    if (dut.status_apply && $realtime - status_changed < 1.5 * 2.0 * hclk_half) begin
      unstable_takes++;
      $display("status snapshot taken %0.2f ns after it changed, at %0t", $realtime - status_changed, $time);
    end
  end

  // EVENT CARRY MONITOR
  // An event in core cycle c must be carried by the first status transfer
  // that starts after c.
  logic [31:0] event_log [int];
  int          take_cycles [$];
  logic [31:0] apply_faults [$];
  logic [7:0]  locked_seen = 8'hFF;
  logic [7:0]  clock_lost_seen = 8'h00;
  bit          record_events = 1'b0;

  always @(posedge core_clk) begin
    logic [31:0] events;
    events = {locked_seen & ~st_locked, st_clock_lost & ~clock_lost_seen, ev_underflow, ev_overflow};
    locked_seen <= st_locked;
    clock_lost_seen <= st_clock_lost;
    if (record_events) begin
      if (events != 32'd0) begin
        event_log[ccycle] = events;
      end
      if (dut.status_take) begin
        take_cycles.push_back(ccycle);
      end
    end
  end

  always @(posedge hclk) begin
    if (record_events && dut.status_apply) begin
      apply_faults.push_back(dut.status_data[176:145]);
    end
  end

  // RESETS
  task automatic pulse_core_reset(input realtime length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_hclk_reset(input realtime length);
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
  endtask

  // Waits for the crossings to run again and checks the outcome.
  task automatic check_recovery(input string name, input logic [20:0] expected_config);
    int applies;
    repeat (30) @(posedge hclk);
    applies = status_applies;
    repeat (60) @(posedge hclk);
    check(status_applies >= applies + 3, $sformatf("%s: status transfers run again", name));
    check(core_config == expected_config, $sformatf("%s: core configuration %06h, expected %06h", name, core_config, expected_config));
    check(int'(dut.codewords) <= int'(dut.codeword_count) && int'(dut.codewords) >= core_count_at[hcycle - 40],
          $sformatf("%s: CODEWORDS follows the core count", name));
  endtask

  task automatic finish_bench();
    check(reset_low_edges == 0, $sformatf("reset: ahb_hreadyout high at every hclk edge in reset (%0d of %0d edges not high)",
                                          reset_low_edges, reset_edges));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "AHB register testbench failed");
    end
    $finish;
  endtask

  // SCENARIOS
  logic [11:0] unmapped [5] = '{12'h028, 12'h02C, 12'h100, 12'h800, 12'hFFC};
  logic [2:0]  bad_sizes [4] = '{3'b000, 3'b001, 3'b011, 3'b100};
  logic [11:0] misaligned [4] = '{12'h009, 12'h00A, 12'h00B, 12'h031};
  logic [20:0] pattern;
  int          coincidences;
  int          apply_hcycle;
  int          write_hcycle;
  int          lost_events;
  int          wrong_fault;
  int          reference;
  int          iterations;

  always @(posedge hclk) begin
    if (dut.status_apply && dut.status_data[145 + 3]) begin
      apply_hcycle = hcycle;
    end
    if (dut.write_enable && dut.phase_index == 10'd5) begin
      write_hcycle = hcycle;
    end
  end

  initial begin
    // Power-up reset of both domains, hresetn released first
    #0.2;
    repeat (8) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    check(reset_edges == 8 && reset_low_edges == 0,
          $sformatf("power-up: ahb_hreadyout high from the first hclk edge (%0d of %0d edges not high)", reset_low_edges, reset_edges));
    repeat (60) @(posedge hclk);

    // Accesses in reset
    @(negedge hclk);
    hresetn = 1'b0;
    #20;
    ahb_read(12'h000);
    check(low_cycles == 0 && !final_response && read_data == 32'd0,
          $sformatf("in reset: a read of ID completes at once with OKAY and reads %08h", read_data));
    ahb_write(12'h008, 32'h0000_00A5);
    check(low_cycles == 0 && !final_response, "in reset: a write completes at once with OKAY");

    // Write captured in reset with the release in its data phase, and a read
    // of ID in the first cycle after the release behind it
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h00C;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    @(negedge hclk);
    ahb_haddr = 12'h000;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0000_7777;
    check(ahb_hreadyout && !ahb_hresp, "release in a data phase: the write from reset completes at once with OKAY");
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    low_cycles = 0;
    while (!ahb_hreadyout) begin
      low_cycles++;
      @(negedge hclk);
    end
    check(low_cycles >= 1 && low_cycles <= 2 && !ahb_hresp && ahb_hrdata == 32'h5346_4543,
          $sformatf("first cycle: a read of ID waits %0d cycles and reads %08h", low_cycles, ahb_hrdata));
    repeat (60) @(posedge hclk);
    expect_read(12'h008, 32'h0000_0000, "in reset: the write changes nothing");
    expect_read(12'h00C, 32'h0000_5432, "release in a data phase: the write from reset changes nothing");
    check(core_config == RESET_CONFIG, "in reset: the core keeps the reset configuration");
    if ($test$plusargs("reset_only")) begin
      finish_bench();
    end

    // Reset values
    expect_read(12'h000, 32'h5346_4543, "reset");
    expect_read(12'h004, 32'h0000_0001, "reset");
    expect_read(12'h008, 32'h0000_0000, "reset");
    expect_read(12'h00C, 32'h0000_5432, "reset");
    expect_read(12'h010, 32'h0001_00FF, "reset");
    expect_read(12'h014, 32'h0000_0000, "reset");
    for (int a = 12'h018; a <= 12'h024; a += 4) begin
      expect_read(12'(a), 32'h0000_0000, "reset");
    end
    check(core_config == RESET_CONFIG, "reset: the core takes the reset configuration");

    // Register writes
    ahb_write(12'h004, 32'hFFFF_FFFE);
    expect_read(12'h004, 32'h0000_0000, "write");
    ahb_write(12'h004, 32'h0000_0001);
    expect_read(12'h004, 32'h0000_0001, "write");
    ahb_write(12'h008, 32'hFFFF_FF3C);
    expect_read(12'h008, 32'h0000_003C, "write");
    ahb_write(12'h00C, 32'hFFFF_FFFF);
    expect_read(12'h00C, 32'h0000_7777, "write");
    ahb_write(12'h00C, 32'h0000_1357);
    expect_read(12'h00C, 32'h0000_1357, "write");
    repeat (40) @(posedge hclk);
    check(core_config == {1'b1, 8'h3C, 3'd1, 3'd3, 3'd5, 3'd7}, $sformatf("write: the core takes the configuration (%06h)", core_config));
    for (int a = 0; a <= 12'h024; a += 4) begin
      if (a != 12'h004 && a != 12'h008 && a != 12'h00C && a != 12'h014) begin
        ahb_write(12'(a), 32'hFFFF_FFFF);
      end
    end
    expect_read(12'h000, 32'h5346_4543, "read-only write");
    expect_read(12'h010, 32'h0001_00FF, "read-only write");
    for (int a = 12'h018; a <= 12'h024; a += 4) begin
      expect_read(12'(a), 32'h0000_0000, "read-only write");
    end

    // Unmapped addresses
    foreach (unmapped[i]) begin
      logic [11:0] address;
      address = unmapped[i];
      ahb_write(address, 32'hFFFF_FFFF);
      check(low_cycles == 0 && !final_response, $sformatf("unmapped: write %03h completes with OKAY", address));
      expect_read(address, 32'h0000_0000, "unmapped");
    end
    expect_read(12'h004, 32'h0000_0001, "unmapped write changes nothing");
    expect_read(12'h008, 32'h0000_003C, "unmapped write changes nothing");
    expect_read(12'h00C, 32'h0000_1357, "unmapped write changes nothing");

    // Back-to-back write and read
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h008;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    @(negedge hclk);
    ahb_haddr = 12'h008;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0000_00C3;
    check(ahb_hreadyout && !ahb_hresp, "pipelined: write data phase without wait");
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    check(ahb_hreadyout && ahb_hrdata == 32'h0000_00C3, "pipelined: read in the next data phase sees the write");

    // ERROR responses
    foreach (bad_sizes[i]) begin
      logic [2:0] size;
      size = bad_sizes[i];
      ahb_access(12'h008, 1'b1, size, 32'h0000_00FF);
      check(low_cycles == 1 && low_response && final_response, $sformatf("error: hsize %0d gives a two-cycle ERROR on a write", size));
      ahb_access(12'h000, 1'b0, size, 32'd0);
      check(low_cycles == 1 && low_response && final_response, $sformatf("error: hsize %0d gives a two-cycle ERROR on a read", size));
    end
    foreach (misaligned[i]) begin
      logic [11:0] address;
      address = misaligned[i];
      ahb_access(address, 1'b1, 3'b010, 32'h0000_00FF);
      check(low_cycles == 1 && low_response && final_response, $sformatf("error: address %03h gives a two-cycle ERROR", address));
    end
    expect_read(12'h008, 32'h0000_00C3, "error: failed writes change nothing");

    // LANE_FAULT events and W1C
    ahb_write(12'h014, 32'hFFFF_FFFF);
    @(posedge core_clk);
    ev_overflow <= 8'h81;
    ev_underflow <= 8'h02;
    @(posedge core_clk);
    ev_overflow <= 8'h00;
    ev_underflow <= 8'h00;
    st_clock_lost <= 8'h10;
    st_locked <= 8'hDF;
    repeat (40) @(posedge hclk);
    expect_read(12'h014, 32'h2010_0281, "fault events");
    expect_read(12'h010, 32'h0001_10DF, "lane status");
    ahb_write(12'h014, 32'h0010_0001);
    expect_read(12'h014, 32'h2000_0280, "W1C clears the written bits");
    st_clock_lost <= 8'h00;
    st_locked <= 8'hFF;
    ahb_write(12'h014, 32'hFFFF_FFFF);
    repeat (40) @(posedge hclk);
    expect_read(12'h014, 32'h0000_0000, "W1C clears all");

    // W1C in the cycle that an event arrives
    coincidences = 0;
    wrong_fault = 0;
    for (int offset = 0; offset < 24; offset++) begin
      apply_hcycle = -1;
      write_hcycle = -1;
      @(posedge core_clk);
      ev_overflow <= 8'h08;
      @(posedge core_clk);
      ev_overflow <= 8'h00;
      repeat (offset / 3) @(posedge hclk);
      #(0.8 * (offset % 3));
      ahb_write(12'h014, 32'h0000_0008);
      repeat (40) @(posedge hclk);
      ahb_read(12'h014);
      if (apply_hcycle == write_hcycle) begin
        coincidences++;
      end
      if (read_data[3] != (apply_hcycle >= write_hcycle)) begin
        wrong_fault++;
        $display("offset %0d: event at %0d, write at %0d, bit %b", offset, apply_hcycle, write_hcycle, read_data[3]);
      end
      ahb_write(12'h014, 32'hFFFF_FFFF);
    end
    check(coincidences > 0, $sformatf("W1C: the sweep meets the event cycle (%0d times)", coincidences));
    check(wrong_fault == 0, "W1C: the bit is cleared only by a write after its event, and stays set when they meet");

    // Events cross without loss
    // Recording starts just after a transfer starts, so the first recorded
    // apply belongs to that unrecorded transfer and is left out.
    @(posedge core_clk iff dut.status_take);
    @(negedge core_clk);
    record_events = 1'b1;
    random_events = 1'b1;
    repeat (3000) @(posedge core_clk);
    random_events = 1'b0;
    ev_overflow <= 8'h00;
    ev_underflow <= 8'h00;
    repeat (60) @(posedge hclk);
    record_events = 1'b0;
    lost_events = 0;
    foreach (event_log[c]) begin
      int k;
      k = 0;
      // Lane events reach the fault register two cycles after the port.
      while (k < take_cycles.size() && take_cycles[k] <= c + 2) begin
        k++;
      end
      if (k + 1 >= apply_faults.size() || (apply_faults[k + 1] & event_log[c]) != event_log[c]) begin
        lost_events++;
      end
    end
    check(event_log.size() > 300, $sformatf("events: %0d cycles with events", event_log.size()));
    check(lost_events == 0, $sformatf("events: every event carried by the next status transfer (%0d lost)", lost_events));
    st_clock_lost <= 8'h00;
    st_locked <= 8'hFF;
    repeat (10) @(posedge core_clk);
    ahb_write(12'h014, 32'hFFFF_FFFF);

    // Status age while counting
    flood = 1'b1;
    age_check = 1'b1;
    repeat (2000) @(posedge hclk);
    age_check = 1'b0;
    check(age_max > 0 && age_max <= 40, $sformatf("age: status at most %0d hclk cycles old", age_max));
    $display("age: oldest status seen was %0d hclk cycles old", age_max);
    ahb_read(12'h018);
    check(int'(read_data) >= core_count_at[hcycle - 40], "age: CODEWORDS read over the bus is recent");

    // Access in the first cycle after hresetn rises
    for (int phase = 0; phase < 5; phase++) begin
      @(negedge hclk);
      hresetn = 1'b0;
      repeat (5) @(posedge hclk);
      check(ahb_hreadyout && !ahb_hresp, "reset: ahb_hreadyout high while in reset");
      @(negedge hclk);
      #(0.25 * phase);
      hresetn = 1'b1;
      ahb_hsel = 1'b1;
      ahb_haddr = 12'h008;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'b010;
      check(ahb_hreadyout, "first cycle: the address phase is taken");
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_haddr = 12'h008;
      ahb_hwrite = 1'b0;
      ahb_hwdata = 32'h0000_0096 + phase;
      low_cycles = 0;
      while (!ahb_hreadyout) begin
        low_cycles++;
        @(negedge hclk);
      end
      check(low_cycles >= 1 && low_cycles <= 2 && !ahb_hresp, $sformatf("first cycle: the write waits %0d cycles for the reset release", low_cycles));
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      check(ahb_hreadyout && ahb_hrdata == 32'h0000_0096 + phase, "first cycle: the write lands and the next read sees it");
      repeat (40) @(posedge hclk);
      check(core_config[19:12] == 8'h96 + 8'(phase), "first cycle: the core takes the written value");
    end

    // Read in the first cycle after hresetn rises
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h00C;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    low_cycles = 0;
    while (!ahb_hreadyout) begin
      low_cycles++;
      @(negedge hclk);
    end
    check(low_cycles >= 1 && ahb_hrdata == 32'h0000_5432, "first cycle: a read waits and returns the reset value");

    // Write captured just before hresetn asserts
    allow_writes(RESET_CONFIG, RESET_CONFIG);
    repeat (40) @(posedge hclk);
    watch_config = 1'b1;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h008;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_00E7;
    @(negedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "reset in data phase: the access completes at once");
    repeat (4) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    repeat (60) @(posedge hclk);
    expect_read(12'h008, 32'h0000_0000, "reset in data phase: the write does not land");
    check(garbage_configs == 0 && core_config == RESET_CONFIG, "reset in data phase: the core never sees the write");

    // Write whose address phase meets hresetn
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h008;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    #0.6;
    hresetn = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_00E7;
    low_cycles = 0;
    while (!ahb_hreadyout) begin
      low_cycles++;
      @(negedge hclk);
    end
    check(low_cycles <= 3, $sformatf("reset in address phase: the access is let go after %0d cycles", low_cycles));
    repeat (6) @(posedge hclk);
    check(ahb_hreadyout, "reset in address phase: ahb_hreadyout high deeper in reset");
    #0.3;
    hresetn = 1'b1;
    repeat (60) @(posedge hclk);
    expect_read(12'h008, 32'h0000_0000, "reset in address phase: the write does not land");

    // Reset sweeps over one configuration transfer and one status transfer
    pattern = 21'h15_A5C3;
    iterations = 0;
    for (int domain = 0; domain < 3; domain++) begin
      for (int crossing = 0; crossing < 4; crossing++) begin
        for (int offset = 0; offset < (crossing >= 2 ? 8 : (domain == 1 ? 14 : 30)); offset++) begin
          string name;
          name = $sformatf("%s reset %0d cycles after the %s of a %s transfer",
                           domain == 0 ? "core" : (domain == 1 ? "hclk" : "double"), offset,
                           crossing < 2 ? "start" : "acknowledge", crossing % 2 == 0 ? "configuration" : "status");
          pattern = ~pattern;
          allow_writes(core_config, pattern);
          write_config(pattern);
          // The acknowledge sweeps step a quarter of a core cycle from the
          // edge that raises the acknowledge, before the source can see it.
          case (crossing)
            0: @(posedge hclk iff dut.u_config_crossing.source_take);
            1: @(posedge core_clk iff dut.status_take);
            2: @(posedge dut.u_config_crossing.acknowledge);
            default: @(posedge dut.u_status_crossing.acknowledge);
          endcase
          if (crossing >= 2) begin
            #(0.05 + 0.25 * offset);
          end else if (domain == 1) begin
            repeat (offset) @(posedge hclk);
            #(0.1 + 0.37 * (offset % 3));
          end else begin
            repeat (offset) @(posedge core_clk);
            #(0.1 + 0.37 * (offset % 3));
          end
          if (domain == 0) begin
            pulse_core_reset(4.0);
          end else if (domain == 1) begin
            pulse_hclk_reset(10.0);
          end else begin
            fork
              pulse_core_reset(4.0);
              pulse_hclk_reset(10.0);
            join
          end
          check_recovery(name, domain == 0 ? pattern : RESET_CONFIG);
          iterations++;
        end
      end
    end
    $display("reset sweeps: %0d iterations", iterations);
    check(garbage_configs == 0, "sweeps: the core never shows a configuration that was not written");
    check(mixed_snapshots == 0, "sweeps: no status snapshot mixes two moments");
    check(backward_counts == 0, "sweeps: counters never step back outside a reset");
    check(unstable_takes == 0, "snapshots are taken only after they have held still");
    flood = 1'b0;
    finish_bench();
  end

  initial begin
    #5ms;
    $fatal(1, "AHB register testbench timed out");
  end

endmodule
