// Unit test of rtc_axil_regs with rtc_counters: registers, strobes, channel order, back-pressure, reset in each
// cycle, and the counter read timing at clk_axi lags of 0, 35, 60 and 100 ps
`timescale 1ns/1ps
module tb_axil_regs;

  localparam int HISTORY = 1 << 17;
  localparam int COUNTERS = 12;

  logic clk = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_n = 1'b0;
  logic rst_axi_n = 1'b0;

  // clk_axi rises lag_ps after every other rising edge of clk. A new lag takes effect at a clk_axi edge.
  int lag_ps = 60;

  initial begin
    void'($value$plusargs("axi_lag_ps=%d", lag_ps));
    forever begin
      automatic real lag = lag_ps / 1000.0;
      for (int half = 0; half < 2; half++) begin
        clk = 1'b1;
        if (lag_ps != 0) #(lag);
        clk_axi = (half == 0);
        #(0.5 - lag);
        clk = 1'b0;
        #0.5;
      end
    end
  end

  logic        awvalid = 0, awready, wvalid = 0, wready, bvalid, bready = 0;
  logic        arvalid = 0, arready, rvalid, rready = 0;
  logic [11:0] awaddr = 0, araddr = 0;
  logic [31:0] wdata = 0, rdata;
  logic [3:0]  wstrb = 0;
  logic [1:0]  bresp, rresp;
  logic        ctrl_code_en;
  logic [3:0]  ctrl_max_sectors;
  logic        clear;
  logic        axi_phase;
  logic [3:0]  count_select;
  logic [31:0] count_value;
  logic        cfg_code_en;
  logic [3:0]  cfg_max_sectors;
  logic [3:0]  tile_done = '0;
  logic [3:0]  tile_dropped = '0;
  logic [7:0]  tile_sent = '0;
  logic [7:0]  tile_raw = '0;
  logic [3:0]  sector_accepted = '0;
  logic [7:0]  record_accepted = '0;

  rtc_axil_regs dut (
    .clk_axi          (clk_axi),
    .rst_axi_n        (rst_axi_n),
    .axi_awvalid      (awvalid),
    .axi_awready      (awready),
    .axi_awaddr       (awaddr),
    .axi_wvalid       (wvalid),
    .axi_wready       (wready),
    .axi_wdata        (wdata),
    .axi_wstrb        (wstrb),
    .axi_bvalid       (bvalid),
    .axi_bready       (bready),
    .axi_bresp        (bresp),
    .axi_arvalid      (arvalid),
    .axi_arready      (arready),
    .axi_araddr       (araddr),
    .axi_rvalid       (rvalid),
    .axi_rready       (rready),
    .axi_rdata        (rdata),
    .axi_rresp        (rresp),
    .ctrl_code_en     (ctrl_code_en),
    .ctrl_max_sectors (ctrl_max_sectors),
    .clear            (clear),
    .axi_phase        (axi_phase),
    .count_select     (count_select),
    .count_value      (count_value)
  );

  rtc_counters counters (
    .clk              (clk),
    .local_rst_n      (rst_n),
    .ctrl_code_en     (ctrl_code_en),
    .ctrl_max_sectors (ctrl_max_sectors),
    .clear            (clear),
    .cfg_code_en      (cfg_code_en),
    .cfg_max_sectors  (cfg_max_sectors),
    .tile_done        (tile_done),
    .tile_dropped     (tile_dropped),
    .tile_sent        (tile_sent),
    .tile_raw         (tile_raw),
    .sector_accepted  (sector_accepted),
    .record_accepted  (record_accepted),
    .axi_phase        (axi_phase),
    .count_select     (count_select),
    .count_value      (count_value)
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("ERROR %0t: %s", $time, what);
    errors++;
  endtask

  // Inputs change on the falling edge; waits look just before the rising edge
  task automatic cycle;
    @(negedge clk_axi);
  endtask

  int clears = 0;
  always @(negedge clk_axi) if (clear) clears++;

  // B and R stay valid until taken
  bit b_wait = 0, r_wait = 0;
  logic [31:0] r_held;
  always @(negedge clk_axi) begin
    #0.2;
    if (rst_axi_n && b_wait && !bvalid) fail("bvalid dropped before bready");
    if (rst_axi_n && r_wait && (!rvalid || rdata != r_held)) fail("read data changed before rready");
    b_wait = bvalid && !bready && rst_axi_n;
    r_wait = rvalid && !rready && rst_axi_n;
    r_held = rdata;
    if (bvalid && bresp != 2'b00) fail("bresp not OKAY");
    if (rvalid && rresp != 2'b00) fail("rresp not OKAY");
  end

  // clk edges, counted at each rising edge. A response first seen here rose at the clk_axi edge on the clk edge
  // before.
  int core_edge = 0;
  int b_rise_edge = -1;
  int r_rise_edge = -1;
  bit b_seen = 0;
  bit r_seen = 0;

  always @(posedge clk) core_edge++;

  always @(negedge clk_axi) begin
    #0.2;
    if (bvalid && !b_seen) b_rise_edge = core_edge - 1;
    if (rvalid && !r_seen) r_rise_edge = core_edge - 1;
    b_seen = bvalid;
    r_seen = rvalid;
  end

  // Counter events. Inputs change on the falling edge of clk and are sampled at the next edge; the event is
  // dated one edge earlier, as the steering and merge registers would present it to the counters.
  int  cum [COUNTERS][HISTORY];
  bit  events_on = 0;

  function automatic int ones(input logic [7:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) count += int'(bits[i]);
    return count;
  endfunction

  always @(negedge clk) begin
    automatic int slot = core_edge % HISTORY;
    automatic int last = (core_edge + HISTORY - 1) % HISTORY;
    logic [7:0] records;
    if (events_on) begin
      tile_done       = 4'($urandom);
      tile_dropped    = 4'($urandom);
      tile_sent       = 8'($urandom);
      tile_raw        = 8'($urandom);
      sector_accepted = 4'($urandom);
      // two records at most in one cycle
      records = 8'($urandom) & 8'($urandom) & 8'($urandom);
      while (ones(records) > 2) records = records & (records - 8'd1);
      record_accepted = records;
    end else begin
      tile_done       = '0;
      tile_dropped    = '0;
      tile_sent       = '0;
      tile_raw        = '0;
      sector_accepted = '0;
      record_accepted = '0;
    end
    for (int k = 0; k < 4; k++) begin
      cum[k][slot]     = cum[k][last] + int'(tile_done[k]);
      cum[4 + k][slot] = cum[4 + k][last] + int'(tile_dropped[k]);
    end
    cum[8][slot]  = cum[8][last] + ones(tile_sent & ~tile_raw);
    cum[9][slot]  = cum[9][last] + ones(tile_sent & tile_raw);
    cum[10][slot] = cum[10][last] + ones({4'd0, sector_accepted});
    cum[11][slot] = cum[11][last] + ones(record_accepted);
  end

  // The snapshot must hold across every clk_axi edge. rst_axi_n stops the clk_axi phase register, so the check
  // starts at the second clk_axi edge after release, the first at which a read can take the snapshot.
  logic [31:0] snapshot_before;
  int          axi_edges_out_of_reset = 0;

  always @(negedge clk) snapshot_before = count_value;

  always @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      axi_edges_out_of_reset = 0;
    end else begin
      axi_edges_out_of_reset++;
      if (axi_edges_out_of_reset > 2 && count_value !== snapshot_before) begin
        fail($sformatf("counter snapshot changed at a clk_axi edge (lag %0d ps)", lag_ps));
      end
    end
  end

  task automatic wait_handshake(ref logic valid, ref logic ready);
    #0.2;
    while (!ready) begin
      @(negedge clk_axi);
      #0.2;
    end
    @(negedge clk_axi);
    valid = 1'b0;
  endtask

  // order: 0 together, 1 address first, 2 data first
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       input int order = 0, input int b_delay = 0);
    cycle();
    if (order != 2) begin
      awvalid = 1'b1;
      awaddr  = addr;
    end
    if (order != 1) begin
      wvalid = 1'b1;
      wdata  = data;
      wstrb  = strb;
    end
    fork
      if (order != 2) wait_handshake(awvalid, awready);
      if (order != 1) wait_handshake(wvalid, wready);
    join
    repeat (2) cycle();
    if (order == 2) begin
      awvalid = 1'b1;
      awaddr  = addr;
      wait_handshake(awvalid, awready);
    end
    if (order == 1) begin
      wvalid = 1'b1;
      wdata  = data;
      wstrb  = strb;
      wait_handshake(wvalid, wready);
    end
    repeat (b_delay) cycle();
    bready = 1'b1;
    wait_handshake(bready, bvalid);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, input int r_delay = 0,
                      input bit at_once = 0);
    if (!at_once) cycle();
    arvalid = 1'b1;
    araddr  = addr;
    wait_handshake(arvalid, arready);
    repeat (r_delay) cycle();
    rready = 1'b1;
    #0.2;
    while (!rvalid) begin
      @(negedge clk_axi);
      #0.2;
    end
    data = rdata;
    @(negedge clk_axi);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input int r_delay = 0);
    logic [31:0] data;
    read(addr, data, r_delay);
    if (data !== value) fail($sformatf("read %03h: %08h, expected %08h", addr, data, value));
  endtask

  // Counter reads. A read whose rvalid rises at clk edge V counts the events up to edge V-4, and a CLEAR whose
  // bvalid rises at edge B removes the events up to edge B+1.
  int clear_edges [$];
  int counts_checked = 0;

  function automatic int expected_count(input int which, input int rise);
    int last;
    int base;
    last = rise - 4;
    base = 0;
    foreach (clear_edges[j]) begin
      if (clear_edges[j] <= last) base = cum[which][(clear_edges[j] + 1 > last ? last : clear_edges[j] + 1) % HISTORY];
    end
    return cum[which][last % HISTORY] - base;
  endfunction

  task automatic expect_count(input logic [11:0] addr, input int r_delay = 0, input bit at_once = 0);
    logic [31:0] data;
    int value;
    read(addr, data, r_delay, at_once);
    value = expected_count(int'(addr[5:2]) - 4, r_rise_edge);
    counts_checked++;
    if (data !== 32'(value)) begin
      fail($sformatf("read %03h: %0d, expected %0d (rvalid at clk edge %0d, lag %0d ps)", addr, data, value,
                     r_rise_edge, lag_ps));
    end
  endtask

  task automatic clear_counters;
    write(12'h00C, 32'h0000_0001, 4'hF, 0);
    clear_edges.push_back(b_rise_edge);
  endtask

  // rst_axi_n for 4 edges with the counters running, and a counter read offered at release, so it is taken at
  // the first edge after the one that samples the pin high
  task automatic reset_then_count(input logic [11:0] addr);
    cycle();
    rst_axi_n = 1'b0;
    repeat (4) cycle();
    rst_axi_n = 1'b1;
    expect_count(addr, 0, 1);
  endtask

  // Reset of 4 edges starting at a chosen cycle of a write and a read in progress. The master
  // shares the reset, so it drops its valids and readies when the reset starts.
  task automatic reset_during(input int start, input bit do_read);
    logic [31:0] data;
    fork
      begin : transfer
        if (do_read) read(12'h000, data, 2);
        else write(12'h004, 32'h0000_0030, 4'h1, 1, 2);
      end
    join_none
    repeat (start) cycle();
    disable transfer;
    awvalid   = 0;
    wvalid    = 0;
    arvalid   = 0;
    bready    = 0;
    rready    = 0;
    rst_axi_n = 1'b0;
    repeat (4) begin
      cycle();
      if (awready || wready || arready || bvalid || rvalid) fail($sformatf("ready or valid in reset (start %0d)", start));
    end
    rst_axi_n = 1'b1;
    // the first edge that samples the pin high sets the ready registers
    cycle();
    if (!awready || !wready || !arready) fail($sformatf("ready not 1 one edge after release (start %0d)", start));
    expect_read(12'h004, 32'h0000_00F1);
  endtask

  int lags [4] = '{0, 35, 60, 100};

  initial begin
    repeat (4) cycle();
    @(negedge clk);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    cycle();
    if (!awready || !wready || !arready) fail("ready not 1 after the first edge with rst_axi_n high");
    events_on = 1;

    expect_read(12'h000, 32'h4B52_5443);
    expect_read(12'h004, 32'h0000_00F1);
    expect_read(12'h008, 32'h0000_0088);
    expect_read(12'h00C, 32'h0000_0000);
    expect_read(12'h040, 32'h0);
    expect_read(12'h04C, 32'h0);
    expect_read(12'h3FC, 32'h0);
    expect_read(12'hFFC, 32'h0);
    expect_read(12'h007, 32'h0000_00F1);

    // Counters under events on every edge, at each clk_axi lag
    foreach (lags[i]) begin
      lag_ps = lags[i];
      repeat (2) cycle();
      for (int word = 4; word < 16; word++) expect_count(12'(4 * word), word % 4);
      repeat (40) expect_count(12'(4 * (4 + $urandom_range(11))), $urandom_range(3));
      clear_counters();
      repeat (12) expect_count(12'(4 * (4 + $urandom_range(11))));
      clear_counters();
      expect_count(12'h038);
      reset_then_count(12'h038);
      reset_then_count(12'h010);
    end
    lag_ps = 60;

    // CTRL with strobes and every channel order
    write(12'h004, 32'hFFFF_FF30, 4'hE, 0);
    expect_read(12'h004, 32'h0000_00F1);
    write(12'h004, 32'hFFFF_FF30, 4'h1, 1);
    expect_read(12'h004, 32'h0000_0030);
    if (ctrl_code_en != 1'b0 || ctrl_max_sectors != 4'h3) fail("CTRL outputs");
    write(12'h004, 32'h0000_0071, 4'h1, 2, 3);
    expect_read(12'h004, 32'h0000_0071);
    write(12'h000, 32'h0, 4'hF, 0);
    write(12'h800, 32'hFFFF_FFFF, 4'hF, 0);
    expect_read(12'h000, 32'h4B52_5443);
    expect_read(12'h004, 32'h0000_0071);

    // CLEAR gives one pulse per write with bit 0 set
    clears = 0;
    write(12'h00C, 32'h0000_0001, 4'hF, 0);
    write(12'h00C, 32'h0000_0002, 4'hF, 0);
    repeat (3) cycle();
    if (clears != 1) fail($sformatf("%0d clear pulses, expected 1", clears));

    // Reset in each cycle of a write and of a read
    for (int start = 1; start < 12; start++) begin
      write(12'h004, 32'h0000_0050, 4'h1, 0);
      reset_during(start, 0);
      reset_during(start, 1);
    end

    $display("axil_regs: %0d errors, %0d counter reads checked", errors, counts_checked);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
