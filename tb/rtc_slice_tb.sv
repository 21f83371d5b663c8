`timescale 1ns / 1ps
// Self-checking testbench of one rtc_slice; the bench plays the top on every port
module rtc_slice_tb;
  import rtc_ref_pkg::*;

  localparam int MAX_TILES = 1024;
  localparam int MAX_BEATS = 40;
  localparam int TIN_SLOTS = 4;
  localparam int COUT_ENTRIES = 3;
  localparam int META_ENTRIES = 2;
  localparam int MAX_UNFINISHED = 8;
  localparam int RESET_EDGES = 8;
  localparam int MAX_ERRORS = 20;
  localparam int STALL_LIMIT = 5000;
  localparam int VECTOR_WORDS = 4096;
  localparam int RATE_PERIOD = 32;
  localparam int RATE_PHASE = 40;
  localparam int RATE_WARMUP = 8;
  localparam int BURST_SETTLE = 400;

  // A sector presented after edge E is accepted by the top at E+2 at the
  // earliest, with its credit on the wire after that edge. Records get the same.
  localparam int COUT_RETURN = 2;
  localparam int META_RETURN = 2;

  // Clock
  logic clk = 1'b0;
  real  period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Device under test
  logic         rst_n = 1'b0;
  logic         tin_valid = 1'b0;
  logic [255:0] tin_data = '0;
  logic [27:0]  tin_addr = '0;
  logic         tin_last = 1'b0;
  logic         tin_drop = 1'b0;
  logic         tin_credit;
  logic         cout_valid;
  logic [255:0] cout_data;
  logic [31:0]  cout_addr;
  logic         cout_last;
  logic         cout_credit = 1'b0;
  logic         meta_valid;
  logic [31:0]  meta_data;
  logic         meta_credit = 1'b0;
  logic         cfg_code_en = 1'b1;
  logic [3:0]   cfg_max_sectors = 4'd15;
  logic         cfg_phase = 1'b0;
  logic         stat_tile_valid;
  logic         stat_tile_raw;
  logic [4:0]   stat_tile_sectors;
  logic [7:0]   scan_out;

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
    .cfg_phase         (cfg_phase),
    .stat_tile_valid   (stat_tile_valid),
    .stat_tile_raw     (stat_tile_raw),
    .stat_tile_sectors (stat_tile_sectors),
    .scan_en           (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  // Test settings
  string test_name;
  int    seed = 1;
  int    phase = 0;
  int    gap_percent = 0;
  int    cout_delay_max = 0;
  int    meta_delay_max = 0;
  int    stall_per_mille = 0;
  int    stall_length_max = 0;
  bit    scramble_cfg = 0;
  bit    rate_mode = 0;
  bit    trace = 0;

  // Tile table, in the order the tiles are sent
  logic [255:0] tile_beats [MAX_TILES][16];
  logic [255:0] tile_expect [MAX_TILES][16];
  logic [3:0]   tile_code [MAX_TILES];
  logic [27:0]  tile_index [MAX_TILES];
  int           tile_length [MAX_TILES];
  bit           tile_drop [MAX_TILES];
  bit           tile_code_en [MAX_TILES];
  logic [3:0]   tile_max_sectors [MAX_TILES];
  longint       tile_offer [MAX_TILES];
  longint       tile_start [MAX_TILES];
  longint       tile_done [MAX_TILES];
  int           tile_count = 0;

  // Bench state
  longint cycle = 0;
  longint last_progress = 0;
  int     errors = 0;
  bit     started = 0;
  int     low_edges = 0;
  logic   reset_pin = 1'b0;

  int     send_queue [$];
  int     sending = -1;
  int     sending_beat = 0;
  int     tin_credits = 0;
  int     unfinished = 0;
  int     late_offers = 0;

  int          cout_queue [$];
  int          meta_queue [$];
  int          stat_queue [$];
  int          cout_sector = 0;
  bit          cout_valid_before = 0;
  int          cout_outstanding = 0;
  int          meta_outstanding = 0;
  longint      cout_due [$];
  longint      meta_due [$];
  logic [31:0] cout_held_addr [$];
  logic [255:0] cout_held_data [$];
  logic [31:0] meta_held [$];
  longint      stall_until = 0;
  bit          cout_hold = 0;
  longint      last_sector_cycle = -1;
  longint      last_record_cycle = -1;

  longint release_cycle = 0;
  int     initial_credits = 0;
  longint credit_burst_cycle = 0;

  int     tiles_finished = 0;
  int     records_seen = 0;
  int     sectors_seen = 0;
  int     drops_sent = 0;
  int     resets_applied = 0;
  int     unfinished_peak = 0;
  int     cout_full_edges = 0;
  int     meta_full_edges = 0;
  int     slot_resets = 0;
  int     busy_resets = 0;

  // Memory model of what the top writes, in acceptance order
  logic [255:0] memory [logic [31:0]];
  logic [3:0]   memory_code [logic [27:0]];
  int           last_version [logic [27:0]];
  bit           index_lost [logic [27:0]];

  // Reporting
  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d test %s: %s", cycle, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("%0d errors, stopping", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Tile construction
  function automatic logic [15:0] random_fp16();
    logic [15:0] value;
    value = 16'(rng_next());
    if (value[14:10] == 5'd31) begin
      value[14] = 1'b0;
    end
    return value;
  endfunction

  function automatic int add_tile(input int kind, input logic [27:0] index, input bit code_en,
                                  input logic [3:0] max_sectors);
    logic [255:0] beats [16];
    logic [255:0] sectors [16];
    logic [3:0] code;
    int id;

    case (kind)
      0: flat_tile(random_fp16(), random_fp16(), random_fp16(), random_fp16(), beats);
      1: random_tile(beats);
      2: tile_with_sectors(rng_range(3, 15), beats);
      3: tile_with_sectors(rng_range(16, 17), beats);
      4: special_tile(rng_range(3, 14), (rng_range(0, 2) == 0) ? FP16_NAN :
                      (rng_range(0, 1) == 0) ? FP16_INF : FP16_NEG_INF, beats);
      5: gradient_tile(beats);
      6: uniform_tile(5, 11, beats);
      7: noise_tile(beats);
      8: tile_with_sectors(15, beats);
      default: flat_tile(16'h3266, 16'h3666, 16'h38CD, 16'h3C00, beats);
    endcase
    encode_tile(beats, code_en, max_sectors, sectors, code);

    id = tile_count;
    tile_count++;
    tile_beats[id] = beats;
    tile_expect[id] = sectors;
    tile_code[id] = code;
    tile_index[id] = index;
    tile_length[id] = 16;
    tile_drop[id] = 0;
    tile_code_en[id] = code_en;
    tile_max_sectors[id] = max_sectors;
    tile_offer[id] = 0;
    tile_start[id] = -1;
    tile_done[id] = -1;
    send_queue.push_back(id);
    return id;
  endfunction

  function automatic int random_kind();
    int pick;
    pick = rng_range(0, 99);
    if (pick < 12) return 0;
    if (pick < 40) return 1;
    if (pick < 65) return 2;
    if (pick < 75) return 3;
    if (pick < 85) return 4;
    if (pick < 90) return 5;
    if (pick < 95) return 6;
    return 7;
  endfunction

  function automatic void random_config(output bit code_en, output logic [3:0] max_sectors);
    code_en = rng_range(0, 9) != 0;
    max_sectors = (rng_range(0, 9) < 7) ? 4'd15 : 4'(rng_range(0, 15));
  endfunction

  function automatic void add_random_tiles(input int count, input int drop_percent);
    bit code_en;
    logic [3:0] max_sectors;
    int id;
    for (int n = 0; n < count; n++) begin
      random_config(code_en, max_sectors);
      id = add_tile(random_kind(), 28'(rng_next()), code_en, max_sectors);
      if (rng_range(0, 99) < drop_percent) begin
        tile_drop[id] = 1;
        tile_length[id] = (rng_range(0, 4) == 0) ? rng_range(17, MAX_BEATS) : rng_range(1, 16);
      end
    end
  endfunction

  // Vector files from the reference model
  logic [255:0] vectors [VECTOR_WORDS];

  function automatic void add_vector_tiles(input string path);
    logic [255:0] control;
    logic [255:0] beats [16];
    logic [255:0] sectors [16];
    logic [255:0] model_sectors [16];
    logic [3:0] code;
    int id;
    int cases;

    for (int k = 0; k < VECTOR_WORDS; k++) begin
      vectors[k] = '0;
    end
    $readmemh(path, vectors);
    cases = 0;
    while ((cases + 1) * CASE_WORDS <= VECTOR_WORDS && vectors[cases * CASE_WORDS][255:224] == CASE_MAGIC) begin
      control = vectors[cases * CASE_WORDS];
      for (int b = 0; b < 16; b++) begin
        beats[b] = vectors[cases * CASE_WORDS + 1 + b];
        model_sectors[b] = vectors[cases * CASE_WORDS + 17 + b];
      end

      // the reference package must agree with the model before the RTL is judged
      encode_tile(beats, control[4], control[3:0], sectors, code);
      if (code != control[11:8]) begin
        fail($sformatf("%s case %0d: rtc_ref_pkg gives code %0d, the model %0d", path, cases, code, control[11:8]));
      end
      for (int s = 0; s < 16; s++) begin
        if (sectors[s] != model_sectors[s]) begin
          fail($sformatf("%s case %0d sector %0d: rtc_ref_pkg and the model differ", path, cases, s));
        end
      end

      id = add_tile(-1, 28'(cases), control[4], control[3:0]);
      tile_beats[id] = beats;
      tile_expect[id] = model_sectors;
      tile_code[id] = control[11:8];
      cases++;
    end
    if (cases == 0) begin
      fail($sformatf("no cases read from %s", path));
    end
    $display("%0d cases from %s", cases, path);
  endfunction

  // Output checks
  // The slice's port registers clear at the first edge that samples its rst_n
  // low and its logic stays in reset up to the release edge (the first edge that
  // samples rst_n high), so every valid and credit output is 0 after each of
  // those edges.
  task automatic check_reset_outputs(input string edge_name);
    if (cout_valid !== 1'b0 || meta_valid !== 1'b0 || tin_credit !== 1'b0 || stat_tile_valid !== 1'b0) begin
      fail($sformatf("output active after %s (cout_valid %b meta_valid %b tin_credit %b stat_tile_valid %b)",
                     edge_name, cout_valid, meta_valid, tin_credit, stat_tile_valid));
    end
  endtask

  task automatic check_record();
    int id;
    if (meta_valid !== 1'b1) begin
      if (meta_valid !== 1'b0) begin
        fail("meta_valid unknown");
      end
      return;
    end
    last_progress = cycle;
    last_record_cycle = cycle;
    if (trace) begin
      $display("%0d: record %h", cycle, meta_data);
    end
    meta_outstanding++;
    if (meta_outstanding > META_ENTRIES) begin
      fail($sformatf("record sent with no metadata credit (%0d outstanding)", meta_outstanding));
    end
    meta_due.push_back(cycle + longint'(META_RETURN + rng_range(0, meta_delay_max)));
    meta_held.push_back(meta_data);
    if (meta_queue.size() == 0) begin
      fail($sformatf("record %h with no tile whose last sector was sent in an earlier cycle", meta_data));
      return;
    end
    id = meta_queue.pop_front();
    if (meta_data !== {tile_code[id], tile_index[id]}) begin
      fail($sformatf("tile %0d record %h, expected %h", id, meta_data, {tile_code[id], tile_index[id]}));
    end
    records_seen++;
  endtask

  task automatic check_sector();
    int id;
    int count;
    logic [31:0] expected_addr;
    if (cout_valid !== 1'b1) begin
      if (cout_valid !== 1'b0) begin
        fail("cout_valid unknown");
      end
      return;
    end
    last_progress = cycle;
    last_sector_cycle = cycle;
    if (trace) begin
      $display("%0d: sector %h last %b", cycle, cout_addr, cout_last);
    end
    if (cout_valid_before) begin
      fail("cout_valid high in two consecutive cycles");
    end

    // edge 0 is the release edge; phase 0 sends after odd edges, phase 1 after even ones
    if (int'((cycle - release_cycle) % 2) != 1 - phase) begin
      fail($sformatf("cout_valid after edge %0d from release, outside the slots of cfg_phase %0d",
                     cycle - release_cycle, phase));
    end

    cout_outstanding++;
    if (cout_outstanding > COUT_ENTRIES) begin
      fail($sformatf("sector sent with no coded-out credit (%0d outstanding)", cout_outstanding));
    end
    cout_due.push_back(cycle + longint'(COUT_RETURN + rng_range(0, cout_delay_max)));
    cout_held_addr.push_back(cout_addr);
    cout_held_data.push_back(cout_data);
    sectors_seen++;
    if (cout_queue.size() == 0) begin
      fail($sformatf("sector at %h with no tile in flight", cout_addr));
      return;
    end

    id = cout_queue[0];
    count = tile_sectors(tile_code[id]);
    expected_addr = {tile_index[id], 4'(cout_sector)};
    if (cout_addr !== expected_addr) begin
      fail($sformatf("tile %0d sector %0d: cout_addr %h, expected %h", id, cout_sector, cout_addr, expected_addr));
    end
    if (cout_data !== tile_expect[id][cout_sector]) begin
      fail($sformatf("tile %0d (code %0d) sector %0d: cout_data\n  got      %h\n  expected %h",
                     id, tile_code[id], cout_sector, cout_data, tile_expect[id][cout_sector]));
    end
    if (cout_last !== (cout_sector == count - 1)) begin
      fail($sformatf("tile %0d sector %0d of %0d: cout_last %b", id, cout_sector, count, cout_last));
    end

    cout_sector++;
    if (cout_sector == count) begin
      void'(cout_queue.pop_front());
      meta_queue.push_back(id);
      stat_queue.push_back(id);
      tile_done[id] = cycle;
      tiles_finished++;
      cout_sector = 0;
    end
  endtask

  task automatic check_status();
    int id;
    if (stat_tile_valid !== 1'b1) begin
      if (stat_tile_valid !== 1'b0) begin
        fail("stat_tile_valid unknown");
      end
      return;
    end
    if (stat_queue.size() == 0) begin
      fail("stat_tile_valid with no tile whose last sector was sent");
      return;
    end
    id = stat_queue.pop_front();
    if (trace) begin
      $display("%0d: status of tile %0d, raw %b sectors %0d, last sector after edge %0d", cycle, id, stat_tile_raw,
               stat_tile_sectors, tile_done[id]);
    end
    if (stat_tile_raw !== (tile_code[id] == 4'd0) || stat_tile_sectors !== 5'(tile_sectors(tile_code[id]))) begin
      fail($sformatf("tile %0d status raw %b sectors %0d, expected raw %b sectors %0d", id, stat_tile_raw,
                     stat_tile_sectors, tile_code[id] == 4'd0, tile_sectors(tile_code[id])));
    end
  endtask

  // The slice pulses tin_credit once a cycle after the four edges that follow
  // the release edge, and afterwards once for each slot that frees.
  task automatic check_tile_credit();
    bit in_burst;
    in_burst = cycle > release_cycle && cycle <= release_cycle + longint'(TIN_SLOTS);
    if (in_burst && tin_credit !== 1'b1) begin
      fail($sformatf("no tile-in credit after edge %0d from release, expected the four after edges 1 to 4",
                     cycle - release_cycle));
    end
    if (tin_credit !== 1'b1) begin
      if (tin_credit !== 1'b0) begin
        fail("tin_credit unknown");
      end
      return;
    end
    tin_credits++;
    if (tin_credits > TIN_SLOTS) begin
      fail($sformatf("tin_credit raises the count to %0d slots", tin_credits));
    end
    if (initial_credits < TIN_SLOTS) begin
      if (initial_credits > 0 && cycle != credit_burst_cycle + longint'(initial_credits)) begin
        fail("the four tile-in credits after reset are not on consecutive cycles");
      end
      if (initial_credits == 0) begin
        credit_burst_cycle = cycle;
        if (cycle != release_cycle + 1) begin
          fail($sformatf("first tile-in credit after edge %0d from release, expected edge 1",
                         cycle - release_cycle));
        end
      end
      initial_credits++;
    end
  endtask

  // Top's side of the credits. A credit marks the entry's acceptance at the
  // top's port, which is when the memory model takes it.
  task automatic return_credits();
    logic [31:0] record;
    cout_credit = 1'b0;
    meta_credit = 1'b0;
    if (stall_per_mille > 0 && cycle >= stall_until && rng_range(0, 999) < stall_per_mille) begin
      stall_until = cycle + longint'(rng_range(1, stall_length_max));
    end
    if (cycle < stall_until) begin
      return;
    end
    if (!cout_hold && cout_due.size() > 0 && cout_due[0] <= cycle) begin
      void'(cout_due.pop_front());
      memory[cout_held_addr.pop_front()] = cout_held_data.pop_front();
      cout_credit = 1'b1;
      cout_outstanding--;
    end
    if (meta_due.size() > 0 && meta_due[0] <= cycle) begin
      void'(meta_due.pop_front());
      record = meta_held.pop_front();
      memory_code[record[27:0]] = record[31:28];
      meta_credit = 1'b1;
      meta_outstanding--;
      unfinished--;
    end
  endtask

  // Tile-in driver. Between beats every tile-in field but tin_valid is random,
  // because the slice must qualify all of them with tin_valid.
  task automatic drive_idle_tin();
    tin_valid = 1'b0;
    tin_data = rng_word();
    tin_addr = 28'(rng_next());
    tin_last = 1'(rng_next());
    tin_drop = 1'(rng_next());
  endtask

  task automatic drive_tiles();
    int id;
    bit last;

    drive_idle_tin();
    if (scramble_cfg) begin
      cfg_code_en = 1'(rng_next());
      cfg_max_sectors = 4'(rng_next());
    end

    if (sending < 0 && send_queue.size() > 0) begin
      id = send_queue[0];
      if (rate_mode && cycle == tile_offer[id] && (tin_credits == 0 || unfinished >= MAX_UNFINISHED)) begin
        late_offers++;
      end
      if (cycle >= tile_offer[id] && tin_credits > 0 && unfinished < MAX_UNFINISHED) begin
        void'(send_queue.pop_front());
        sending = id;
        sending_beat = 0;
        tin_credits--;
        unfinished++;
        if (unfinished > unfinished_peak) begin
          unfinished_peak = unfinished;
        end
        if (!tile_drop[id]) begin
          cout_queue.push_back(id);
          last_version[tile_index[id]] = id;
          if (index_lost.exists(tile_index[id])) begin
            index_lost.delete(tile_index[id]);
          end
        end
      end
    end

    if (sending >= 0 && (sending_beat == 0 || rng_range(0, 99) >= gap_percent)) begin
      id = sending;
      if (trace) begin
        $display("%0d: tile %0d beat %0d of %0d index %h%s", cycle, id, sending_beat, tile_length[id],
                 tile_index[id], tile_drop[id] ? " drop" : "");
      end
      if (sending_beat == 0) begin
        tile_start[id] = cycle;
      end
      last = sending_beat == tile_length[id] - 1;
      tin_valid = 1'b1;
      tin_data = (sending_beat < 16) ? tile_beats[id][sending_beat] : rng_word();
      tin_addr = tile_index[id];
      tin_last = last;
      tin_drop = last && tile_drop[id];
      if (sending_beat == 0) begin
        cfg_code_en = tile_code_en[id];
        cfg_max_sectors = tile_max_sectors[id];
      end
      last_progress = cycle;
      sending_beat++;
      if (last) begin
        sending = -1;
        if (tile_drop[id]) begin
          unfinished--;
          drops_sent++;
        end
      end
    end
  endtask

  // Reset of the top's side: whatever was in flight in the slice or held in
  // the top's buffers is lost
  task automatic enter_reset();
    int id;
    int rest;

    if (int'((cycle - release_cycle) % 2) == 1 - phase && cout_queue.size() > 0 && cout_outstanding < COUT_ENTRIES) begin
      slot_resets++;
    end

    // the inputs still hold what the first low edge sampled
    if (tin_valid === 1'b1 || cout_credit === 1'b1 || meta_credit === 1'b1) begin
      busy_resets++;
    end

    // The crossbar's remaining beats of a cut tile come back as a short tile, dropped
    if (sending >= 0) begin
      rest = tile_length[sending] - sending_beat;
      if (sending_beat > 0 && tile_count < MAX_TILES) begin
        id = tile_count;
        tile_count++;
        for (int b = 0; b < 16; b++) begin
          tile_beats[id][b] = (b < rest && sending_beat + b < 16) ? tile_beats[sending][sending_beat + b] : '0;
          tile_expect[id][b] = '0;
        end
        tile_code[id] = 4'd0;
        tile_index[id] = tile_index[sending];
        tile_length[id] = rest;
        tile_drop[id] = 1;
        tile_code_en[id] = tile_code_en[sending];
        tile_max_sectors[id] = tile_max_sectors[sending];
        tile_offer[id] = 0;
        tile_start[id] = -1;
        tile_done[id] = -1;
        send_queue.push_front(id);
      end
      sending = -1;
    end

    foreach (cout_queue[k]) begin
      index_lost[tile_index[cout_queue[k]]] = 1;
    end
    foreach (meta_queue[k]) begin
      index_lost[tile_index[meta_queue[k]]] = 1;
    end
    foreach (cout_held_addr[k]) begin
      index_lost[cout_held_addr[k][31:4]] = 1;
    end
    foreach (meta_held[k]) begin
      index_lost[meta_held[k][27:0]] = 1;
    end
    cout_queue.delete();
    meta_queue.delete();
    stat_queue.delete();
    cout_due.delete();
    meta_due.delete();
    cout_held_addr.delete();
    cout_held_data.delete();
    meta_held.delete();
    cout_sector = 0;
    cout_valid_before = 0;
    cout_outstanding = 0;
    meta_outstanding = 0;
    tin_credits = 0;
    unfinished = 0;
    initial_credits = 0;
    stall_until = 0;
  endtask

  // Every cycle, at the falling edge. The outputs seen here are those after the
  // rising edge numbered cycle, and every input driven here is sampled at the
  // next rising edge, so no input changes at an edge that the design samples.
  always @(negedge clk) begin
    cycle++;

    if (rst_n !== 1'b1) begin
      low_edges++;
      if (trace && low_edges == 1) begin
        $display("%0d: first edge with rst_n low", cycle);
      end
      if (low_edges == 1 && started) begin
        enter_reset();
      end
      check_reset_outputs($sformatf("reset edge %0d", low_edges));

      // the top's port registers are in reset too
      drive_idle_tin();
      tin_last = 1'b0;
      tin_drop = 1'b0;
      cout_credit = 1'b0;
      meta_credit = 1'b0;
    end else begin
      if (low_edges > 0) begin
        release_cycle = cycle;
        if (trace) begin
          $display("%0d: release edge", cycle);
        end
        started = 1;
        low_edges = 0;
        last_progress = cycle;
        check_reset_outputs("the release edge");
      end else if (started) begin
        check_record();
        check_sector();
        check_status();
        check_tile_credit();
        cout_valid_before = cout_valid === 1'b1;
        if (cout_outstanding == COUT_ENTRIES) begin
          cout_full_edges++;
        end
        if (meta_outstanding == META_ENTRIES) begin
          meta_full_edges++;
        end
      end
      if (initial_credits < TIN_SLOTS && cycle > release_cycle + 32) begin
        fail("no tile-in credits within 32 cycles of reset");
        initial_credits = TIN_SLOTS;
      end
      return_credits();
      drive_tiles();
    end

    if (started && rst_n === 1'b1 && cycle - last_progress > longint'(STALL_LIMIT)) begin
      $display("ERROR cycle %0d test %s: watchdog, nothing moved for %0d cycles (%0d tiles to send, %0d awaiting sectors, %0d awaiting records)",
               cycle, test_name, STALL_LIMIT, send_queue.size(), cout_queue.size(), meta_queue.size());
      $display("BENCH FAIL");
      $finish;
    end

    rst_n = reset_pin;
  end

  // Sequencing runs at the rising edges and leaves the pins to the falling-edge
  // process. With at_once set, the next rising edge is the first to sample
  // rst_n low, else the one after it.
  task automatic apply_reset(input int length = RESET_EDGES, input bit at_once = 0);
    if (!at_once) begin
      @(posedge clk);
    end
    reset_pin = 1'b0;
    repeat (length) @(posedge clk);
    reset_pin = 1'b1;
    resets_applied++;
  endtask

  function automatic bit all_done();
    return send_queue.size() == 0 && sending < 0 && cout_queue.size() == 0 && meta_queue.size() == 0
           && stat_queue.size() == 0 && tin_credits == TIN_SLOTS && cout_outstanding == 0
           && meta_outstanding == 0;
  endfunction

  task automatic wait_done();
    while (!all_done()) begin
      @(posedge clk);
    end
    // nothing more may come out
    repeat (200) @(posedge clk);
  endtask

  task automatic check_memory();
    logic [27:0] index;
    logic [255:0] sectors [16];
    logic [255:0] beats [16];
    int id;
    int checked;
    bit ok;

    checked = 0;
    if (last_version.first(index) != 0) begin
      do begin
        id = last_version[index];
        if (!index_lost.exists(index)) begin
          checked++;
          if (!memory_code.exists(index) || memory_code[index] !== tile_code[id]) begin
            fail($sformatf("memory index %h: no record of its last version (tile %0d)", index, id));
          end else begin
            for (int s = 0; s < 16; s++) begin
              sectors[s] = (s < tile_sectors(tile_code[id]) && memory.exists({index, 4'(s)})) ? memory[{index, 4'(s)}] : '0;
            end
            decode_tile(sectors, tile_code[id], beats, ok);
            if (!ok || beats != tile_beats[id]) begin
              fail($sformatf("memory index %h does not decode to its last version (tile %0d)", index, id));
            end
          end
        end
      end while (last_version.next(index) != 0);
    end
    $display("memory model: %0d indices hold their last version", checked);
  endtask

  task automatic finish();
    check_memory();
    if (tiles_finished == 0) begin
      fail("no tile was finished");
    end
    $display("test %s seed %0d cfg_phase %0d: %0d tiles sent, %0d dropped, %0d finished, %0d sectors, %0d records, %0d resets, %0d cycles",
             test_name, seed, phase, tile_count, drops_sent, tiles_finished, sectors_seen, records_seen,
             resets_applied, cycle);
    $display("peak of %0d unfinished tiles, %0d edges with no coded-out credit, %0d with no metadata credit",
             unfinished_peak, cout_full_edges, meta_full_edges);
    $display("%0d resets at a sending slot with a sector waiting, %0d with a beat or credit at the first low edge",
             slot_resets, busy_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Rate run: a tile every 32 cycles in parts of one kind, then tiles back to
  // back, with credits returned as early as the top can. The back-to-back part
  // starts after a pause because its write bursts delay the reads of tiles
  // still in the slice.
  task automatic run_rate();
    int kinds [8] = '{1, 8, 3, 4, 2, 0, 1, 1};
    string names [8] = '{"random", "15 sectors", "raw by size", "NaN or infinity", "CODE_EN 0", "flat", "random",
                         "back to back"};
    int id;
    int paced;
    int saturated;
    longint first;
    longint worst_early;
    longint worst_late;
    longint latency;
    real per_tile;
    real per_tile_saturated;

    for (int part = 0; part < 8; part++) begin
      for (int n = 0; n < RATE_PHASE; n++) begin
        id = add_tile(kinds[part], 28'(tile_count), part != 4, 4'd15);
        tile_offer[id] = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    end
    paced = 7 * RATE_PHASE;
    saturated = RATE_PHASE;
    apply_reset();
    while (tin_credits < TIN_SLOTS) begin
      @(posedge clk);
    end
    first = cycle + 2;
    for (int k = 0; k < tile_count; k++) begin
      tile_offer[k] = first + RATE_PERIOD * ((k < paced) ? k : paced + 8);
    end
    wait_done();

    // steady state from the warm-up on, and latency growth inside each paced part
    per_tile = real'(tile_done[paced - 1] - tile_done[RATE_WARMUP]) / real'(paced - 1 - RATE_WARMUP);
    per_tile_saturated = real'(tile_done[tile_count - 1] - tile_done[paced + RATE_WARMUP])
                         / real'(saturated - 1 - RATE_WARMUP);
    $display("FIGURE slice_cycles_per_tile %0.2f", per_tile);
    $display("FIGURE cycles %0d", cycle);
    $display("back to back: %0.2f cycles per tile", per_tile_saturated);
    for (int part = 0; part < 7; part++) begin
      worst_early = 0;
      worst_late = 0;
      for (int n = RATE_WARMUP; n < RATE_PHASE; n++) begin
        id = part * RATE_PHASE + n;
        latency = tile_done[id] - tile_offer[id];
        if (n < RATE_PHASE / 2 && latency > worst_early) worst_early = latency;
        if (n >= RATE_PHASE / 2 && latency > worst_late) worst_late = latency;
      end
      $display("part %0d (%s): worst latency %0d cycles in the first half, %0d in the second", part,
               names[part], worst_early, worst_late);
      if (worst_late > worst_early + 8) begin
        fail($sformatf("part %0d: latency grows from %0d to %0d cycles", part, worst_early, worst_late));
      end
    end
    if (late_offers > 0) begin
      fail($sformatf("%0d tiles found no free slot at their 32-cycle offer", late_offers));
    end
    if (per_tile > real'(RATE_PERIOD) + 0.25) begin
      fail($sformatf("%0.2f cycles per tile, above %0d", per_tile, RATE_PERIOD));
    end
    if (per_tile_saturated > real'(RATE_PERIOD) + 0.25) begin
      fail($sformatf("%0.2f cycles per tile back to back, above %0d", per_tile_saturated, RATE_PERIOD));
    end
  endtask

  // Burst behind a stalled coded-out port: eight flat tiles reach the idle
  // slice while the top holds back its coded-out credits. The first tile
  // leaves on the slice's three credits, and once the credits return the
  // other 21 sectors must follow at the full rate, one every other cycle.
  task automatic run_stalled_burst();
    int id;
    int first_tile;
    int held;
    int rest;
    int count;
    longint resume_cycle;
    longint first_sector;
    longint previous;

    stall_per_mille = 0;
    gap_percent = 0;
    cout_delay_max = 0;
    meta_delay_max = 0;
    cout_hold = 1;
    held = sectors_seen;
    first_tile = tile_count;
    rest = -COUT_ENTRIES;
    for (int n = 0; n < MAX_UNFINISHED; n++) begin
      id = add_tile(0, 28'(rng_next()), 1'b1, 4'd15);
      rest += tile_sectors(tile_code[id]);
    end
    while (send_queue.size() > 0 || sending >= 0) begin
      @(posedge clk);
    end
    repeat (BURST_SETTLE) @(posedge clk);
    if (sectors_seen - held != COUT_ENTRIES || tile_done[first_tile] < 0) begin
      fail($sformatf("stalled burst: %0d sectors sent on the slice's credits, expected the first tile's %0d",
                     sectors_seen - held, COUT_ENTRIES));
    end

    cout_hold = 0;
    resume_cycle = cycle;
    held = sectors_seen;
    count = 0;
    first_sector = -1;
    previous = -1;
    while (count < rest && cycle < resume_cycle + longint'(4 * rest)) begin
      @(posedge clk);
      if (sectors_seen - held > count) begin
        count++;
        if (count == 1) begin
          first_sector = last_sector_cycle;
        end else if (last_sector_cycle != previous + 2) begin
          fail($sformatf("stalled burst: sector %0d of %0d after edge %0d, %0d cycles after the one before",
                         count, rest, last_sector_cycle, last_sector_cycle - previous));
        end
        previous = last_sector_cycle;
      end
    end
    if (count < rest) begin
      fail($sformatf("stalled burst: %0d of %0d sectors within %0d cycles of the credits' return", count, rest,
                     4 * rest));
    end
    $display("stalled burst: %0d sectors from %0d to %0d cycles after the credits' return", count,
             first_sector - resume_cycle, previous - resume_cycle);
    wait_done();
  endtask

  task automatic run_same_index();
    logic [27:0] indices [3] = '{28'h0000100, 28'h0000101, 28'hFFFFFFF};
    int kinds [6] = '{8, 3, 4, 0, 2, 7};
    int id;
    for (int n = 0; n < 90; n++) begin
      id = add_tile(kinds[n % 6], indices[(n / 2) % 3], (n % 11) != 5, 4'd15);
    end
    gap_percent = 10;
    cout_delay_max = 6;
    meta_delay_max = 12;
    apply_reset();
    wait_done();
  endtask

  // Resets of the minimum length at random points of the traffic, now and then longer
  function automatic int reset_length();
    return (rng_range(0, 3) == 0) ? rng_range(RESET_EDGES + 1, 3 * RESET_EDGES) : RESET_EDGES;
  endfunction

  // returns at the first rising edge after an output set seen_cycle, or after 2000 edges
  task automatic wait_for_output(ref longint seen_cycle);
    for (int n = 0; n < 2000 && seen_cycle != cycle; n++) begin
      @(posedge clk);
    end
  endtask

  task automatic run_resets(input bit first_cycle);
    int id;
    add_random_tiles(150, 10);
    gap_percent = 15;
    cout_delay_max = 8;
    meta_delay_max = 12;
    apply_reset();
    for (int r = 0; r < (first_cycle ? 6 : 10); r++) begin
      if (first_cycle) begin
        // a tile waits at release, and goes at the first credit
        repeat (rng_range(20, 400)) @(posedge clk);
        apply_reset(reset_length());
        id = add_tile(8, 28'(1000 + r), 1'b1, 4'd15);
        void'(send_queue.pop_back());
        send_queue.push_front(id);
        while (tile_start[id] < 0) begin
          @(posedge clk);
        end
        if (tile_start[id] != credit_burst_cycle) begin
          fail($sformatf("tile waiting at release sent at cycle %0d, first credit at %0d", tile_start[id],
                         credit_burst_cycle));
        end
      end else begin
        repeat (rng_range(30, 600)) @(posedge clk);
        case (rng_range(0, 2))
          // first low edge at the next sending slot after a sector
          0: begin
            wait_for_output(last_sector_cycle);
            apply_reset(reset_length(), 1'b1);
          end
          // first low edge while a record's credit is still out
          1: begin
            wait_for_output(last_record_cycle);
            apply_reset(reset_length(), 1'b1);
          end
          default: apply_reset(reset_length());
        endcase
      end
    end
    wait_done();
  endtask

  // Test selection. cfg_phase is static: it follows the seed unless +phase= sets it.
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = seed % 2;
    end
    cfg_phase = 1'(phase);
    rng_seed(seed);
    trace = $test$plusargs("trace");

    case (test_name)
      "vectors_directed", "vectors_random": begin
        string path;
        if (!$value$plusargs("vectors=%s", path)) begin
          path = (test_name == "vectors_directed") ? "tests/cases/tiles_directed.hex" : "tests/cases/tiles_random.hex";
        end
        add_vector_tiles(path);
        gap_percent = 20;
        cout_delay_max = 5;
        meta_delay_max = 5;
        apply_reset();
        wait_done();
      end
      "random": begin
        add_random_tiles(160, 0);
        gap_percent = 25;
        cout_delay_max = 10;
        meta_delay_max = 20;
        apply_reset();
        wait_done();
      end
      "backpressure": begin
        add_random_tiles(120, 5);
        cout_delay_max = 3;
        meta_delay_max = 3;
        stall_per_mille = 20;
        stall_length_max = 400;
        apply_reset();
        wait_done();
        run_stalled_burst();
      end
      "drop": begin
        add_random_tiles(140, 35);
        gap_percent = 10;
        cout_delay_max = 4;
        meta_delay_max = 4;
        apply_reset();
        wait_done();
      end
      "config": begin
        add_random_tiles(140, 5);
        scramble_cfg = 1;
        gap_percent = 30;
        cout_delay_max = 4;
        meta_delay_max = 4;
        apply_reset();
        wait_done();
      end
      "same_index": run_same_index();
      "workload": begin
        rate_mode = 1;
        run_rate();
      end
      "reset_mid": run_resets(0);
      "reset_first": run_resets(1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  // Run limit
  initial begin
    #(period_ns * 400000.0);
    $display("ERROR test %s: run limit reached at cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
