// Unit test of the coded-out column register and port buffer of one slice pair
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
    .local_rst_n      (local_rst_n),
    .scan_en          (1'b0),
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
    if (errors < 20) $display("ERROR %0t: %s", $time, what);
    errors++;
  endtask

  // Slice models with the egress timing: a read in a read-phase cycle spends a credit, its sector is presented
  // after the next edge, and a returned credit is registered and usable in the next cycle.
  localparam int CREDITS = 3;
  localparam int BUFFER  = 2 * CREDITS + 1;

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
        read_time[s].delete();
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

  // Port checks, sampled just before the edge. Every sector presented by a slice is queued with its cycle. A
  // sector presented in cycle P is in the port register from cycle P+2 on, so from then a ready cycle without
  // cout_valid is lost. The credit pulse comes in the cycle in which its sector is first at the port.
  typedef struct {
    int     source;
    int     number;
    longint presented;
  } sector_t;

  sector_t      expected [$];
  bit           in_reset = 1;
  bit           demand_check = 0;
  int           received [2];
  int           lasts [2];
  int           busy_cycles = 0;
  int           window = 0;
  int           occupancy_max = 0;
  int           in_top = 0;
  int           ready_cycles = 0;
  int           stalled_cycles = 0;
  int           lost_cycles = 0;
  int           lost_with_sector = 0;
  int           early_sectors = 0;
  int           misplaced_credits = 0;
  logic [255:0] held_data;
  bit           holding = 0;
  bit           port_was_valid = 0;
  bit           port_was_accepted = 0;

  always @(negedge clk) begin
    #0.2;
    if (!in_reset) begin
      automatic bit         accepted = cout_valid && cout_ready;
      automatic bit         loaded = cout_valid && (!port_was_valid || port_was_accepted);
      automatic logic [1:0] credit_due = loaded ? 2'(1 << cout_data[0]) : 2'b00;

      if (cout_valid) begin
        if (expected.size() == 0) begin
          fail("cout_valid with no sector presented");
        end else if (cout_data[31:0] != {31'(expected[0].number), 1'(expected[0].source)}) begin
          fail($sformatf("port holds slice %0d sector %0d, expected slice %0d sector %0d", cout_data[0],
                         cout_data[31:1], expected[0].source, expected[0].number));
        end else if (cycle - expected[0].presented < 2) begin
          if (early_sectors == 0) begin
            fail($sformatf("slice %0d sector %0d at the port %0d cycles after it was presented", expected[0].source,
                           expected[0].number, cycle - expected[0].presented));
          end
          early_sectors++;
        end
      end
      if (accepted) begin
        received[cout_data[0]]++;
        if (expected.size() != 0) void'(expected.pop_front());
      end
      if (cout_ready && !cout_valid && expected.size() != 0 && cycle - expected[0].presented >= 2) begin
        if (lost_with_sector == 0) begin
          fail($sformatf("ready cycle lost with slice %0d sector %0d in the buffer", expected[0].source,
                         expected[0].number));
        end
        lost_with_sector++;
      end
      if (demand_check) begin
        if (cout_ready) ready_cycles++;
        else stalled_cycles++;
        if (cout_ready && !cout_valid) lost_cycles++;
      end
      if (cout_credit != credit_due) begin
        if (misplaced_credits == 0) begin
          fail($sformatf("cout_credit %b with %b due from the port register's load", cout_credit, credit_due));
        end
        misplaced_credits++;
      end
      if (window > 0) begin
        window--;
        if (accepted) busy_cycles++;
      end
      for (int s = 0; s < 2; s++) if (last_accepted[s]) lasts[s]++;
      if (holding && cout_valid && cout_data != held_data) fail("cout_data changed while not accepted");

      // Sectors in the column register, the queue and the port register after the next edge. The credits
      // bound them to the buffer's size.
      for (int s = 0; s < 2; s++) begin
        if (slice_cout_valid[s]) expected.push_back('{s, int'(slice_cout_data[s][31:1]), cycle});
      end
      in_top = expected.size();
      if (in_top > occupancy_max) occupancy_max = in_top;

      holding           = cout_valid && !cout_ready;
      held_data         = cout_data;
      port_was_valid    = cout_valid;
      port_was_accepted = accepted;
    end
  end

  // Back-pressure with the slices always sending: cout_ready is low in about permille/1000 of the cycles, from
  // a fixed seed. A credit that comes back too late makes a slice miss its read phase, and the port then has
  // a ready cycle with nothing to send.
  function automatic int unsigned next_random(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic back_pressure(input int permille, input int unsigned seed, input int cycles);
    automatic int unsigned state = seed;
    ready_cycles   = 0;
    stalled_cycles = 0;
    lost_cycles    = 0;
    demand_check   = 1;
    repeat (cycles) begin
      @(negedge clk);
      state = next_random(state);
      cout_ready <= state % 1000 >= permille;
    end
    @(negedge clk);
    cout_ready <= 1'b1;
    demand_check = 0;
    $display("back-pressure %0d/1000 seed %h: %0d ready cycles, %0d stalled, %0d lost", permille, seed,
             ready_cycles, stalled_cycles, lost_cycles);
    if (lost_cycles != 0) fail($sformatf("%0d ready cycles without a sector while both slices had sectors",
                                         lost_cycles));
  endtask

  initial begin
    // +same_phase puts both slice models on one phase, which must fail
    if ($test$plusargs("same_phase")) same_phase = 1;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    in_reset = 0;
    repeat (3) @(negedge clk);

    // Full rate: both slices always have a sector, port always ready. A sector read at edge E-1 is presented
    // after E and its credit is registered by the slice at E+3, so the credit is spent again at E+4.
    want = 2'b11;
    repeat (100) @(negedge clk);
    starved[0] = 0;
    starved[1] = 0;
    window = 256;
    repeat (300) @(negedge clk);
    if (busy_cycles != 256) fail($sformatf("port busy %0d of 256 cycles at full rate", busy_cycles));
    if (starved[0] != 0 || starved[1] != 0) fail($sformatf("read-phase cycles without a credit: %0d, %0d", starved[0], starved[1]));
    $display("full rate: port busy %0d/256, credit round trip %0d cycles from read to usable credit", busy_cycles, round_trip_max);
    if (round_trip_max != 5) fail("credit round trip differs from the specification's");

    // Rare and frequent stalls on the port
    back_pressure(10, 32'h1d87_2b41, 4000);
    back_pressure(90, 32'h6c07_8965, 4000);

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
    if (in_top != BUFFER) fail($sformatf("%0d sectors buffered while stalled", in_top));
    cout_ready <= 1'b1;
    want = 2'b00;
    repeat (100) @(negedge clk);
    for (int s = 0; s < 2; s++) begin
      if (received[s] != sent[s]) fail($sformatf("slice %0d sent %0d received %0d", s, sent[s], received[s]));
      if (credit_count[s] != CREDITS) fail($sformatf("slice %0d has %0d credits at the end", s, credit_count[s]));
      if (lasts[s] != sent[s] / 16) fail("last_accepted count");
    end
    if (occupancy_max > BUFFER) fail($sformatf("buffer held %0d sectors", occupancy_max));

    // Reset: cout_valid clears at the first edge that samples rst_n low
    cout_ready <= 1'b0;
    want = 2'b01;
    repeat (20) @(negedge clk);
    if (!cout_valid) fail("no sector waiting before reset");
    rst_n <= 1'b0;
    in_reset = 1;
    repeat (8) begin
      @(negedge clk);
      if (cout_valid) fail("cout_valid after an edge that sampled rst_n low");
    end

    // Restart at full rate. The sectors caught in reset are lost, and nothing of them may reach the port.
    expected.delete();
    port_was_valid = 0;
    port_was_accepted = 0;
    holding = 0;
    cout_ready <= 1'b1;
    want = 2'b11;
    rst_n <= 1'b1;
    @(negedge clk);
    in_reset = 0;
    repeat (20) @(negedge clk);
    busy_cycles = 0;
    window = 100;
    repeat (100) @(negedge clk);
    if (busy_cycles != 100) fail($sformatf("port busy %0d of 100 cycles after reset", busy_cycles));
    want = 2'b00;
    repeat (20) @(negedge clk);
    if (expected.size() != 0) fail($sformatf("%0d sectors never reached the port", expected.size()));

    if (early_sectors > 1) fail($sformatf("%0d sectors at the port early", early_sectors));
    if (misplaced_credits > 1) fail($sformatf("%0d cycles with a misplaced credit", misplaced_credits));
    if (lost_with_sector > 1) fail($sformatf("%0d ready cycles lost with a sector in the buffer", lost_with_sector));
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
