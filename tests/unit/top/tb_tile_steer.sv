// Unit test of rtc_tile_steer: framing, drops, in-flight steering, the ready rule and the 8-tile cap
`timescale 1ns/1ps
module tb_tile_steer;

  localparam int CAP = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         local_rst_n = 1'b0;
  logic         tin_valid = 1'b0;
  logic         tin_ready;
  logic [255:0] tin_data = '0;
  logic [27:0]  tin_addr = '0;
  logic         tin_last = 1'b0;
  logic [1:0]   slice_valid;
  logic [255:0] slice_data;
  logic [27:0]  slice_addr;
  logic         slice_last;
  logic         slice_drop;
  logic [1:0]   slice_credit = 2'b00;
  logic         slice_code_en;
  logic [3:0]   slice_max_sectors;
  logic [1:0]   record_accepted = 2'b00;
  logic         tile_done;
  logic         tile_dropped;

  always #0.5 clk = ~clk;

  rtc_tile_steer dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .local_rst_n       (local_rst_n),
    .scan_en           (1'b0),
    .tin_valid         (tin_valid),
    .tin_ready         (tin_ready),
    .tin_data          (tin_data),
    .tin_addr          (tin_addr),
    .tin_last          (tin_last),
    .slice_valid       (slice_valid),
    .slice_data        (slice_data),
    .slice_addr        (slice_addr),
    .slice_last        (slice_last),
    .slice_drop        (slice_drop),
    .slice_credit      (slice_credit),
    .slice_code_en     (slice_code_en),
    .slice_max_sectors (slice_max_sectors),
    .cfg_code_en       (1'b1),
    .cfg_max_sectors   (4'hF),
    .record_accepted   (record_accepted),
    .tile_done         (tile_done),
    .tile_dropped      (tile_dropped)
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("ERROR %0t: %s", $time, what);
    errors++;
  endtask

  // Reset copy one edge behind the pin, as the reset pipeline gives it
  always @(posedge clk) local_rst_n <= rst_n;

  // Slice model: input slots, credits, received tiles and unfinished indices
  int          free_slots [2];
  int          held_credits [2];
  bit          auto_return [2];
  int          beats_seen [2];
  logic [27:0] unfinished [2][$];
  int          good_tiles [2];
  int          dropped_tiles [2];
  int          last_beats [2];
  int          last_drop [2];
  logic [27:0] last_index [2];
  int          unreturned [2];
  int          return_delay = 6;
  bit          trace = 0;
  int          done_count = 0;
  int          dropped_count = 0;

  initial begin
    for (int s = 0; s < 2; s++) begin
      free_slots[s]   = 0;
      held_credits[s] = 0;
      auto_return[s]  = 1;
      unreturned[s]   = 0;
    end
  end

  task automatic release_all;
    for (int s = 0; s < 2; s++) begin
      held_credits[s] += unreturned[s];
      unreturned[s] = 0;
    end
  endtask

  task automatic return_credit(input int s, input int delay);
    fork
      begin
        repeat (delay) @(negedge clk);
        held_credits[s]++;
      end
    join_none
  endtask

  // Stimulus changes on the falling edge to keep clear of the sampling edge
  // one credit pulse a cycle per slice
  always @(negedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (held_credits[s] > 0 && rst_n) begin
        slice_credit[s] <= 1'b1;
        held_credits[s]--;
        free_slots[s]++;
      end else begin
        slice_credit[s] <= 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    if (tile_done) done_count++;
    if (tile_dropped) dropped_count++;
    for (int s = 0; s < 2; s++) begin
      if (slice_valid[s]) begin
        if (trace) $display("%0t slice %0d addr %0h beat %0d last %0d drop %0d", $time, s, slice_addr, slice_data[35:32], slice_last, slice_drop);
        if (beats_seen[s] == 0) begin
          if (free_slots[s] <= 0) fail($sformatf("slice %0d got a tile with no free slot", s));
          free_slots[s]--;
          foreach (unfinished[1 - s][i]) begin
            if (unfinished[1 - s][i] == slice_addr) begin
              fail($sformatf("index %0h sent to slice %0d while in flight in slice %0d", slice_addr, s, 1 - s));
            end
          end
        end
        if (slice_data[27:0] != slice_addr || slice_data[35:32] != 4'(beats_seen[s])) begin
          fail($sformatf("slice %0d beat %0d data %0h addr %0h", s, beats_seen[s], slice_data[35:0], slice_addr));
        end
        beats_seen[s]++;
        if (slice_last) begin
          last_beats[s] = beats_seen[s];
          last_drop[s]  = slice_drop;
          last_index[s] = slice_addr;
          if (slice_drop) begin
            dropped_tiles[s]++;
            if (auto_return[s]) return_credit(s, 2);
            else unreturned[s]++;
          end else begin
            if (beats_seen[s] != 16) fail("good tile without 16 beats");
            good_tiles[s]++;
            unfinished[s].push_back(slice_addr);
            if (unfinished[s].size() > CAP) fail($sformatf("slice %0d holds more than %0d unfinished tiles", s, CAP));
            if (auto_return[s]) return_credit(s, return_delay);
            else unreturned[s]++;
          end
          beats_seen[s] = 0;
        end else if (beats_seen[s] >= 16) begin
          fail("more than 16 beats without last");
        end
      end
    end
  end

  // Record acceptance on the metadata port, oldest first
  task automatic accept_record(input int s);
    @(negedge clk);
    record_accepted[s] <= 1'b1;
    @(negedge clk);
    record_accepted[s] <= 1'b0;
    void'(unfinished[s].pop_front());
  endtask

  // Crossbar driver: beats carry their index and number so the slices can check them
  task automatic send_tile(input logic [27:0] index, input int beats, input int gap = 0);
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      tin_valid <= 1'b1;
      tin_addr  <= index;
      tin_data  <= {220'd0, 4'(b), 4'd0, index};
      tin_last  <= (b == beats - 1);
      #0.1;
      while (!tin_ready) @(negedge clk);
      @(posedge clk);
      #0.1;
      tin_valid <= 1'b0;
      repeat (gap) @(negedge clk);
    end
    tin_valid <= 1'b0;
    tin_last  <= 1'b0;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic slice_start;
    held_credits[0] = 4;
    held_credits[1] = 4;
  endtask

  function automatic int sent_to(input logic [27:0] index);
    for (int s = 0; s < 2; s++) begin
      if (last_index[s] == index) return s;
    end
    return -1;
  endfunction

  int accepted_tiles;
  int slice_of_a;
  int cycles_low;
  int fill;
  int full_slice;

  initial begin
    trace = $test$plusargs("trace");
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    settle(3);
    slice_start();
    settle(10);

    // Framing: good, short, long, one-beat, good
    send_tile(28'h100, 16);
    send_tile(28'h101, 5);
    send_tile(28'h102, 20);
    send_tile(28'h103, 1);
    send_tile(28'h104, 16, 1);
    settle(20);
    if (done_count != 2) fail($sformatf("tile_done %0d, expected 2", done_count));
    if (dropped_count != 3) fail($sformatf("tile_dropped %0d, expected 3", dropped_count));
    if (good_tiles[0] + good_tiles[1] != 2) fail("good tiles at the slices");
    if (dropped_tiles[0] + dropped_tiles[1] != 3) fail("dropped tiles at the slices");

    // Long tile reaches its slice as 16 beats ending in a drop, and the next tile frames normally
    send_tile(28'h105, 17);
    settle(4);
    if (last_beats[sent_to(28'h105)] != 16 || last_drop[sent_to(28'h105)] != 1) fail("long tile shape");
    send_tile(28'h106, 16);
    settle(12);
    if (last_drop[sent_to(28'h106)] != 0) fail("tile after a long tile dropped");
    for (int s = 0; s < 2; s++) begin
      while (unfinished[s].size() > 0) accept_record(s);
    end
    settle(20);

    // Repeated index goes to the slice that holds it, even with fewer free slots
    auto_return[0] = 0;
    auto_return[1] = 0;
    send_tile(28'h200, 16);
    settle(4);
    slice_of_a = sent_to(28'h200);
    send_tile(28'h200, 16);
    settle(4);
    if (sent_to(28'h200) != slice_of_a || good_tiles[slice_of_a] < 2) fail("repeated index left its slice");
    if (unfinished[slice_of_a].size() != 2) fail("repeated index not counted as two unfinished tiles");
    accept_record(slice_of_a);
    accept_record(slice_of_a);
    settle(10);

    // Ready with one slice full: both fill up, then only slice 1 frees its slots
    release_all();
    settle(10);
    fill = 0;
    while (free_slots[0] > 0 && free_slots[1] > 0) begin
      send_tile(28'h300 + 28'(fill), 16);
      fill++;
      settle(4);
    end
    full_slice = free_slots[0] == 0 ? 0 : 1;
    held_credits[1 - full_slice] += unreturned[1 - full_slice];
    unreturned[1 - full_slice] = 0;
    settle(10);
    tin_valid <= 1'b1;
    tin_addr  <= 28'h3FF;
    tin_data  <= {220'd0, 4'd0, 4'd0, 28'h3FF};
    cycles_low = 0;
    repeat (40) begin
      @(negedge clk);
      if (tin_ready) fail("ready while one slice has no free slot");
      else cycles_low++;
    end
    tin_valid <= 1'b0;
    held_credits[full_slice] += 1;
    unreturned[full_slice]--;
    send_tile(28'h3FF, 16);
    settle(30);
    auto_return[0] = 1;
    auto_return[1] = 1;
    release_all();
    for (int s = 0; s < 2; s++) begin
      while (unfinished[s].size() > 0) accept_record(s);
    end
    settle(20);

    // Cap of unfinished tiles per slice with records held back
    accepted_tiles = 0;
    fork
      begin
        for (int t = 0; t < 40; t++) begin
          send_tile(28'h400 + 28'(t), 16);
          accepted_tiles++;
        end
      end
      begin
        settle(40 * 16 + 400);
      end
    join_any
    disable fork;
    tin_valid <= 1'b0;
    tin_last  <= 1'b0;
    settle(10);
    if (unfinished[0].size() != CAP && unfinished[1].size() != CAP) fail("neither slice reached the cap");
    if (tin_ready) fail("ready high at the cap");
    for (int s = 0; s < 2; s++) begin
      while (unfinished[s].size() > 0) accept_record(s);
    end
    settle(10);
    if (!tin_ready) fail("ready low after records were accepted");

    // Reset: ready clears at the first edge that samples the pin low
    tin_valid <= 1'b1;
    tin_addr  <= 28'h500;
    tin_data  <= {220'd0, 4'd0, 4'd0, 28'h500};
    tin_last  <= 1'b0;
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (8) begin
      @(negedge clk);
      if (tin_ready) fail("ready after an edge that sampled rst_n low");
    end
    tin_valid <= 1'b0;
    rst_n <= 1'b1;

    $display("tile_steer: %0d errors, %0d good, %0d dropped, ready low %0d cycles at full slice, %0d tiles to cap",
             errors, good_tiles[0] + good_tiles[1], dropped_count, cycles_low, accepted_tiles);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
