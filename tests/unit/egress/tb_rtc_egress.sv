// Unit testbench of rtc_egress: a coder model, a descriptor source and a model of the top's coded-out buffer
`timescale 1ns/1ps
module tb_rtc_egress;

  localparam int MAX_TILES = 512;
  localparam int TOP_ENTRIES = 3;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // Slice reset scheme
  logic rst_pin_n = 1'b0;
  logic rst_q_n;
  logic port_rst_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_pin_n;
  end

  assign port_rst_n = rst_pin_n & rst_q_n;

  logic         word_valid;
  logic         word_ready;
  logic [255:0] word_data;
  logic         word_last;
  logic         desc_valid;
  logic [27:0]  desc_index;
  logic [3:0]   desc_code;
  logic         cout_valid;
  logic [255:0] cout_data;
  logic [31:0]  cout_addr;
  logic         cout_last;
  logic         cout_credit;
  logic         rec_valid;
  logic [31:0]  rec_data;
  logic         stat_tile_valid;
  logic         stat_tile_raw;
  logic [4:0]   stat_tile_sectors;

  // Phase of the slice, from +phase=0 or +phase=1
  bit phase;

  initial begin
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 1'b0;
    end
  end

  rtc_egress dut (
    .clk               (clk),
    .rst_n             (rst_q_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (1'b0),
    .cfg_phase         (phase),
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word_data         (word_data),
    .word_last         (word_last),
    .desc_valid        (desc_valid),
    .desc_index        (desc_index),
    .desc_code         (desc_code),
    .cout_valid        (cout_valid),
    .cout_data         (cout_data),
    .cout_addr         (cout_addr),
    .cout_last         (cout_last),
    .cout_credit       (cout_credit),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .stat_tile_valid   (stat_tile_valid),
    .stat_tile_raw     (stat_tile_raw),
    .stat_tile_sectors (stat_tile_sectors)
  );

  // Tile set of the current phase
  logic [255:0] tile_word [MAX_TILES][16];
  logic [27:0]  tile_index [MAX_TILES];
  logic [3:0]   tile_code [MAX_TILES];
  int           tile_start [MAX_TILES];
  int           tile_done [MAX_TILES];
  int           num_tiles;

  function automatic int sectors_of(input logic [3:0] code);
    return (code == 4'd0) ? 16 : int'(code);
  endfunction

  // Traffic settings
  bit running;
  int word_gap_pct;
  int desc_lag;
  int top_pop_pct;
  int credit_delay;
  int cycle;
  int errors;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Coder model
  int word_tile;
  int word_number;

  always @(posedge clk) begin
    if (!running) begin
      word_valid <= 1'b0;
      word_tile = 0;
      word_number = 0;
    end else begin
      if (word_valid && word_ready) begin
        if (word_number == sectors_of(tile_code[word_tile]) - 1) begin
          word_tile = word_tile + 1;
          word_number = 0;
        end else begin
          word_number = word_number + 1;
        end
      end
      if (!(word_valid && !word_ready)) begin
        if (word_tile < num_tiles && cycle >= tile_start[word_tile] && ($urandom % 100) >= word_gap_pct) begin
          word_valid <= 1'b1;
          word_data <= tile_word[word_tile][word_number];
          word_last <= word_number == sectors_of(tile_code[word_tile]) - 1;
        end else begin
          word_valid <= 1'b0;
          word_data <= {8{$urandom}};
          word_last <= $urandom;
        end
      end
    end
  end

  // Descriptor source
  // A descriptor goes out desc_lag cycles after its tile becomes available (negative: ahead of it). At most six
  // descriptors run ahead of the coder's current tile, and with two tile starts in the word FIFO that keeps the
  // descriptor FIFO within its eight entries.
  int desc_tile;
  int tiles_finished;

  always @(posedge clk) begin
    desc_valid <= 1'b0;
    if (dut.desc_count > 4'd8) begin
      $display("ERROR cycle %0d: descriptor FIFO overflow", cycle);
      errors = errors + 1;
    end
    if (!running) begin
      desc_tile = 0;
    end else if (desc_tile < num_tiles && desc_tile - word_tile < 6
                 && cycle >= tile_start[desc_tile] + desc_lag && ($urandom % 4) != 0) begin
      desc_valid <= 1'b1;
      desc_index <= tile_index[desc_tile];
      desc_code <= tile_code[desc_tile];
      desc_tile = desc_tile + 1;
    end
  end

  // Top coded-out buffer model
  int top_count;
  logic [15:0] credit_line;

  always @(posedge clk) begin
    if (!rst_pin_n) begin
      top_count = 0;
      credit_line = '0;
      cout_credit <= 1'b0;
    end else begin
      credit_line = credit_line << 1;
      if (top_count > 0 && ($urandom % 100) < top_pop_pct) begin
        top_count = top_count - 1;
        credit_line[0] = 1'b1;
      end
      cout_credit <= credit_line[credit_delay - 1];
      if (cout_valid) begin
        top_count = top_count + 1;
        if (top_count > TOP_ENTRIES) begin
          $display("ERROR cycle %0d: top buffer overflow, %0d entries", cycle, top_count);
          errors = errors + 1;
        end
      end
    end
  end

  // Sector, record and status checks
  int check_tile;
  int check_sector;
  bit last_valid;
  int first_sector_cycle;
  int last_sector_cycle;

  // Edges are numbered from the first that samples the reset pin high (edge 0), and cout_valid seen now was set
  // by the previous edge.
  bit pin_was_low;
  bit pin_low_now;
  int edge_number;

  always @(posedge clk) begin
    if (pin_was_low && (cout_valid || stat_tile_valid)) begin
      $display("ERROR cycle %0d: valid output after an edge in reset", cycle);
      errors = errors + 1;
    end
    pin_low_now = !rst_pin_n;
    if (cout_valid && last_valid) begin
      $display("ERROR cycle %0d: cout_valid in two consecutive cycles", cycle);
      errors = errors + 1;
    end
    if (rst_pin_n && pin_was_low) begin
      edge_number = 0;
    end else begin
      edge_number = edge_number + 1;
    end
    if (cout_valid && (edge_number - 1) % 2 != ((phase == 1'b0) ? 1 : 0)) begin
      $display("ERROR cycle %0d: cout_valid after edge %0d from reset, with cfg_phase %0d", cycle, edge_number - 1,
               phase);
      errors = errors + 1;
    end
    last_valid = cout_valid;
    if (stat_tile_valid != (cout_valid && cout_last) || rec_valid != stat_tile_valid) begin
      $display("ERROR cycle %0d: record or status pulse not with the last sector", cycle);
      errors = errors + 1;
    end
    if (cout_valid) begin
      if (check_tile >= num_tiles) begin
        $display("ERROR cycle %0d: sector beyond the last tile", cycle);
        errors = errors + 1;
      end else begin
        if (check_tile == 0 && check_sector == 0) begin
          first_sector_cycle = cycle;
        end
        last_sector_cycle = cycle;
        if (cout_data !== tile_word[check_tile][check_sector]
            || cout_addr !== {tile_index[check_tile], 4'(check_sector)}
            || cout_last !== (check_sector == sectors_of(tile_code[check_tile]) - 1)) begin
          $display("ERROR cycle %0d: tile %0d sector %0d mismatch: addr %h last %b, expected addr %h", cycle, check_tile,
                   check_sector, cout_addr, cout_last, {tile_index[check_tile], 4'(check_sector)});
          errors = errors + 1;
        end
        if (stat_tile_valid) begin
          if (stat_tile_raw !== (tile_code[check_tile] == 4'd0)
              || stat_tile_sectors !== 5'(sectors_of(tile_code[check_tile]))
              || rec_data !== {tile_code[check_tile], tile_index[check_tile]}) begin
            $display("ERROR cycle %0d: tile %0d record %h raw %b sectors %0d", cycle, check_tile, rec_data,
                     stat_tile_raw, stat_tile_sectors);
            errors = errors + 1;
          end
        end
        if (check_sector == sectors_of(tile_code[check_tile]) - 1) begin
          tile_done[check_tile] = cycle;
          check_tile = check_tile + 1;
          check_sector = 0;
          tiles_finished = tiles_finished + 1;
        end else begin
          check_sector = check_sector + 1;
        end
      end
    end
    pin_was_low = pin_low_now;
  end

  // Tile generation
  // mode 0: raw only, 1: coded only, 2: mixed
  task automatic make_tiles(input int count, input int mode, input int spacing);
    for (int t = 0; t < count; t++) begin
      int pick;
      pick = $urandom % 14;
      case (mode)
        0: tile_code[t] = 4'd0;
        1: tile_code[t] = 4'(3 + pick % 13);
        default: tile_code[t] = (pick == 13) ? 4'd0 : 4'(3 + pick);
      endcase
      tile_index[t] = 28'($urandom);
      tile_start[t] = cycle + 20 + spacing * t;
      tile_done[t] = -1;
      for (int w = 0; w < 16; w++) begin
        tile_word[t][w] = {8{$urandom}};
      end
    end
    num_tiles = count;
  endtask

  task automatic start_phase();
    check_tile = 0;
    check_sector = 0;
    tiles_finished = 0;
    first_sector_cycle = -1;
    running = 1'b1;
  endtask

  task automatic wait_phase(input int limit);
    int waited;
    waited = 0;
    while (check_tile < num_tiles && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (check_tile < num_tiles) begin
      $display("ERROR: phase stalled after %0d of %0d tiles", check_tile, num_tiles);
      errors = errors + 1;
    end
    repeat (4) @(posedge clk);
    running = 1'b0;
    @(posedge clk);
  endtask

  // The reset pin changes at the falling edge, away from the edge that samples it, to avoid a race with
  // the simulator's ordering of the initial block against the clocked logic.
  task automatic reset_for(input int cycles);
    @(negedge clk);
    reset_now(cycles);
  endtask

  // Called at a falling edge
  task automatic reset_now(input int cycles);
    rst_pin_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_pin_n = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  int lag;
  int worst_lag;

  initial begin
    errors = 0;
    cycle = 0;
    running = 1'b0;
    word_gap_pct = 0;
    desc_lag = -1;
    top_pop_pct = 100;
    credit_delay = 1;
    reset_for(8);

    // Raw tiles back to back, each credit pulse three cycles after its sector
    credit_delay = 2;
    make_tiles(24, 0, 0);
    start_phase();
    wait_phase(4000);
    $display("raw stream: %0d sectors in %0d cycles", 16 * num_tiles, last_sector_cycle - first_sector_cycle + 1);
    if (last_sector_cycle - first_sector_cycle + 1 > 32 * num_tiles) begin
      $display("ERROR: raw stream slower than 16 sectors per 32 cycles");
      errors = errors + 1;
    end

    // Mixed tiles at one tile every 32 cycles
    credit_delay = 2;
    make_tiles(80, 2, 32);
    for (int t = 30; t < 50; t++) begin
      tile_code[t] = 4'd0;
    end
    start_phase();
    wait_phase(8000);
    worst_lag = 0;
    for (int t = 0; t < num_tiles; t++) begin
      lag = tile_done[t] - tile_start[t];
      if (lag > worst_lag) begin
        worst_lag = lag;
      end
    end
    $display("mixed stream at 32 cycles a tile: worst last-sector lag %0d cycles", worst_lag);
    if (worst_lag > 40) begin
      $display("ERROR: tiles fall behind the 32-cycle rate");
      errors = errors + 1;
    end

    // Random gaps, late descriptors and a slow top
    word_gap_pct = 40;
    desc_lag = 6;
    top_pop_pct = 30;
    credit_delay = 3;
    make_tiles(150, 2, 0);
    start_phase();
    wait_phase(40000);

    // Top stalled while tiles keep coming, so every slot and queue fills
    word_gap_pct = 0;
    desc_lag = -8;
    top_pop_pct = 0;
    credit_delay = 2;
    make_tiles(40, 2, 0);
    start_phase();
    repeat (600) @(posedge clk);
    $display("top stalled: %0d descriptors queued, %0d words in the FIFO, %0d tiles finished", dut.desc_count,
             dut.word_count, check_tile);
    top_pop_pct = 100;
    wait_phase(20000);

    // Reset in mid-traffic, then traffic again
    word_gap_pct = 10;
    desc_lag = -2;
    top_pop_pct = 60;
    make_tiles(40, 2, 0);
    start_phase();
    repeat (300) @(posedge clk);

    // The pin falls just before the edge that would raise cout_valid and stat_tile_valid.
    do begin
      @(negedge clk);
    end while (!(dut.sector_valid && dut.sector_last));
    running = 1'b0;
    reset_now(8);
    make_tiles(60, 2, 0);
    start_phase();
    wait_phase(20000);

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
