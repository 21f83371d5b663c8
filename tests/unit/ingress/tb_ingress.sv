// Unit testbench of rtc_ingress and rtc_transpose: a tile-in source with credits, a coder model and a reference
`timescale 1ns/1ps
module tb_ingress;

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

  // Device under test
  logic          tin_valid = 1'b0;
  logic [255:0]  tin_data = '0;
  logic [27:0]   tin_addr = '0;
  logic          tin_last = 1'b0;
  logic          tin_drop = 1'b0;
  logic          tin_credit;
  logic          cfg_code_en = 1'b1;
  logic [3:0]    cfg_max_sectors = 4'd15;
  logic          desc_valid;
  logic [27:0]   desc_index;
  logic [3:0]    desc_code;
  logic          wr_valid;
  logic [5:0]    wr_addr;
  logic [255:0]  wr_data;
  logic          tile_pending;
  logic          slot_free;
  logic [1:0]    look_slot;
  logic [1:0]    look_subblock;
  logic          look_raw;
  logic [19:0]   look_base;
  logic [11:0]   look_dw;
  logic [15:0]   look_mw;
  logic          sb_valid;
  logic          sb_ready = 1'b0;
  logic          sb_raw;
  logic          sb_first;
  logic          sb_last;
  logic [1023:0] sb_data;
  logic [19:0]   sb_base;
  logic [11:0]   sb_dw;
  logic [15:0]   sb_mw;

  rtc_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_q_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (1'b0),
    .tin_valid       (tin_valid),
    .tin_data        (tin_data),
    .tin_addr        (tin_addr),
    .tin_last        (tin_last),
    .tin_drop        (tin_drop),
    .tin_credit      (tin_credit),
    .cfg_code_en     (cfg_code_en),
    .cfg_max_sectors (cfg_max_sectors),
    .desc_valid      (desc_valid),
    .desc_index      (desc_index),
    .desc_code       (desc_code),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .tile_pending    (tile_pending),
    .slot_free       (slot_free),
    .look_slot       (look_slot),
    .look_subblock   (look_subblock),
    .look_raw        (look_raw),
    .look_base       (look_base),
    .look_dw         (look_dw),
    .look_mw         (look_mw)
  );

  rtc_transpose u_transpose (
    .clk           (clk),
    .rst_n         (rst_q_n),
    .scan_en       (1'b0),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .tile_pending  (tile_pending),
    .slot_free     (slot_free),
    .look_slot     (look_slot),
    .look_subblock (look_subblock),
    .look_raw      (look_raw),
    .look_base     (look_base),
    .look_dw       (look_dw),
    .look_mw       (look_mw),
    .sb_valid      (sb_valid),
    .sb_ready      (sb_ready),
    .sb_raw        (sb_raw),
    .sb_first      (sb_first),
    .sb_last       (sb_last),
    .sb_data       (sb_data),
    .sb_base       (sb_base),
    .sb_dw         (sb_dw),
    .sb_mw         (sb_mw)
  );

  // Test state
  int errors = 0;
  longint cycle = 0;

  // phase settings
  bit rate_mode = 1'b0;        // tiles every 32 cycles as 16-beat bursts
  int tile_mix = 0;            // 0 any, 1 coded only, 2 raw only
  int ready_mode = 0;          // 0 random, 1 one subblock per 8 cycles
  int credit_delay = 3;        // cycles from tin_credit to the top's count
  bit cfg_changes = 1'b1;
  int tiles_to_send = 0;
  int tiles_started = 0;
  longint next_start = 0;
  int backups = 0;
  int starved = 0;
  int spare_credits = 4;
  bit measure_starve = 1'b0;

  // the top's credit count and the credit return delay line
  int top_credits = 0;
  bit credit_line [0:15];

  // credit pulse tracking after each reset
  longint release_cycle = -1;
  int pulses_since_release = 0;
  longint first_pulse = -1;

  // Expected streams
  logic [27:0]   exp_desc_index [$];
  logic [3:0]    exp_desc_code [$];
  longint        exp_desc_close [$];
  logic [1023:0] exp_sb_data [$];
  logic          exp_sb_raw [$];
  logic          exp_sb_first [$];
  logic          exp_sb_last [$];
  logic [19:0]   exp_sb_base [$];
  logic [11:0]   exp_sb_dw [$];
  logic [15:0]   exp_sb_mw [$];

  // Coverage
  int seen_code [0:15];
  int seen_raw_infinity = 0;
  int seen_raw_size = 0;
  int seen_raw_limit = 0;
  int seen_raw_disabled = 0;
  int seen_short = 0;
  int seen_long = 0;
  int seen_exact15 = 0;
  int seen_exact16 = 0;
  int desc_latency_min = 1000;
  int desc_latency_max = 0;
  int credit_latency_min = 1000;
  int credit_latency_max = 0;
  longint free_times [$];

  // Tile being sent
  logic [255:0] tx_beat [0:19];
  int           tx_length = 0;
  bit           tx_drop = 1'b0;
  logic [27:0]  tx_addr = '0;
  int           tx_position = 0;
  bit           tx_active = 1'b0;
  bit           tx_code_en = 1'b1;
  logic [3:0]   tx_max_sectors = 4'd15;
  int           tx_kind = 0;

  // Reference from the coded format

  function automatic logic [15:0] value_of(int subblock, int channel, int i);
    return tx_beat[4*subblock + i/4][64*(i%4) + 16*channel +: 16];
  endfunction

  function automatic int bit_length(int value);
    int width = 0;
    while (value > 0) begin
      width++;
      value = value >> 1;
    end
    return width;
  endfunction

  // Pushes the descriptor and the four subblocks that a good tile must produce.
  function automatic void expect_tile();
    int bits = 0;
    int sectors;
    bit infinity = 1'b0;
    bit raw;
    int group_base [0:3][0:3];
    int group_dw [0:3][0:3];
    int group_mw [0:3][0:3];
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 4; c++) begin
        int low = 31;
        int high = 0;
        int largest = 0;
        for (int i = 0; i < 16; i++) begin
          logic [15:0] v;
          int exponent;
          v = value_of(s, c, i);
          exponent = int'(v[14:10]);
          if (exponent == 31) infinity = 1'b1;
          if (exponent < low) low = exponent;
          if (exponent > high) high = exponent;
          if (i > 0) begin
            int prediction;
            int residual;
            int mapped;
            prediction = (i % 4 != 0) ? int'(value_of(s, c, i - 1) & 16'h3ff) : int'(value_of(s, c, i - 4) & 16'h3ff);
            residual = int'(v[9:0]) - prediction;
            mapped = residual >= 0 ? 2 * residual : -2 * residual - 1;
            if (mapped > largest) largest = mapped;
          end
        end
        group_base[s][c] = low;
        group_dw[s][c] = bit_length(high - low);
        group_mw[s][c] = bit_length(largest);
        bits += 38 + 16 * group_dw[s][c] + 15 * group_mw[s][c];
      end
    end
    sectors = (bits + 255) / 256;
    raw = infinity || !tx_code_en || sectors >= 16 || sectors > int'(tx_max_sectors);
    if (bits == 3840) seen_exact15++;
    if (bits == 3841) seen_exact16++;
    if (!raw) seen_code[sectors]++;
    else if (infinity) seen_raw_infinity++;
    else if (!tx_code_en) seen_raw_disabled++;
    else if (sectors >= 16) seen_raw_size++;
    else seen_raw_limit++;
    exp_desc_index.push_back(tx_addr);
    exp_desc_code.push_back(raw ? 4'd0 : 4'(sectors));
    exp_desc_close.push_back(cycle);
    for (int s = 0; s < 4; s++) begin
      logic [1023:0] data;
      logic [19:0] base;
      logic [11:0] dw;
      logic [15:0] mw;
      for (int c = 0; c < 4; c++) begin
        base[5*c +: 5] = 5'(group_base[s][c]);
        dw[3*c +: 3] = 3'(group_dw[s][c]);
        mw[4*c +: 4] = 4'(group_mw[s][c]);
      end
      if (raw) begin
        data = {tx_beat[4*s + 3], tx_beat[4*s + 2], tx_beat[4*s + 1], tx_beat[4*s]};
      end else begin
        for (int c = 0; c < 4; c++) begin
          for (int i = 0; i < 16; i++) begin
            logic [15:0] v;
            v = value_of(s, c, i);
            data[256*c + i] = v[15];
            data[256*c + 16 + 5*i +: 5] = v[14:10];
            data[256*c + 96 + 10*i +: 10] = v[9:0];
          end
        end
      end
      exp_sb_data.push_back(data);
      exp_sb_raw.push_back(raw);
      exp_sb_first.push_back(s == 0);
      exp_sb_last.push_back(s == 3);
      exp_sb_base.push_back(base);
      exp_sb_dw.push_back(dw);
      exp_sb_mw.push_back(mw);
    end
  endfunction

  // Tile generators

  function automatic logic [4:0] random_exponent(int low, int high);
    return 5'(low + int'($urandom_range(0, high - low)));
  endfunction

  // One group with exactly the delta width and mantissa width asked for
  function automatic void make_exact_group(int s, int c, int dw, int mw);
    int base;
    int m0;
    int step;
    base = int'($urandom_range(0, 14));
    m0 = int'($urandom_range(1, 511));
    step = mw == 0 ? 0 : (mw == 1 ? -1 : (1 << (mw - 2)));
    for (int i = 0; i < 16; i++) begin
      int exponent;
      int mantissa;
      exponent = base + ((i == 5 && dw > 0) ? (1 << (dw - 1)) : 0);
      mantissa = (i >= 1 && i <= 3) ? m0 + step : m0;
      tx_beat[4*s + i/4][64*(i%4) + 16*c +: 16] = {1'($urandom_range(0, 1)), 5'(exponent), 10'(mantissa)};
    end
  endfunction

  // Kinds: 0 random bits, 1 random without NaN or infinity, 2 flat, 3 smooth, 4 smooth with one infinity,
  // 5 exactly 15 sectors, 6 exactly 3841 bits, 7 widest groups
  function automatic void make_tile(int kind);
    tx_kind = kind;
    for (int b = 0; b < 20; b++) begin
      for (int w = 0; w < 8; w++) begin
        tx_beat[b][32*w +: 32] = $urandom;
      end
    end
    case (kind)
      1: begin
        for (int b = 0; b < 16; b++) begin
          for (int v = 0; v < 16; v++) begin
            tx_beat[b][16*v + 10 +: 5] = random_exponent(0, 30);
          end
        end
      end
      2: begin
        for (int c = 0; c < 4; c++) begin
          tx_beat[0][16*c + 10 +: 5] = random_exponent(0, 30);
        end
        for (int p = 1; p < 4; p++) begin
          tx_beat[0][64*p +: 64] = tx_beat[0][63:0];
        end
        for (int b = 1; b < 16; b++) begin
          tx_beat[b] = tx_beat[0];
        end
      end
      3, 4: begin
        int spread;
        int step;
        spread = int'($urandom_range(0, 4));
        step = 1 << $urandom_range(0, 8);
        for (int s = 0; s < 4; s++) begin
          for (int c = 0; c < 4; c++) begin
            int base;
            int mantissa;
            base = int'($urandom_range(0, 30 - spread));
            mantissa = int'($urandom_range(0, 1023));
            for (int i = 0; i < 16; i++) begin
              mantissa = (mantissa + int'($urandom_range(0, step)) - step / 2) & 1023;
              tx_beat[4*s + i/4][64*(i%4) + 16*c + 10 +: 5] = random_exponent(base, base + spread);
              tx_beat[4*s + i/4][64*(i%4) + 16*c +: 10] = 10'(mantissa);
            end
          end
        end
        if (kind == 4) begin
          tx_beat[$urandom_range(0, 15)][16*$urandom_range(0, 15) + 10 +: 5] = 5'd31;
        end
      end
      5: begin
        // all mantissa widths 11 and delta widths summing to 37: 3840 bits
        for (int g = 0; g < 16; g++) begin
          make_exact_group(g / 4, g % 4, g < 5 ? 3 : 2, 11);
        end
      end
      6: begin
        // one mantissa width 10 and delta widths summing to 38: 3841 bits
        for (int g = 0; g < 16; g++) begin
          make_exact_group(g / 4, g % 4, g < 6 ? 3 : 2, g == 9 ? 10 : 11);
        end
      end
      7: begin
        for (int g = 0; g < 16; g++) begin
          make_exact_group(g / 4, g % 4, 5, 11);
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic int pick_kind();
    int r;
    r = int'($urandom_range(0, 99));
    if (tile_mix == 1) begin
      if (r < 20) return 2;
      if (r < 30) return 5;
      return 3;
    end
    if (tile_mix == 2) begin
      if (r < 30) return 0;
      if (r < 60) return 1;
      if (r < 75) return 6;
      if (r < 90) return 7;
      return 4;
    end
    if (r < 10) return 0;
    if (r < 20) return 1;
    if (r < 35) return 2;
    if (r < 70) return 3;
    if (r < 78) return 4;
    if (r < 86) return 5;
    if (r < 93) return 6;
    return 7;
  endfunction

  // Source and consumer, one step a cycle on the falling edge

  int ready_wait = 0;
  int gap_percent = 20;

  task automatic drive_step();
    bit send;
    // credits returned through the delay line
    if (credit_line[credit_delay - 1]) top_credits++;
    for (int d = 15; d > 0; d--) credit_line[d] = credit_line[d - 1];
    credit_line[0] = 1'b0;
    if (top_credits > 4) begin
      $display("ERROR cycle %0d: top credit count %0d above the four slots", cycle, top_credits);
      errors++;
    end

    // configuration changes, also in the middle of tiles
    if (cfg_changes && $urandom_range(0, 99) < 5) begin
      cfg_code_en = $urandom_range(0, 9) != 0;
      cfg_max_sectors = $urandom_range(0, 3) == 0 ? 4'($urandom_range(0, 15)) : 4'd15;
    end

    // new tile
    if (!tx_active && tiles_started < tiles_to_send) begin
      bit start;
      if (rate_mode) begin
        start = cycle >= next_start && top_credits > 0;
        if (start && tiles_started >= 8 && top_credits - 1 < spare_credits) spare_credits = top_credits - 1;
        if (start && cycle > next_start) begin
          $display("ERROR cycle %0d: tile %0d backed up, started %0d cycles after its slot in the 32-cycle schedule",
                   cycle, tiles_started, cycle - next_start);
          errors++;
          backups++;
        end
      end else begin
        start = top_credits > 0 && $urandom_range(0, 99) < 30;
      end
      if (start) begin
        int r;
        make_tile(pick_kind());
        tx_addr = 28'($urandom);
        tx_length = 16;
        tx_drop = 1'b0;
        r = int'($urandom_range(0, 99));
        if (!rate_mode && r < 8) begin
          tx_length = int'($urandom_range(1, 15));
          tx_drop = 1'b1;
          seen_short++;
        end else if (!rate_mode && r < 12) begin
          tx_length = int'($urandom_range(17, 20));
          tx_drop = 1'b1;
          seen_long++;
        end
        tx_active = 1'b1;
        tx_position = 0;
        top_credits--;
        tiles_started++;
        next_start = cycle + 32;
      end
    end

    // beat
    send = tx_active && (rate_mode || $urandom_range(0, 99) >= gap_percent);
    tin_valid = send;
    tin_data = {8{$urandom}};
    tin_addr = 28'($urandom);
    tin_last = $urandom_range(0, 1);
    tin_drop = $urandom_range(0, 1);
    if (send) begin
      if (tx_position == 0) begin
        tx_code_en = cfg_code_en;
        tx_max_sectors = cfg_max_sectors;
      end
      tin_data = tx_beat[tx_position];
      tin_addr = tx_addr;
      tin_last = tx_position == tx_length - 1;
      tin_drop = tin_last && tx_drop;
      tx_position++;
      if (tin_last) begin
        tx_active = 1'b0;
        if (!tx_drop) expect_tile();
      end
    end

    // coder model
    if (ready_mode == 0) begin
      sb_ready = $urandom_range(0, 99) < 60;
    end else begin
      sb_ready = ready_wait == 0;
    end
  endtask

  bit driving = 1'b0;

  always @(negedge clk) begin
    if (driving) drive_step();
  end

  // Monitors on the rising edge

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tin_credit) begin
      credit_line[0] = 1'b1;
      if (!rst_q_n) begin
        $display("ERROR cycle %0d: tin_credit while the slice is in reset", cycle);
        errors++;
      end
      pulses_since_release++;
      if (pulses_since_release == 1) first_pulse = cycle;
      if (pulses_since_release <= 4 && cycle != first_pulse + longint'(pulses_since_release - 1)) begin
        $display("ERROR cycle %0d: reset credit pulse %0d not on consecutive cycles", cycle, pulses_since_release);
        errors++;
      end
      if (pulses_since_release == 1 && cycle > release_cycle + 3) begin
        $display("ERROR cycle %0d: first credit %0d cycles after reset", cycle, cycle - release_cycle);
        errors++;
      end
      if (pulses_since_release > 4) begin
        if (free_times.size() == 0) begin
          $display("ERROR cycle %0d: credit without a freed slot", cycle);
          errors++;
        end else begin
          int latency;
          latency = int'(cycle - free_times.pop_front());
          if (latency < credit_latency_min) credit_latency_min = latency;
          if (latency > credit_latency_max) credit_latency_max = latency;
        end
      end
    end
    if (rst_q_n && port_rst_n) begin
      if (slot_free) free_times.push_back(cycle);
      if (tin_valid && tin_last && tin_drop) free_times.push_back(cycle + 1);
      if (desc_valid) begin
        if (exp_desc_index.size() == 0) begin
          $display("ERROR cycle %0d: unexpected descriptor", cycle);
          errors++;
        end else begin
          int latency;
          if (desc_index !== exp_desc_index[0] || desc_code !== exp_desc_code[0]) begin
            $display("ERROR cycle %0d: descriptor index %h code %0d, expected %h code %0d", cycle,
                     desc_index, desc_code, exp_desc_index[0], exp_desc_code[0]);
            errors++;
          end
          latency = int'(cycle - exp_desc_close[0]);
          if (latency < desc_latency_min) desc_latency_min = latency;
          if (latency > desc_latency_max) desc_latency_max = latency;
          void'(exp_desc_index.pop_front());
          void'(exp_desc_code.pop_front());
          void'(exp_desc_close.pop_front());
        end
      end
      if (sb_valid && sb_ready) begin
        ready_wait = 7;
        if (exp_sb_data.size() == 0) begin
          $display("ERROR cycle %0d: unexpected subblock", cycle);
          errors++;
        end else begin
          bit coded;
          coded = !exp_sb_raw[0];
          if (sb_raw !== exp_sb_raw[0] || sb_first !== exp_sb_first[0] || sb_last !== exp_sb_last[0]
              || sb_data !== exp_sb_data[0]
              || (coded && (sb_base !== exp_sb_base[0] || sb_dw !== exp_sb_dw[0] || sb_mw !== exp_sb_mw[0]))) begin
            $display("ERROR cycle %0d: subblock raw %b first %b last %b base %h dw %h mw %h, expected raw %b first %b last %b base %h dw %h mw %h%s",
                     cycle, sb_raw, sb_first, sb_last, sb_base, sb_dw, sb_mw, exp_sb_raw[0], exp_sb_first[0],
                     exp_sb_last[0], exp_sb_base[0], exp_sb_dw[0], exp_sb_mw[0],
                     sb_data !== exp_sb_data[0] ? ", data differs" : "");
            errors++;
          end
          void'(exp_sb_data.pop_front());
          void'(exp_sb_raw.pop_front());
          void'(exp_sb_first.pop_front());
          void'(exp_sb_last.pop_front());
          void'(exp_sb_base.pop_front());
          void'(exp_sb_dw.pop_front());
          void'(exp_sb_mw.pop_front());
        end
      end else if (ready_wait > 0) begin
        ready_wait = ready_wait - 1;
      end
      if (measure_starve && sb_ready && !sb_valid) starved++;
    end
  end

  // Phases

  task automatic apply_reset(int length);
    driving = 1'b0;
    rst_pin_n = 1'b0;
    tin_valid = 1'b0;
    sb_ready = 1'b0;
    repeat (length) @(negedge clk);
    if (sb_valid || desc_valid) begin
      $display("ERROR cycle %0d: valid outputs in reset", cycle);
      errors++;
    end
    exp_desc_index.delete();
    exp_desc_code.delete();
    exp_desc_close.delete();
    exp_sb_data.delete();
    exp_sb_raw.delete();
    exp_sb_first.delete();
    exp_sb_last.delete();
    exp_sb_base.delete();
    exp_sb_dw.delete();
    exp_sb_mw.delete();
    free_times.delete();
    for (int d = 0; d < 16; d++) credit_line[d] = 1'b0;
    top_credits = 0;
    tx_active = 1'b0;
    ready_wait = 0;
    rst_pin_n = 1'b1;
    release_cycle = cycle + 1;
    pulses_since_release = 0;
    driving = 1'b1;
  endtask

  task automatic run_phase(string name, int count, int timeout);
    longint start_cycle;
    int start_errors;
    start_cycle = cycle;
    start_errors = errors;
    tiles_to_send = 0;
    while (top_credits != 4 && cycle < start_cycle + 100) begin
      @(negedge clk);
    end
    tiles_to_send = count;
    tiles_started = 0;
    next_start = cycle + 1;
    backups = 0;
    starved = 0;
    spare_credits = 4;
    while ((tiles_started < tiles_to_send || tx_active || exp_sb_data.size() != 0 || exp_desc_index.size() != 0
            || top_credits != 4) && cycle < start_cycle + timeout) begin
      @(negedge clk);
      measure_starve = rate_mode && tiles_started >= 8 && tiles_started < tiles_to_send;
    end
    measure_starve = 1'b0;
    if (cycle >= start_cycle + timeout) begin
      $display("ERROR phase %s: timed out with %0d subblocks and %0d descriptors outstanding, %0d credits", name,
               exp_sb_data.size(), exp_desc_index.size(), top_credits);
      errors++;
    end
    if (rate_mode && starved != 0) begin
      $display("ERROR phase %s: coder starved for %0d cycles in steady state", name, starved);
      errors++;
    end
    $display("phase %-13s %4d tiles in %6d cycles, backups %0d, starved cycles %0d, fewest spare credits %0d, errors %0d",
             name, count, cycle - start_cycle, backups, starved, rate_mode ? spare_credits : -1, errors - start_errors);
  endtask

  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    for (int d = 0; d < 16; d++) credit_line[d] = 1'b0;
    for (int k = 0; k < 16; k++) seen_code[k] = 0;

    // functional: gaps, drops, mixed kinds, configuration changes, random coder ready
    apply_reset(8);
    rate_mode = 1'b0;
    tile_mix = 0;
    ready_mode = 0;
    credit_delay = 3;
    cfg_changes = 1'b1;
    run_phase("functional", 600, 200000);

    // reset in the middle of traffic, then traffic again
    tiles_to_send = 1000;
    tiles_started = 0;
    repeat (237) @(negedge clk);
    apply_reset(8);
    run_phase("after reset", 200, 100000);

    // rate: a tile every 32 cycles, coder taking a subblock every 8 cycles
    rate_mode = 1'b1;
    ready_mode = 1;
    credit_delay = 8;
    cfg_changes = 1'b0;
    cfg_code_en = 1'b1;
    cfg_max_sectors = 4'd15;
    tile_mix = 1;
    apply_reset(8);
    run_phase("rate coded", 200, 20000);
    tile_mix = 2;
    run_phase("rate raw", 200, 20000);
    tile_mix = 0;
    run_phase("rate mixed", 300, 30000);
    cfg_code_en = 1'b0;
    tile_mix = 1;
    run_phase("rate code_en0", 100, 20000);

    // coverage of the decisions
    $display("codes 3..15: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", seen_code[3], seen_code[4],
             seen_code[5], seen_code[6], seen_code[7], seen_code[8], seen_code[9], seen_code[10], seen_code[11],
             seen_code[12], seen_code[13], seen_code[14], seen_code[15]);
    $display("raw: infinity %0d, size %0d, max_sectors %0d, code_en %0d; dropped: short %0d, long %0d; exact 3840 bits %0d, 3841 bits %0d",
             seen_raw_infinity, seen_raw_size, seen_raw_limit, seen_raw_disabled, seen_short, seen_long,
             seen_exact15, seen_exact16);
    $display("latency: last beat to descriptor %0d..%0d cycles, slot free to tin_credit %0d..%0d cycles",
             desc_latency_min, desc_latency_max, credit_latency_min, credit_latency_max);
    if (seen_code[3] == 0 || seen_code[15] == 0 || seen_raw_infinity == 0 || seen_raw_size == 0 || seen_raw_limit == 0
        || seen_raw_disabled == 0 || seen_short == 0 || seen_long == 0 || seen_exact15 == 0 || seen_exact16 == 0) begin
      $display("ERROR coverage: a decision case was never reached");
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
