// Unit test of rtc_meta_merge: release after the last sector, pairing, order, credits and reset
`timescale 1ns/1ps
module tb_meta_merge;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic local_rst_n = 1'b0;

  always #0.5 clk = ~clk;
  always @(posedge clk) local_rst_n <= rst_n;

  logic [7:0]       record_valid = '0;
  logic [7:0][31:0] record_data = '0;
  logic [7:0]       record_credit;
  logic [7:0]       last_accepted = '0;
  logic             meta_valid;
  logic             meta_ready = 1'b1;
  logic [63:0]      meta_data;
  logic [1:0]       meta_keep;
  logic [7:0]       record_accepted;

  rtc_meta_merge dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .local_rst_n     (local_rst_n),
    .scan_en         (1'b0),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_credit   (record_credit),
    .last_accepted   (last_accepted),
    .meta_valid      (meta_valid),
    .meta_ready      (meta_ready),
    .meta_data       (meta_data),
    .meta_keep       (meta_keep),
    .record_accepted (record_accepted)
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("ERROR %0t: %s", $time, what);
    errors++;
  endtask

  // Slice side: records numbered per slice, sent against their credits. Lasts are issued separately, at most
  // CAP ahead of the accepted records, as the steering's cap of unfinished tiles guarantees.
  localparam int CREDITS = 2;
  localparam int CAP     = 8;

  int credits [8];
  int records_sent [8];
  int lasts_sent [8];
  int records_seen [8];
  int accepted_pulses [8];
  int tiles_per_slice = 40;
  int record_lead [8];
  bit run = 0;
  logic [7:0] credit_in_q;

  always @(posedge clk) credit_in_q <= record_credit;

  always @(negedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (credit_in_q[s]) credits[s]++;
      record_valid[s]  <= 1'b0;
      last_accepted[s] <= 1'b0;
      if (run && credits[s] > 0 && records_sent[s] < tiles_per_slice && $urandom_range(3, 0) == 0
          && records_sent[s] < lasts_sent[s] + record_lead[s]) begin
        record_valid[s] <= 1'b1;
        record_data[s]  <= {4'(records_sent[s] % 13 + 3), 20'd0, 8'(s * 16 + records_sent[s] % 16)};
        credits[s]--;
        records_sent[s]++;
      end
      if (run && lasts_sent[s] < tiles_per_slice && lasts_sent[s] - records_seen[s] < CAP
          && $urandom_range(5, 0) == 0) begin
        last_accepted[s] <= 1'b1;
        lasts_sent[s]++;
      end
    end
  end

  int beats = 0;
  int pairs = 0;
  logic [63:0] held_data;
  bit holding = 0;

  task automatic check_record(input logic [31:0] record);
    automatic int s = record[7:4];
    if (s > 7) begin
      fail("record from no slice");
      return;
    end
    if (record[3:0] != 4'(records_seen[s] % 16) || record[31:28] != 4'(records_seen[s] % 13 + 3)) begin
      fail($sformatf("slice %0d record %0d out of order", s, records_seen[s]));
    end
    records_seen[s]++;
    if (records_seen[s] > lasts_sent[s]) fail($sformatf("slice %0d record released before its last sector", s));
  endtask

  always @(negedge clk) begin
    #0.2;
    for (int s = 0; s < 8; s++) if (record_accepted[s]) accepted_pulses[s]++;
    if (holding && rst_n && (!meta_valid || meta_data != held_data)) fail("beat changed while not accepted");
    if (meta_valid && meta_ready) begin
      beats++;
      check_record(meta_data[31:0]);
      if (meta_keep == 2'b11) begin
        pairs++;
        if (meta_data[7:4] == meta_data[39:36]) fail("both records of a beat from one slice");
        check_record(meta_data[63:32]);
      end else if (meta_keep != 2'b01) begin
        fail("meta_keep not 01 or 11");
      end else if (meta_data[63:32] != 32'd0) begin
        fail("high half not zero with keep 01");
      end
    end
    holding   = meta_valid && !meta_ready && rst_n;
    held_data = meta_data;
  end

  int total;

  initial begin
    for (int s = 0; s < 8; s++) begin
      credits[s]     = CREDITS;
      record_lead[s] = (s % 2 == 0) ? 4 : 0;
    end
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    run = 1;
    fork
      begin
        repeat (3000) begin
          @(negedge clk);
          meta_ready <= $urandom_range(3, 0) != 0;
        end
      end
    join
    meta_ready <= 1'b1;
    repeat (200) @(negedge clk);
    total = 0;
    for (int s = 0; s < 8; s++) begin
      if (records_seen[s] != tiles_per_slice) fail($sformatf("slice %0d: %0d records out", s, records_seen[s]));
      if (credits[s] != CREDITS) fail($sformatf("slice %0d: %0d credits at the end", s, credits[s]));
      if (accepted_pulses[s] != records_seen[s]) fail("record_accepted pulses");
      total += records_seen[s];
    end
    if (pairs == 0) fail("no beat carried two records");

    // Reset: meta_valid clears at the first edge that samples rst_n low
    meta_ready <= 1'b0;
    lasts_sent[0] = 0;
    records_sent[0] = 0;
    records_seen[0] = 0;
    repeat (40) @(negedge clk);
    lasts_sent[0] = CAP;
    repeat (40) @(negedge clk);
    if (!meta_valid) fail("no beat waiting before reset");
    holding = 0;
    rst_n <= 1'b0;
    repeat (6) begin
      @(negedge clk);
      if (meta_valid) fail("meta_valid after an edge that sampled rst_n low");
    end

    $display("meta_merge: %0d errors, %0d records in %0d beats, %0d pairs", errors, total, beats, pairs);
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
