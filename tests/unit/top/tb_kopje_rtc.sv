// Top-level unit test of kopje_rtc with the slice RTL: port resets, ready after release, full rate on flat,
// raw and mixed tiles, coded-out credits, unfinished tiles per slice and record order
`timescale 1ns/1ps
module tb_kopje_rtc;

  logic clk = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_n = 1'b0;
  logic rst_axi_n = 1'b0;

  always #0.5 clk = ~clk;

  // clk_axi rises 60 ps after every other rising edge of clk
  initial begin
    #0.06;
    forever begin
      clk_axi = 1'b1;
      #1;
      clk_axi = 1'b0;
      #1;
    end
  end

  logic [3:0]        tin_valid = '0;
  logic [3:0]        tin_ready;
  logic [3:0][255:0] tin_data = '0;
  logic [3:0][27:0]  tin_addr = '0;
  logic [3:0]        tin_last = '0;
  logic [3:0]        cout_valid;
  logic [3:0]        cout_ready = '1;
  logic [3:0][255:0] cout_data;
  logic [3:0][31:0]  cout_addr;
  logic [3:0]        cout_last;
  logic              meta_valid;
  logic              meta_ready = 1'b1;
  logic [63:0]       meta_data;
  logic [1:0]        meta_keep;
  logic              awready, wready, bvalid, arready, rvalid;
  logic [1:0]        bresp, rresp;
  logic [31:0]       rdata;
  logic [8:0]        scan_out;

  kopje_rtc dut (
    .clk (clk), .clk_axi (clk_axi), .rst_n (rst_n), .rst_axi_n (rst_axi_n),
    .tin0_valid (tin_valid[0]), .tin0_ready (tin_ready[0]), .tin0_data (tin_data[0]), .tin0_addr (tin_addr[0]), .tin0_last (tin_last[0]),
    .tin1_valid (tin_valid[1]), .tin1_ready (tin_ready[1]), .tin1_data (tin_data[1]), .tin1_addr (tin_addr[1]), .tin1_last (tin_last[1]),
    .tin2_valid (tin_valid[2]), .tin2_ready (tin_ready[2]), .tin2_data (tin_data[2]), .tin2_addr (tin_addr[2]), .tin2_last (tin_last[2]),
    .tin3_valid (tin_valid[3]), .tin3_ready (tin_ready[3]), .tin3_data (tin_data[3]), .tin3_addr (tin_addr[3]), .tin3_last (tin_last[3]),
    .cout0_valid (cout_valid[0]), .cout0_ready (cout_ready[0]), .cout0_data (cout_data[0]), .cout0_addr (cout_addr[0]), .cout0_last (cout_last[0]),
    .cout1_valid (cout_valid[1]), .cout1_ready (cout_ready[1]), .cout1_data (cout_data[1]), .cout1_addr (cout_addr[1]), .cout1_last (cout_last[1]),
    .cout2_valid (cout_valid[2]), .cout2_ready (cout_ready[2]), .cout2_data (cout_data[2]), .cout2_addr (cout_addr[2]), .cout2_last (cout_last[2]),
    .cout3_valid (cout_valid[3]), .cout3_ready (cout_ready[3]), .cout3_data (cout_data[3]), .cout3_addr (cout_addr[3]), .cout3_last (cout_last[3]),
    .meta_valid (meta_valid), .meta_ready (meta_ready), .meta_data (meta_data), .meta_keep (meta_keep),
    .axi_awvalid (1'b0), .axi_awready (awready), .axi_awaddr (12'd0),
    .axi_wvalid (1'b0), .axi_wready (wready), .axi_wdata (32'd0), .axi_wstrb (4'd0),
    .axi_bvalid (bvalid), .axi_bready (1'b1), .axi_bresp (bresp),
    .axi_arvalid (1'b0), .axi_arready (arready), .axi_araddr (12'd0),
    .axi_rvalid (rvalid), .axi_rready (1'b1), .axi_rdata (rdata), .axi_rresp (rresp),
    .scan_en (1'b0), .scan_in (9'd0), .scan_out (scan_out)
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("ERROR %0t: %s", $time, what);
    errors++;
  endtask

  // Edge count of clk, sampled just before each rising edge
  int edge_count = 0;
  always @(posedge clk) edge_count++;

  // Crossbar: tiles back to back on every port, index = port, tile number. Kind 0 is flat (3 sectors), kind 1
  // holds an infinity (raw, 16 sectors), kind 2 makes every third tile raw.
  bit          drive = 0;
  int          kind = 0;
  int          beat [4];
  int          tile_number [4];
  int          beats_accepted [4];
  int          window_beats [4];
  bit          in_window = 0;

  always @(negedge clk) begin
    #0.2;
    for (int k = 0; k < 4; k++) begin
      if (tin_valid[k] && tin_ready[k]) begin
        beats_accepted[k]++;
        if (in_window) window_beats[k]++;
        beat[k]++;
        if (beat[k] == 16) begin
          beat[k] = 0;
          tile_number[k]++;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      tin_valid[k] = drive || beat[k] != 0;
      tin_addr[k]  = 28'(k * 4096 + tile_number[k]);
      tin_data[k]  = {4{64'h3C00_3C00_3C00_3C00}};
      if (kind == 1 || (kind == 2 && tile_number[k] % 3 == 0)) tin_data[k][15:0] = 16'h7C00;
      tin_last[k]  = beat[k] == 15;
    end
  end

  // Coded-out and records: a record may leave only after its tile's last sector
  int          lasts_seen [int];
  int          sectors_seen = 0;
  int          records_seen = 0;

  task automatic check_record(input logic [31:0] record);
    automatic int index = int'(record[27:0]);
    if (!lasts_seen.exists(index) || lasts_seen[index] == 0) fail($sformatf("record %0h before its last sector", index));
    else lasts_seen[index]--;
    records_seen++;
  endtask

  always @(negedge clk) begin
    #0.2;
    for (int k = 0; k < 4; k++) begin
      if (cout_valid[k] && cout_ready[k]) begin
        sectors_seen++;
        if (cout_last[k]) begin
          automatic int index = int'(cout_addr[k][31:4]);
          if (!lasts_seen.exists(index)) lasts_seen[index] = 0;
          lasts_seen[index]++;
        end
      end
    end
    if (meta_valid && meta_ready) begin
      check_record(meta_data[31:0]);
      if (meta_keep == 2'b11) check_record(meta_data[63:32]);
    end
  end

  // Slice-side monitors: input slots held (the top's view), unfinished tiles, egress reads without a credit
  int          slots_held_max [8];
  int          unfinished_max [8];
  longint      unfinished_sum [8];
  int          credit_waits [8];
  int          cout_busy [4];
  int          window_cycles = 0;
  int          trace_slice = -1;

  always @(negedge clk) begin
    #0.2;
    if (in_window) begin
      window_cycles++;
      for (int k = 0; k < 4; k++) if (cout_valid[k] && cout_ready[k]) cout_busy[k]++;
    end
    for (int p = 0; p < 4; p++) begin
      for (int h = 0; h < 2; h++) begin
        automatic int s = 2 * p + h;
        automatic int held;
        automatic int unfinished;
        case (p)
          0: begin held = 4 - int'(dut.u_steer0.free_q[h]); unfinished = int'(dut.u_steer0.track_count_q[h]); end
          1: begin held = 4 - int'(dut.u_steer1.free_q[h]); unfinished = int'(dut.u_steer1.track_count_q[h]); end
          2: begin held = 4 - int'(dut.u_steer2.free_q[h]); unfinished = int'(dut.u_steer2.track_count_q[h]); end
          default: begin held = 4 - int'(dut.u_steer3.free_q[h]); unfinished = int'(dut.u_steer3.track_count_q[h]); end
        endcase
        if (in_window) begin
          if (held > slots_held_max[s]) slots_held_max[s] = held;
          if (unfinished > unfinished_max[s]) unfinished_max[s] = unfinished;
          unfinished_sum[s] += longint'(unfinished);
        end
        if (s == trace_slice && in_window && edge_count % 8 == 0) begin
          $display("trace edge %0d slice %0d: slots held %0d, unfinished %0d, port %0d ready %0d",
                   edge_count, s, held, unfinished, p, tin_ready[p]);
        end
      end
    end
  end

  // Trace of one slice's tiles: first and last beat at the slice port, credit pulses, last sector out
  int trace_beat = 0;

  always @(negedge clk) begin
    #0.2;
    if (trace_slice >= 0 && in_window) begin
      if (dut.slice_tin_valid[trace_slice]) begin
        if (trace_beat == 0) $display("trace edge %0d slice %0d: first beat", edge_count, trace_slice);
        trace_beat++;
        if (dut.pair_tin_last[trace_slice / 2]) begin
          $display("trace edge %0d slice %0d: last beat", edge_count, trace_slice);
          trace_beat = 0;
        end
      end
      if (dut.slice_tin_credit[trace_slice]) $display("trace edge %0d slice %0d: tin_credit", edge_count, trace_slice);
      if (dut.slice_cout_valid[trace_slice] && dut.slice_cout_last[trace_slice]) begin
        $display("trace edge %0d slice %0d: last sector", edge_count, trace_slice);
      end
    end
  end

  // Sending phase: counting edges from the first at which a slice samples its rst_n high (edge 0), slice 2k
  // presents sectors only after odd edges and slice 2k+1 only after even edges
  int since_release [8];

  always @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!dut.slice_rst_n[s]) since_release[s] = -1;
      else since_release[s]++;
    end
  end

  always @(negedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (dut.slice_cout_valid[s] && (since_release[s] % 2) == (s % 2)) begin
        fail($sformatf("slice %0d presents a sector after edge %0d of its phase", s, since_release[s]));
      end
    end
  end

  // An egress read-phase cycle with a tile's sector written but no coded-out credit is a lost cycle
`define CREDIT_PROBE(n) \
  always @(negedge clk) begin \
    #0.2; \
    if (in_window && dut.u_slice``n``.u_egress.read_phase && dut.u_slice``n``.u_egress.desc_count != 0 \
        && dut.u_slice``n``.u_egress.sector_written && dut.u_slice``n``.u_egress.credit_count == 0 \
        && !dut.u_slice``n``.u_egress.credit_return) credit_waits[n]++; \
  end
  `CREDIT_PROBE(0)
  `CREDIT_PROBE(1)
  `CREDIT_PROBE(2)
  `CREDIT_PROBE(3)
  `CREDIT_PROBE(4)
  `CREDIT_PROBE(5)
  `CREDIT_PROBE(6)
  `CREDIT_PROBE(7)

  bit reset_seen = 0;
  always @(posedge clk) reset_seen <= !rst_n;

  // Port resets: after every edge that samples rst_n low the port handshakes are off
  always @(negedge clk) begin
    if (reset_seen) begin
      if (tin_ready != 4'd0 || cout_valid != 4'd0 || meta_valid) fail("port handshake on after an edge that sampled rst_n low");
    end
  end

  // Edge R samples rst_n high first; tin ready is expected from edge R + 5
  task automatic release_and_check;
    int release_edge;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    release_edge = edge_count;
    while (tin_ready == 4'd0) @(negedge clk);
    if (edge_count - release_edge != 5) fail($sformatf("tin ready first 1 after edge R+%0d", edge_count - release_edge));
    else $display("tin ready first 1 after edge R+%0d", edge_count - release_edge);
    if (tin_ready != 4'hF) fail("ports leave reset on different edges");
  endtask

  initial begin
    repeat (10) @(negedge clk);
    rst_axi_n = 1'b1;
    release_and_check();

    // Full rate on all ports, for each tile kind
    if ($value$plusargs("trace=%d", trace_slice)) $display("tracing slice %0d", trace_slice);
    for (int run = 0; run < 3; run++) begin
      kind = run;
      drive = 1;
      repeat (400) @(negedge clk);
      for (int k = 0; k < 4; k++) begin
        window_beats[k] = 0;
        cout_busy[k] = 0;
      end
      for (int s = 0; s < 8; s++) begin
        slots_held_max[s] = 0;
        unfinished_max[s] = 0;
        unfinished_sum[s] = 0;
        credit_waits[s] = 0;
      end
      window_cycles = 0;
      in_window = 1;
      repeat (512) @(negedge clk);
      in_window = 0;
      $display("kind %0d: beats %0d/%0d/%0d/%0d of 512, sectors %0d/%0d/%0d/%0d", kind,
               window_beats[0], window_beats[1], window_beats[2], window_beats[3],
               cout_busy[0], cout_busy[1], cout_busy[2], cout_busy[3]);
      for (int s = 0; s < 8; s++) begin
        $display("  slice %0d: slots held max %0d, unfinished tiles max %0d mean %0.2f, reads waiting for a credit %0d",
                 s, slots_held_max[s], unfinished_max[s], real'(unfinished_sum[s]) / window_cycles, credit_waits[s]);
        if (unfinished_max[s] >= 8) fail($sformatf("slice %0d reached the cap of unfinished tiles", s));
        if (credit_waits[s] != 0) fail($sformatf("slice %0d waited %0d cycles for a coded-out credit", s, credit_waits[s]));
      end
      for (int k = 0; k < 4; k++) begin
        if (window_beats[k] != 512) fail($sformatf("kind %0d: port %0d took %0d beats in 512 cycles", kind, k, window_beats[k]));
      end
      // Drain between kinds, ending on a tile boundary
      drive = 0;
      repeat (600) @(negedge clk);
      for (int k = 0; k < 4; k++) begin
        if (beat[k] != 0) fail("tile cut between kinds");
      end
    end
    kind = 0;

    // rst_n alone in the middle of traffic, 8 edges
    repeat (37) @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    drive = 0;
    for (int k = 0; k < 4; k++) beat[k] = 0;
    lasts_seen.delete();
    release_and_check();
    drive = 1;
    repeat (300) @(negedge clk);
    drive = 0;
    repeat (300) @(negedge clk);

    $display("kopje_rtc: %0d errors, beats %0d/%0d/%0d/%0d, %0d sectors, %0d records",
             errors, beats_accepted[0], beats_accepted[1], beats_accepted[2], beats_accepted[3],
             sectors_seen, records_seen);
    if (records_seen == 0) fail("no records");
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

  initial begin
    #40000;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
