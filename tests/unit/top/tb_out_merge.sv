// Unit test of rtc_out_merge with rtc_cout_fifo: opposite-cycle select, full rate on 3 credits, order,
// back-pressure, buffer bound and reset. +same_phase gives both slice models one phase, which must fail.
`timescale 1ns/1ps
module tb_out_merge;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic local_rst_n = 1'b0;

  always #0.5 clk = ~clk;
  always @(posedge clk) local_rst_n <= rst_n;

  logic [1:0]        slice_cout_valid;
  logic [1:0][255:0] slice_cout_data;
  logic [1:0][31:0]  slice_cout_addr;
  logic [1:0]        slice_cout_last;
  logic [1:0]        cout_credit;
  logic              sector_valid;
  logic [255:0]      sector_data;
  logic [31:0]       sector_addr;
  logic              sector_last;
  logic              sector_source;
  logic              cout_valid;
  logic              cout_ready = 1'b1;
  logic [255:0]      cout_data;
  logic [31:0]       cout_addr;
  logic              cout_last;
  logic              sector_accepted;
  logic [1:0]        last_accepted;

  rtc_out_merge u_merge (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_cout_valid (slice_cout_valid),
    .slice_cout_data  (slice_cout_data),
    .slice_cout_addr  (slice_cout_addr),
    .slice_cout_last  (slice_cout_last),
    .sector_valid     (sector_valid),
    .sector_data      (sector_data),
    .sector_addr      (sector_addr),
    .sector_last      (sector_last),
    .sector_source    (sector_source)
  );

  rtc_cout_fifo u_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .local_rst_n     (local_rst_n),
    .scan_en         (1'b0),
    .sector_valid    (sector_valid),
    .sector_data     (sector_data),
    .sector_addr     (sector_addr),
    .sector_last     (sector_last),
    .sector_source   (sector_source),
    .cout_credit     (cout_credit),
    .cout_valid      (cout_valid),
    .cout_ready      (cout_ready),
    .cout_data       (cout_data),
    .cout_addr       (cout_addr),
    .cout_last       (cout_last),
    .sector_accepted (sector_accepted),
    .last_accepted   (last_accepted)
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("ERROR %0t: %s", $time, what);
    errors++;
  endtask

  // Slice models with the egress timing: a read in a read-phase cycle spends a credit, its sector is in the
  // port register two edges later, and a returned credit is registered and usable in the next cycle.
  localparam int CREDITS = 3;

  bit         same_phase = 0;
  bit [1:0]   want = '0;
  logic [1:0] read_phase;
  logic [1:0] sector_pending;
  logic [1:0] credit_return;
  int         credit_count [2];
  int         sent [2];
  int         starved [2];
  logic [1:0] read_go;
  longint     cycle = 0;
  longint     read_time [2][$];
  longint     round_trip_max = 0;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      read_go[s] = read_phase[s] & want[s] & ((credit_count[s] != 0) | credit_return[s]);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int s = 0; s < 2; s++) begin
      if (!local_rst_n) begin
        read_phase[s]       <= same_phase ? 1'b0 : 1'(s);
        sector_pending[s]   <= 1'b0;
        credit_return[s]    <= 1'b0;
        credit_count[s]     <= CREDITS;
        slice_cout_valid[s] <= 1'b0;
      end else begin
        read_phase[s]       <= ~read_phase[s];
        credit_return[s]    <= cout_credit[s];
        credit_count[s]     <= credit_count[s] + int'(credit_return[s]) - int'(read_go[s]);
        sector_pending[s]   <= read_go[s];
        slice_cout_valid[s] <= sector_pending[s];
        if (read_phase[s] && want[s] && !read_go[s]) starved[s]++;
        if (read_go[s]) begin
          read_time[s].push_back(cycle);
          sent[s]++;
        end
        if (credit_return[s]) begin
          if (read_time[s].size() == 0) fail("credit with no sector out");
          else begin
            automatic longint trip = cycle - read_time[s].pop_front();
            if (trip > round_trip_max) round_trip_max = trip;
          end
        end
        if (sector_pending[s]) begin
          slice_cout_data[s] <= {224'd0, 31'(sent[s] - 1), 1'(s)};
          slice_cout_addr[s] <= {28'(s), 4'(sent[s] - 1)};
          slice_cout_last[s] <= 4'(sent[s] - 1) == 4'hF;
        end
      end
    end
  end

  // Both slices in one cycle is a protocol error at the column
  always @(negedge clk) begin
    if (slice_cout_valid == 2'b11) fail("both slices valid in one cycle");
  end

  // Port order, acceptance and held data, sampled just before the edge
  int           received [2];
  int           lasts [2];
  int           busy_cycles = 0;
  int           window = 0;
  int           occupancy_max = 0;
  int           in_buffer = 0;
  logic [255:0] held_data;
  bit           holding = 0;

  always @(negedge clk) begin
    #0.2;
    if (cout_valid && cout_ready) begin
      automatic int s = cout_data[0];
      if (cout_data[31:1] != 31'(received[s])) begin
        fail($sformatf("slice %0d sector %0d out of order (got %0d)", s, received[s], cout_data[31:1]));
      end
      received[s]++;
    end
    if (window > 0) begin
      window--;
      if (cout_valid && cout_ready) busy_cycles++;
    end
    for (int s = 0; s < 2; s++) if (last_accepted[s]) lasts[s]++;
    if (holding && cout_valid && cout_data != held_data) fail("cout_data changed while not accepted");
    holding   = cout_valid && !cout_ready;
    held_data = cout_data;
    in_buffer = int'(u_fifo.count_q) + int'(cout_valid);
    if (in_buffer > occupancy_max) occupancy_max = in_buffer;
  end

  initial begin
    if ($test$plusargs("same_phase")) same_phase = 1;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);

    // Full rate: both slices always have a sector, port always ready
    want = 2'b11;
    repeat (100) @(negedge clk);
    starved[0] = 0;
    starved[1] = 0;
    window = 256;
    repeat (300) @(negedge clk);
    if (busy_cycles != 256) fail($sformatf("port busy %0d of 256 cycles at full rate", busy_cycles));
    if (starved[0] != 0 || starved[1] != 0) fail($sformatf("read-phase cycles without a credit: %0d, %0d", starved[0], starved[1]));
    $display("full rate: port busy %0d/256, credit round trip %0d cycles from read to usable credit", busy_cycles, round_trip_max);
    if (round_trip_max > 2 * CREDITS) fail("round trip longer than the credits cover");

    // Back-pressure on the port, with gaps at the slices
    repeat (3000) begin
      @(negedge clk);
      cout_ready <= $urandom_range(2, 0) != 0;
      for (int s = 0; s < 2; s++) want[s] <= $urandom_range(3, 0) != 0;
    end
    want = 2'b11;
    cout_ready <= 1'b0;
    repeat (100) @(negedge clk);
    if (credit_count[0] != 0 || credit_count[1] != 0) fail("credits left while the port is stalled");
    if (in_buffer != 2 * CREDITS) fail($sformatf("%0d sectors buffered while stalled", in_buffer));
    cout_ready <= 1'b1;
    want = 2'b00;
    repeat (100) @(negedge clk);
    for (int s = 0; s < 2; s++) begin
      if (received[s] != sent[s]) fail($sformatf("slice %0d sent %0d received %0d", s, sent[s], received[s]));
      if (credit_count[s] != CREDITS) fail($sformatf("slice %0d has %0d credits at the end", s, credit_count[s]));
      if (lasts[s] != sent[s] / 16) fail("last_accepted count");
    end
    if (occupancy_max > 2 * CREDITS) fail($sformatf("buffer held %0d sectors", occupancy_max));

    // Reset: cout_valid clears at the first edge that samples rst_n low
    cout_ready <= 1'b0;
    want = 2'b01;
    repeat (20) @(negedge clk);
    if (!cout_valid) fail("no sector waiting before reset");
    rst_n <= 1'b0;
    repeat (8) begin
      @(negedge clk);
      if (cout_valid) fail("cout_valid after an edge that sampled rst_n low");
    end

    $display("out_merge: %0d errors, sent %0d/%0d, buffer peak %0d", errors, sent[0], sent[1], occupancy_max);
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
