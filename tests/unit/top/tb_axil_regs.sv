// Unit test of rtc_axil_regs: registers, strobes, channel order, back-pressure and reset in each cycle
`timescale 1ns/1ps
module tb_axil_regs;

  logic clk_axi = 1'b0;
  logic rst_axi_n = 1'b0;

  always #1 clk_axi = ~clk_axi;

  logic        awvalid = 0, awready, wvalid = 0, wready, bvalid, bready = 0;
  logic        arvalid = 0, arready, rvalid, rready = 0;
  logic [11:0] awaddr = 0, araddr = 0;
  logic [31:0] wdata = 0, rdata;
  logic [3:0]  wstrb = 0;
  logic [1:0]  bresp, rresp;
  logic        ctrl_code_en;
  logic [3:0]  ctrl_max_sectors;
  logic        clear;
  logic [3:0][31:0] tiles_in;
  logic [3:0][31:0] tiles_dropped;

  for (genvar k = 0; k < 4; k++) begin : g_count
    assign tiles_in[k]      = 32'h1000_0000 + k;
    assign tiles_dropped[k] = 32'h2000_0000 + k;
  end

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
    .tiles_in         (tiles_in),
    .tiles_dropped    (tiles_dropped),
    .tiles_coded      (32'h3000_0001),
    .tiles_raw        (32'h3000_0002),
    .sectors_out      (32'h3000_0003),
    .records_out      (32'h3000_0004)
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

  task automatic read(input logic [11:0] addr, output logic [31:0] data, input int r_delay = 0);
    cycle();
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

  logic [31:0] value;

  initial begin
    repeat (4) cycle();
    rst_axi_n = 1'b1;
    cycle();
    if (!awready || !wready || !arready) fail("ready not 1 after the first edge with rst_axi_n high");

    expect_read(12'h000, 32'h4B52_5443);
    expect_read(12'h004, 32'h0000_00F1);
    expect_read(12'h008, 32'h0000_0088);
    expect_read(12'h00C, 32'h0000_0000);
    for (int k = 0; k < 4; k++) begin
      expect_read(12'h010 + 12'(4 * k), 32'h1000_0000 + k);
      expect_read(12'h020 + 12'(4 * k), 32'h2000_0000 + k);
    end
    expect_read(12'h030, 32'h3000_0001);
    expect_read(12'h034, 32'h3000_0002);
    expect_read(12'h038, 32'h3000_0003);
    expect_read(12'h03C, 32'h3000_0004, 3);
    expect_read(12'h040, 32'h0);
    expect_read(12'hFFC, 32'h0);
    expect_read(12'h007, 32'h0000_00F1);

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

    $display("axil_regs: %0d errors", errors);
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
