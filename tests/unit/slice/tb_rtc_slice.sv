// Smoke test of rtc_slice at its ports: tiles in against tile-in credits, sectors and records out against the
// top's buffers, with every expected sector computed here from the coded format
`timescale 1ns/1ps
module tb_rtc_slice;

  localparam int MAX_TILES = 256;
  localparam int COUT_ENTRIES = 3;
  localparam int META_ENTRIES = 2;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         tin_valid;
  logic [255:0] tin_data;
  logic [27:0]  tin_addr;
  logic         tin_last;
  logic         tin_drop;
  logic         tin_credit;
  logic         cout_valid;
  logic [255:0] cout_data;
  logic [31:0]  cout_addr;
  logic         cout_last;
  logic         cout_credit;
  logic         meta_valid;
  logic [31:0]  meta_data;
  logic         meta_credit;
  logic         cfg_code_en;
  logic [3:0]   cfg_max_sectors;
  logic         stat_tile_valid;
  logic         stat_tile_raw;
  logic [4:0]   stat_tile_sectors;
  logic [7:0]   scan_out;

  // Slice 2k or 2k+1 of a pair, from +phase=0 or +phase=1
  bit phase;

  initial begin
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 1'b0;
    end
  end

  rtc_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .tin_valid         (tin_valid),
    .tin_data          (tin_data),
    .tin_addr          (tin_addr),
    .tin_last          (tin_last),
    .tin_drop          (tin_drop),
    .tin_credit        (tin_credit),
    .cout_valid        (cout_valid),
    .cout_data         (cout_data),
    .cout_addr         (cout_addr),
    .cout_last         (cout_last),
    .cout_credit       (cout_credit),
    .meta_valid        (meta_valid),
    .meta_data         (meta_data),
    .meta_credit       (meta_credit),
    .cfg_code_en       (cfg_code_en),
    .cfg_max_sectors   (cfg_max_sectors),
    .cfg_phase         (phase),
    .stat_tile_valid   (stat_tile_valid),
    .stat_tile_raw     (stat_tile_raw),
    .stat_tile_sectors (stat_tile_sectors),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // Tiles of the current phase
  // A dropped tile has beat_count other than 16 or drop set; good tiles also get their expected sectors.
  logic [255:0] beat [MAX_TILES][20];
  int           beat_count [MAX_TILES];
  bit           dropped [MAX_TILES];
  logic [27:0]  index [MAX_TILES];
  bit           code_en [MAX_TILES];
  logic [3:0]   max_sectors [MAX_TILES];
  logic [3:0]   code [MAX_TILES];
  logic [255:0] sector [MAX_TILES][16];
  int           num_tiles;

  // Loop bounds kept in variables, so that Verilator does not unroll the reference coder
  int four = 4;
  int sixteen = 16;
  int twenty = 20;

  // Reference coder
  // Written from the coded format: per group a 38-bit header (sign plane, base, dw, mw, mantissa 0), then
  // field 0 (delta in dw bits) and fields 1 to 15 (delta in dw bits, zigzag residual in mw bits), LSB first.
  logic [4607:0] stream;
  int            stream_bits;

  task automatic put_bits(input logic [15:0] value, input int width);
    for (int b = 0; b < width; b++) begin
      stream[stream_bits] = value[b];
      stream_bits = stream_bits + 1;
    end
  endtask

  function automatic int bits_needed(input int value);
    int width;
    width = 0;
    while ((1 << width) <= value) begin
      width = width + 1;
    end
    return width;
  endfunction

  task automatic encode(input int t);
    bit special;
    int sectors;
    special = 0;
    stream = '0;
    stream_bits = 0;
    for (int s = 0; s < four; s++) begin
      for (int c = 0; c < four; c++) begin
        logic [15:0] value [16];
        int exponent [16];
        int mantissa [16];
        int mapped [16];
        logic [15:0] signs;
        int base;
        int top;
        int dw;
        int mw;
        int largest;
        for (int r = 0; r < four; r++) begin
          for (int col = 0; col < four; col++) begin
            value[4 * r + col] = beat[t][4 * s + r][64 * col + 16 * c +: 16];
          end
        end
        base = 31;
        top = 0;
        for (int i = 0; i < sixteen; i++) begin
          signs[i] = value[i][15];
          exponent[i] = int'(value[i][14:10]);
          mantissa[i] = int'(value[i][9:0]);
          if (exponent[i] == 31) special = 1;
          if (exponent[i] < base) base = exponent[i];
          if (exponent[i] > top) top = exponent[i];
        end
        dw = bits_needed(top - base);
        largest = 0;
        for (int i = 1; i < sixteen; i++) begin
          int prediction;
          int residual;
          prediction = (i % 4 != 0) ? mantissa[i - 1] : mantissa[i - 4];
          residual = mantissa[i] - prediction;
          mapped[i] = (residual >= 0) ? 2 * residual : -2 * residual - 1;
          if (mapped[i] > largest) largest = mapped[i];
        end
        mw = bits_needed(largest);
        put_bits(signs, 16);
        put_bits(16'(base), 5);
        put_bits(16'(dw), 3);
        put_bits(16'(mw), 4);
        put_bits(16'(mantissa[0]), 10);
        put_bits(16'(exponent[0] - base), dw);
        for (int i = 1; i < sixteen; i++) begin
          put_bits(16'(exponent[i] - base), dw);
          put_bits(16'(mapped[i]), mw);
        end
      end
    end
    sectors = (stream_bits + 255) / 256;
    if (special || sectors >= 16 || sectors > int'(max_sectors[t]) || !code_en[t]) begin
      code[t] = 4'd0;
      for (int w = 0; w < sixteen; w++) begin
        sector[t][w] = beat[t][w];
      end
    end else begin
      code[t] = 4'(sectors);
      for (int w = 0; w < sixteen; w++) begin
        sector[t][w] = stream[256 * w +: 256];
      end
    end
  endtask

  function automatic int sectors_of(input logic [3:0] sector_code);
    return (sector_code == 4'd0) ? 16 : int'(sector_code);
  endfunction

  // Test values
  // kind 0: flat, 1: small gradient, 2: random finite, 3: gradient with one NaN, 4: widest exponent range,
  // 5: all zero
  function automatic logic [15:0] test_value(input int kind, input int t, input int i, input int c);
    logic [15:0] value;
    case (kind)
      0: value = {1'b0, 5'(14 + c), 10'(205 * c + t)};
      1: value = {1'(i[0] & c[0]), 5'(12 + (i % 3)), 10'(300 + 3 * i + 7 * c + ($urandom % 5))};
      3: value = (i == 37) ? 16'h7e00 : {1'b0, 5'(12 + (i % 3)), 10'(300 + 3 * i + 7 * c)};
      4: value = {1'($urandom), 5'((i % 2 == 0) ? 0 : 30), 10'($urandom)};
      5: value = 16'h0000;
      default: value = {1'($urandom), 5'($urandom % 31), 10'($urandom)};
    endcase
    return value;
  endfunction

  task automatic make_tile(input int t, input int kind, input bit drop, input int beats, input bit enable,
                           input logic [3:0] limit);
    for (int b = 0; b < twenty; b++) begin
      for (int p = 0; p < four; p++) begin
        for (int c = 0; c < four; c++) begin
          beat[t][b][64 * p + 16 * c +: 16] = test_value(kind, t, 4 * b + p, c);
        end
      end
    end
    beat_count[t] = beats;
    dropped[t] = drop || beats != 16;
    index[t] = 28'($urandom);
    code_en[t] = enable;
    max_sectors[t] = limit;
    if (!dropped[t]) begin
      encode(t);
    end
  endtask

  // Tile plan
  // Phases fill the plan and the generator below builds the tiles, so make_tile has one call site.
  int   plan_kind [MAX_TILES];
  bit   plan_drop [MAX_TILES];
  int   plan_beats [MAX_TILES];
  bit   plan_enable [MAX_TILES];
  logic [3:0] plan_limit [MAX_TILES];
  bit   make_pending = 1'b0;

  initial begin
    forever begin
      wait (make_pending);
      for (int t = 0; t < num_tiles; t++) begin
        make_tile(t, plan_kind[t], plan_drop[t], plan_beats[t], plan_enable[t], plan_limit[t]);
      end
      make_pending = 1'b0;
    end
  end

  task automatic plan(input int t, input int kind, input bit drop, input int beats, input bit enable,
                      input logic [3:0] limit);
    plan_kind[t] = kind;
    plan_drop[t] = drop;
    plan_beats[t] = beats;
    plan_enable[t] = enable;
    plan_limit[t] = limit;
  endtask

  task automatic make_tiles(input int count);
    num_tiles = count;
    make_pending = 1'b1;
    wait (!make_pending);
  endtask

  // Traffic settings
  bit running;
  int beat_gap_pct;
  int cout_pop_pct;
  int meta_pop_pct;
  int cycle;
  int errors;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Tile-in source
  int tin_credits;
  int send_tile;
  int send_beat;
  int first_beat_cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      tin_credits = 0;
    end else if (tin_credit) begin
      tin_credits = tin_credits + 1;
    end
    tin_valid <= 1'b0;
    tin_data <= {8{$urandom}};
    tin_last <= 1'b0;
    tin_drop <= $urandom;
    cfg_code_en <= $urandom;
    cfg_max_sectors <= $urandom;
    if (!running) begin
      send_tile = 0;
      send_beat = 0;
    end else if (send_tile < num_tiles && ($urandom % 100) >= beat_gap_pct
                 && (send_beat > 0 || tin_credits > 0)) begin
      if (send_beat == 0) begin
        tin_credits = tin_credits - 1;
        cfg_code_en <= code_en[send_tile];
        cfg_max_sectors <= max_sectors[send_tile];
        if (send_tile == 0) begin
          first_beat_cycle = cycle;
        end
      end
      tin_valid <= 1'b1;
      tin_data <= beat[send_tile][send_beat];
      tin_addr <= index[send_tile];
      if (send_beat == beat_count[send_tile] - 1) begin
        tin_last <= 1'b1;
        tin_drop <= dropped[send_tile];
        send_tile = send_tile + 1;
        send_beat = 0;
      end else begin
        send_beat = send_beat + 1;
      end
    end
    if (tin_credits > 4) begin
      $display("ERROR cycle %0d: more than 4 tile-in credits", cycle);
      errors = errors + 1;
    end
  end

  // Top buffer models
  int cout_count;
  int meta_count;

  always @(posedge clk) begin
    cout_credit <= 1'b0;
    meta_credit <= 1'b0;
    if (!rst_n) begin
      cout_count = 0;
      meta_count = 0;
    end else begin
      if (cout_count > 0 && ($urandom % 100) < cout_pop_pct) begin
        cout_count = cout_count - 1;
        cout_credit <= 1'b1;
      end
      if (meta_count > 0 && ($urandom % 100) < meta_pop_pct) begin
        meta_count = meta_count - 1;
        meta_credit <= 1'b1;
      end
      cout_count = cout_count + int'(cout_valid);
      meta_count = meta_count + int'(meta_valid);
      if (cout_count > COUT_ENTRIES || meta_count > META_ENTRIES) begin
        $display("ERROR cycle %0d: top buffer overflow (coded-out %0d, records %0d)", cycle, cout_count,
                 meta_count);
        errors = errors + 1;
      end
    end
  end

  // Output checks
  int check_tile;
  int check_sector;
  int record_tile;
  int tiles_sent;
  int sectors_checked;
  int coded_sent;
  int records_checked;
  int last_sector_cycle;
  int finished_cycle [MAX_TILES];
  bit last_valid;
  bit pin_was_low;
  bit pin_low_now;
  int edge_number;

  function automatic int next_good(input int t);
    int n;
    n = t;
    while (n < num_tiles && dropped[n]) begin
      n = n + 1;
    end
    return n;
  endfunction

  always @(posedge clk) begin
    if (pin_was_low && (tin_credit || cout_valid || meta_valid || stat_tile_valid)) begin
      $display("ERROR cycle %0d: port valid or credit after an edge in reset", cycle);
      errors = errors + 1;
    end
    pin_low_now = !rst_n;
    if (dut.u_egress.desc_count > 4'd8) begin
      $display("ERROR cycle %0d: descriptor FIFO overflow in the egress", cycle);
      errors = errors + 1;
    end
    if (scan_out !== 8'd0) begin
      $display("ERROR cycle %0d: scan_out not tied low", cycle);
      errors = errors + 1;
    end
    if (cout_valid && last_valid) begin
      $display("ERROR cycle %0d: cout_valid in two consecutive cycles", cycle);
      errors = errors + 1;
    end

    // Edges are numbered from the first that samples rst_n high (edge 0), and cout_valid seen now was set by
    // the previous edge.
    if (rst_n && pin_was_low) begin
      edge_number = 0;
    end else begin
      edge_number = edge_number + 1;
    end
    if (cout_valid && (edge_number - 1) % 2 != ((phase == 1'b0) ? 1 : 0)) begin
      $display("ERROR cycle %0d: cout_valid after edge %0d from reset, with cfg_phase %0d", cycle, edge_number - 1,
               phase);
      errors = errors + 1;
    end
    pin_was_low = pin_low_now;
    last_valid = cout_valid;
    if (stat_tile_valid !== (cout_valid && cout_last)) begin
      $display("ERROR cycle %0d: status pulse not with the last sector", cycle);
      errors = errors + 1;
    end
    if (cout_valid) begin
      check_tile = next_good(check_tile);
      if (check_tile >= num_tiles) begin
        $display("ERROR cycle %0d: sector %h with no tile expected", cycle, cout_addr);
        errors = errors + 1;
      end else begin
        if (cout_addr !== {index[check_tile], 4'(check_sector)}
            || cout_last !== (check_sector == sectors_of(code[check_tile]) - 1)
            || cout_data !== sector[check_tile][check_sector]) begin
          $display("ERROR cycle %0d: tile %0d sector %0d mismatch: addr %h last %b, expected addr %h code %0d",
                   cycle, check_tile, check_sector, cout_addr, cout_last, {index[check_tile], 4'(check_sector)},
                   code[check_tile]);
          errors = errors + 1;
        end
        if (stat_tile_valid && (stat_tile_raw !== (code[check_tile] == 4'd0)
                                || stat_tile_sectors !== 5'(sectors_of(code[check_tile])))) begin
          $display("ERROR cycle %0d: tile %0d status raw %b sectors %0d", cycle, check_tile, stat_tile_raw,
                   stat_tile_sectors);
          errors = errors + 1;
        end
        sectors_checked = sectors_checked + 1;
        if (check_sector == sectors_of(code[check_tile]) - 1) begin
          finished_cycle[check_tile] = cycle;
          last_sector_cycle = cycle;
          tiles_sent = tiles_sent + 1;
          coded_sent = coded_sent + int'(code[check_tile] != 4'd0);
          check_tile = check_tile + 1;
          check_sector = 0;
        end else begin
          check_sector = check_sector + 1;
        end
      end
    end
    if (meta_valid) begin
      record_tile = next_good(record_tile);
      if (record_tile >= num_tiles) begin
        $display("ERROR cycle %0d: record %h with no tile expected", cycle, meta_data);
        errors = errors + 1;
      end else begin
        if (meta_data !== {code[record_tile], index[record_tile]}) begin
          $display("ERROR cycle %0d: record %h, expected %h", cycle, meta_data,
                   {code[record_tile], index[record_tile]});
          errors = errors + 1;
        end
        if (record_tile >= check_tile || finished_cycle[record_tile] >= cycle) begin
          $display("ERROR cycle %0d: record of tile %0d before its last sector", cycle, record_tile);
          errors = errors + 1;
        end
        record_tile = record_tile + 1;
        records_checked = records_checked + 1;
      end
    end
  end

  task automatic start_phase();
    check_tile = 0;
    check_sector = 0;
    record_tile = 0;
    tiles_sent = 0;
    sectors_checked = 0;
    coded_sent = 0;
    records_checked = 0;
    running <= 1'b1;
  endtask

  task automatic wait_phase(input int limit);
    int waited;
    waited = 0;
    while (next_good(record_tile) < num_tiles && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (next_good(record_tile) < num_tiles) begin
      $display("ERROR: phase stalled with %0d sectors of tile %0d and %0d records seen", check_sector, check_tile,
               record_tile);
      errors = errors + 1;
    end
    repeat (8) @(posedge clk);
    running <= 1'b0;
    @(posedge clk);
    $display("phase: %0d tiles (%0d coded) and %0d sectors checked, %0d records", tiles_sent, coded_sent,
             sectors_checked, records_checked);
  endtask

  // The reset pin changes at the falling edge, away from the edge that samples it, to avoid a race with
  // the simulator's ordering of the initial block against the clocked logic.
  task automatic reset_for(input int cycles);
    @(negedge clk);
    reset_now(cycles);
  endtask

  // Called at a falling edge
  task automatic reset_now(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  int good;
  int raw;

  initial begin
    errors = 0;
    cycle = 0;
    running = 1'b0;
    reset_for(8);

    // Directed tiles with gaps and slow buffers
    beat_gap_pct = 20;
    cout_pop_pct = 50;
    meta_pop_pct = 50;
    plan(0, 0, 0, 16, 1, 4'd15);
    plan(1, 1, 0, 16, 1, 4'd15);
    plan(2, 2, 0, 16, 1, 4'd15);
    plan(3, 0, 0, 5, 1, 4'd15);
    plan(4, 3, 0, 16, 1, 4'd15);
    plan(5, 1, 0, 16, 0, 4'd15);
    plan(6, 1, 0, 16, 1, 4'd3);
    plan(7, 5, 0, 16, 1, 4'd15);
    plan(8, 4, 0, 16, 1, 4'd15);
    plan(9, 1, 1, 16, 1, 4'd15);
    plan(10, 0, 0, 20, 1, 4'd15);
    plan(11, 0, 0, 16, 1, 4'd2);
    plan(12, 1, 0, 16, 1, 4'd15);
    make_tiles(13);
    good = 0;
    raw = 0;
    for (int t = 0; t < num_tiles; t++) begin
      if (!dropped[t]) begin
        good = good + 1;
        raw = raw + int'(code[t] == 4'd0);
      end
    end
    $display("directed: %0d tiles, %0d good of which %0d raw", num_tiles, good, raw);
    start_phase();
    wait_phase(20000);

    // Sustained stream, beats back to back and buffers draining every cycle
    beat_gap_pct = 0;
    cout_pop_pct = 100;
    meta_pop_pct = 100;
    for (int t = 0; t < 48; t++) begin
      plan(t, (t < 16) ? 1 : ((t < 32) ? 2 : int'($urandom % 6)), 0, 16, 1, 4'd15);
    end
    make_tiles(48);
    start_phase();
    wait_phase(20000);
    $display("sustained: %0d tiles from first beat to last sector in %0d cycles, %0d cycles between the first and last tile's last sectors",
             num_tiles, last_sector_cycle - first_beat_cycle + 1, finished_cycle[num_tiles - 1] - finished_cycle[0]);
    if (finished_cycle[num_tiles - 1] - finished_cycle[0] > 32 * (num_tiles - 1)) begin
      $display("ERROR: slower than one tile every 32 cycles");
      errors = errors + 1;
    end

    // Top buffers stalled while tiles keep coming, so every slot and queue fills
    beat_gap_pct = 0;
    cout_pop_pct = 0;
    meta_pop_pct = 0;
    for (int t = 0; t < 30; t++) begin
      plan(t, int'($urandom % 6), 0, 16, 1, 4'd15);
    end
    make_tiles(30);
    start_phase();
    repeat (1000) @(posedge clk);
    $display("stalled: %0d tiles out, %0d descriptors queued in the egress", tiles_sent, dut.u_egress.desc_count);
    cout_pop_pct = 100;
    repeat (1000) @(posedge clk);
    meta_pop_pct = 100;
    wait_phase(20000);

    // Reset in mid-traffic, then traffic again
    beat_gap_pct = 10;
    cout_pop_pct = 60;
    meta_pop_pct = 60;
    for (int t = 0; t < 20; t++) begin
      plan(t, int'($urandom % 6), ($urandom % 8) == 0, 16, 1, 4'd15);
    end
    make_tiles(20);
    start_phase();
    repeat (150) @(posedge clk);

    // The pin falls just before the edge that would raise cout_valid with cout_last and stat_tile_valid.
    do begin
      @(negedge clk);
    end while (!(dut.u_egress.sector_valid && dut.u_egress.sector_last));
    running <= 1'b0;
    reset_now(8);
    make_tiles(20);
    start_phase();
    repeat (100) @(posedge clk);

    // Then just before the edge that would raise meta_valid
    do begin
      @(negedge clk);
    end while (!dut.u_meta.send_go);
    running <= 1'b0;
    reset_now(8);
    for (int t = 0; t < 20; t++) begin
      plan(t, int'($urandom % 6), ($urandom % 8) == 0, 16, 1, 4'($urandom));
    end
    make_tiles(20);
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
