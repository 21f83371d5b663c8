// Unit testbench of rtc_coder against a bit-serial model of the coded format
`timescale 1ns/1ps

module rtc_coder_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          sb_valid = 1'b0;
  logic          sb_ready;
  logic          sb_raw;
  logic          sb_first;
  logic          sb_last;
  logic [1023:0] sb_data;
  logic [19:0]   sb_base;
  logic [11:0]   sb_dw;
  logic [15:0]   sb_mw;
  logic          word_valid;
  logic          word_ready = 1'b0;
  logic [255:0]  word_data;
  logic          word_last;

  always #0.5 clk = ~clk;

  rtc_coder dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .sb_valid   (sb_valid),
    .sb_ready   (sb_ready),
    .sb_raw     (sb_raw),
    .sb_first   (sb_first),
    .sb_last    (sb_last),
    .sb_data    (sb_data),
    .sb_base    (sb_base),
    .sb_dw      (sb_dw),
    .sb_mw      (sb_mw),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data),
    .word_last  (word_last)
  );

  // random numbers
  int unsigned seed = 1;

  function automatic int unsigned next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int range(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = next_random();
    end
    return word;
  endfunction

  // stimulus and expected words
  typedef struct {
    logic          raw;
    logic          first;
    logic          last;
    logic [1023:0] data;
    logic [19:0]   base;
    logic [11:0]   dw;
    logic [15:0]   mw;
  } subblock_t;

  typedef struct {
    logic [255:0] data;
    logic         last;
  } word_t;

  subblock_t subblocks [$];
  word_t     expected [$];
  int        tiles_queued;
  int        words_queued;

  // one group of 16 values, i = 4 * row + column
  typedef struct {
    logic [15:0] sign;
    int          exponent [16];
    int          mantissa [16];
  } group_t;

  function automatic int bit_length(int value);
    int length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  function automatic int above_or_left(int i);
    return (i % 4 == 0) ? i - 4 : i - 1;
  endfunction

  function automatic int zigzag(int residual);
    return (residual >= 0) ? 2 * residual : -2 * residual - 1;
  endfunction

  // Values whose delta and mantissa widths are at most the given ones
  function automatic group_t make_group(int delta_width, int mantissa_width);
    group_t group;
    int span;
    int base;
    int low;
    int high;
    int previous;
    span = (delta_width == 0) ? 0 : ((1 << delta_width) - 1 > 30 ? 30 : (1 << delta_width) - 1);
    base = range(0, 30 - span);
    group.sign = 16'(next_random());
    for (int i = 0; i < 16; i++) begin
      group.exponent[i] = base + range(0, span);
    end
    group.mantissa[0] = range(0, 1023);
    for (int i = 1; i < 16; i++) begin
      previous = group.mantissa[above_or_left(i)];
      low  = (mantissa_width == 0) ? 0 : -(1 << (mantissa_width - 1));
      high = (mantissa_width == 0) ? 0 : (1 << (mantissa_width - 1)) - 1;
      if (previous + low < 0) begin
        low = -previous;
      end
      if (previous + high > 1023) begin
        high = 1023 - previous;
      end
      group.mantissa[i] = previous + range(low, high);
    end
    return group;
  endfunction

  // widest group: exponents 0 and 30, a residual of -1023
  function automatic group_t make_widest_group();
    group_t group;
    group = make_group(5, 11);
    group.exponent[3]  = 0;
    group.exponent[12] = 30;
    group.mantissa[0]  = 1023;
    group.mantissa[1]  = 0;
    return group;
  endfunction

  function automatic group_t make_flat_group();
    group_t group;
    group = make_group(0, 0);
    return group;
  endfunction

  // Reference: the coded tile written one bit at a time from the format
  logic stream [$];

  function automatic void put(int value, int width);
    for (int b = 0; b < width; b++) begin
      stream.push_back(logic'((value >> b) & 1));
    end
  endfunction

  function automatic void code_group(group_t group, output logic [255:0] plane,
                                     output int base, output int delta_width,
                                     output int mantissa_width);
    int maximum;
    int mapped [16];
    base = 31;
    maximum = 0;
    for (int i = 0; i < 16; i++) begin
      if (group.exponent[i] < base) begin
        base = group.exponent[i];
      end
      if (group.exponent[i] > maximum) begin
        maximum = group.exponent[i];
      end
    end
    delta_width = bit_length(maximum - base);
    maximum = 0;
    for (int i = 1; i < 16; i++) begin
      mapped[i] = zigzag(group.mantissa[i] - group.mantissa[above_or_left(i)]);
      if (mapped[i] > maximum) begin
        maximum = mapped[i];
      end
    end
    mantissa_width = bit_length(maximum);

    put(int'(group.sign), 16);
    put(base, 5);
    put(delta_width, 3);
    put(mantissa_width, 4);
    put(group.mantissa[0], 10);
    put(group.exponent[0] - base, delta_width);
    for (int i = 1; i < 16; i++) begin
      put(group.exponent[i] - base, delta_width);
      put(mapped[i], mantissa_width);
    end

    plane = '0;
    plane[15:0] = group.sign;
    for (int i = 0; i < 16; i++) begin
      plane[16 + 5*i +: 5]  = 5'(group.exponent[i]);
      plane[96 + 10*i +: 10] = 10'(group.mantissa[i]);
    end
  endfunction

  // Queue a coded tile of 16 groups (subblock-major, channel-minor); returns its bit count
  function automatic int queue_coded_tile(group_t groups [16]);
    subblock_t subblock;
    logic [255:0] plane;
    int base;
    int delta_width;
    int mantissa_width;
    int bits;
    int words;
    stream.delete();
    for (int s = 0; s < 4; s++) begin
      subblock.raw   = 1'b0;
      subblock.first = (s == 0);
      subblock.last  = (s == 3);
      for (int c = 0; c < 4; c++) begin
        code_group(groups[4*s + c], plane, base, delta_width, mantissa_width);
        subblock.data[256*c +: 256] = plane;
        subblock.base[5*c +: 5] = 5'(base);
        subblock.dw[3*c +: 3]   = 3'(delta_width);
        subblock.mw[4*c +: 4]   = 4'(mantissa_width);
      end
      subblocks.push_back(subblock);
    end
    bits = stream.size();
    words = (bits + 255) / 256;
    for (int w = 0; w < words; w++) begin
      word_t word;
      for (int b = 0; b < 256; b++) begin
        word.data[b] = (256*w + b < bits) ? stream[256*w + b] : 1'b0;
      end
      word.last = (w == words - 1);
      expected.push_back(word);
    end
    tiles_queued++;
    words_queued += words;
    return bits;
  endfunction

  // Widths of a tile without queueing it
  function automatic int tile_bits(group_t groups [16]);
    logic [255:0] plane;
    int base;
    int delta_width;
    int mantissa_width;
    stream.delete();
    for (int g = 0; g < 16; g++) begin
      code_group(groups[g], plane, base, delta_width, mantissa_width);
    end
    return stream.size();
  endfunction

  function automatic void queue_raw_tile();
    subblock_t subblock;
    word_t word;
    for (int s = 0; s < 4; s++) begin
      subblock.raw   = 1'b1;
      subblock.first = (s == 0);
      subblock.last  = (s == 3);
      for (int r = 0; r < 4; r++) begin
        word.data = random_word();
        word.last = (s == 3) && (r == 3);
        subblock.data[256*r +: 256] = word.data;
        expected.push_back(word);
      end
      // coded-only fields carry junk on raw subblocks
      subblock.base = 20'(next_random());
      subblock.dw   = 12'(next_random());
      subblock.mw   = 16'(next_random());
      subblocks.push_back(subblock);
    end
    tiles_queued++;
    words_queued += 16;
  endfunction

  function automatic void random_groups(output group_t groups [16], input int kind);
    for (int g = 0; g < 16; g++) begin
      case (kind)
        0: groups[g] = make_group(range(0, 5), range(0, 11));
        1: groups[g] = make_group(range(0, 2), range(0, 4));
        2: groups[g] = (range(0, 3) == 0) ? make_flat_group() : make_group(range(0, 5), range(0, 11));
        default: groups[g] = (range(0, 1) == 0) ? make_widest_group() : make_flat_group();
      endcase
    end
  endfunction

  function automatic void queue_random_tile();
    group_t groups [16];
    if (range(0, 3) == 0) begin
      queue_raw_tile();
    end else begin
      random_groups(groups, range(0, 3));
      void'(queue_coded_tile(groups));
    end
  endfunction

  // A tile whose bit count is a multiple of 256, with a flat last group or not
  function automatic void queue_aligned_tile(logic flat_last);
    group_t groups [16];
    for (int attempt = 0; attempt < 20000; attempt++) begin
      random_groups(groups, 0);
      if (flat_last) begin
        groups[15] = make_flat_group();
      end else begin
        groups[15] = make_group(3, 6);
      end
      if (tile_bits(groups) % 256 == 0) begin
        void'(queue_coded_tile(groups));
        return;
      end
    end
    $display("FAIL no aligned tile found");
    $finish;
  endfunction

  // Heavy coded tiles of 13 to 15 words, wide groups first to make bursts
  function automatic void queue_dense_tile();
    group_t groups [16];
    int bits;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      for (int g = 0; g < 16; g++) begin
        if (g < 8) begin
          groups[g] = (range(0, 1) == 0) ? make_widest_group() : make_group(range(3, 5), range(9, 11));
        end else begin
          groups[g] = make_group(range(0, 4), range(4, 11));
        end
      end
      bits = tile_bits(groups);
      if (bits > 12 * 256 && bits <= 15 * 256) begin
        void'(queue_coded_tile(groups));
        return;
      end
    end
    $display("FAIL no dense tile found");
    $finish;
  endfunction

  // test selection
  string test_name;
  int    ready_mode;      // 0 always, 1 random half, 2 alternate, 3 random quarter
  int    gap_mode;        // 0 back to back, 1 random gaps

  initial begin
    group_t groups [16];
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed = seed * 2654435761 + 12345;
    ready_mode = 0;
    gap_mode = 0;

    case (test_name)
      "directed": begin
        for (int g = 0; g < 16; g++) groups[g] = make_flat_group();
        void'(queue_coded_tile(groups));
        for (int g = 0; g < 16; g++) groups[g] = make_widest_group();
        void'(queue_coded_tile(groups));
        queue_raw_tile();
        for (int g = 0; g < 16; g++) groups[g] = make_flat_group();
        groups[0] = make_widest_group();
        void'(queue_coded_tile(groups));
        queue_aligned_tile(1'b1);
        queue_raw_tile();
        queue_aligned_tile(1'b0);
        queue_raw_tile();
        queue_raw_tile();
        for (int g = 0; g < 16; g++) groups[g] = make_group(g % 6, g % 12);
        void'(queue_coded_tile(groups));
        queue_aligned_tile(1'b1);
        for (int g = 0; g < 16; g++) groups[g] = (g == 15) ? make_widest_group() : make_flat_group();
        void'(queue_coded_tile(groups));
      end
      "random": begin
        ready_mode = 1;
        gap_mode = 1;
        for (int t = 0; t < 60; t++) queue_random_tile();
      end
      "alternate": begin
        ready_mode = 2;
        for (int t = 0; t < 60; t++) queue_random_tile();
      end
      "stall": begin
        ready_mode = 3;
        gap_mode = 1;
        for (int t = 0; t < 30; t++) queue_random_tile();
      end
      "rate": begin
        ready_mode = 2;
        for (int t = 0; t < 40; t++) queue_dense_tile();
      end
      "raw_rate": begin
        for (int t = 0; t < 8; t++) queue_raw_tile();
      end
      default: begin
        $display("FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

  // drivers
  // A subblock stays offered until the edge that accepts it.
  int   cycle = 0;
  logic accepted = 1'b0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      sb_valid <= 1'b0;
    end else if (!sb_valid || accepted) begin
      if (subblocks.size() > 0 && (gap_mode == 0 || range(0, 2) != 0)) begin
        sb_valid <= 1'b1;
        sb_raw   <= subblocks[0].raw;
        sb_first <= subblocks[0].first;
        sb_last  <= subblocks[0].last;
        sb_data  <= subblocks[0].data;
        sb_base  <= subblocks[0].base;
        sb_dw    <= subblocks[0].dw;
        sb_mw    <= subblocks[0].mw;
      end else begin
        sb_valid <= 1'b0;
        sb_data  <= {4{random_word()}};
      end
    end
    case (ready_mode)
      0: word_ready <= 1'b1;
      1: word_ready <= range(0, 1) == 1;
      2: word_ready <= cycle[0];
      default: word_ready <= range(0, 3) == 0;
    endcase
  end

  // checkers
  int errors = 0;
  int words_seen = 0;
  int coded_accepts = 0;
  int last_accept_cycle = -1;
  int gap_violations = 0;
  int first_word_cycle = -1;
  int first_accept_cycle = -1;

  always @(posedge clk) begin
    accepted <= rst_n && sb_valid && sb_ready;
    if (rst_n && sb_valid && sb_ready) begin
      // rate checks: a coded subblock every 8 cycles, a raw one every 4
      if (last_accept_cycle >= 0) begin
        if ((test_name == "rate" && cycle - last_accept_cycle != 8) ||
            (test_name == "raw_rate" && cycle - last_accept_cycle != 4)) begin
          gap_violations++;
          if (gap_violations <= 5) begin
            $display("FAIL rate: subblock accepted %0d cycles after the previous one (cycle %0d)",
                     cycle - last_accept_cycle, cycle);
          end
        end
      end
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
      end
      last_accept_cycle = cycle;
      coded_accepts += sb_raw ? 0 : 1;
      void'(subblocks.pop_front());
    end
    if (rst_n && word_valid && word_ready) begin
      if (first_word_cycle < 0) begin
        first_word_cycle = cycle;
      end
      if (expected.size() == 0) begin
        errors++;
        $display("FAIL extra word at cycle %0d", cycle);
      end else begin
        if (word_data !== expected[0].data || word_last !== expected[0].last) begin
          errors++;
          if (errors <= 5) begin
            $display("FAIL word %0d (cycle %0d): last %0b expected %0b", words_seen, cycle, word_last, expected[0].last);
            for (int b = 0; b < 256; b++) begin
              if (word_data[b] !== expected[0].data[b]) begin
                $display("  bit %0d (stream bit %0d) is %0b, expected %0b", b, 256*words_seen + b, word_data[b], expected[0].data[b]);
              end
            end
          end
        end
        void'(expected.pop_front());
      end
      words_seen++;
    end
  end

  // run and verdict
  initial begin
    repeat (8) @(posedge clk);
    #0.2 rst_n = 1'b1;
    while ((subblocks.size() > 0 || expected.size() > 0) && cycle < 200000) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (subblocks.size() > 0 || expected.size() > 0) begin
      errors++;
      $display("FAIL timeout: %0d subblocks and %0d words left", subblocks.size(), expected.size());
    end
    if (word_valid) begin
      errors++;
      $display("FAIL word_valid after the last expected word");
    end
    $display("test %s: %0d tiles, %0d words, %0d word errors, %0d rate errors, first accept at %0d, first word at %0d",
             test_name, tiles_queued, words_seen, errors, gap_violations, first_accept_cycle, first_word_cycle);
    if (test_name == "rate") begin
      $display("rate: %0d coded subblocks in %0d cycles", coded_accepts, last_accept_cycle - first_accept_cycle + 8);
    end
    if (errors == 0 && gap_violations == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s", test_name);
    end
    $finish;
  end

endmodule
