// Reference coder of the coded tile format and tile constructors for the testbenches
package rtc_ref_pkg;

  localparam int TILE_BEATS = 16;
  localparam int GROUPS = 16;
  localparam int GROUP_VALUES = 16;
  localparam int HEADER_BITS = 38;
  localparam int FLAT_BITS = GROUPS * HEADER_BITS;
  localparam int STREAM_BITS = TILE_BEATS * 256;

  localparam logic [15:0] FP16_NAN = 16'h7E00;
  localparam logic [15:0] FP16_INF = 16'h7C00;
  localparam logic [15:0] FP16_NEG_INF = 16'hFC00;
  localparam logic [15:0] FP16_NEG_ZERO = 16'h8000;

  // Vector files from the model's case generator: a control word, 16 beats and
  // 16 expected sectors per case, with unused sector words zero.
  localparam int CASE_WORDS = 33;
  localparam logic [31:0] CASE_MAGIC = 32'h4B525443;

  // Every function is kept out of line (no_inline_task) because Verilator would
  // otherwise inline and unroll it at each call site, and a bench with a few
  // dozen calls grows to gigabytes of C++. Out-of-line functions can't read
  // package variables, so random numbers come from $urandom.

  // Random numbers
  function automatic void rng_seed(input int unsigned seed);
    /* verilator no_inline_task */
    void'($urandom(seed));
  endfunction

  function automatic int unsigned rng_next();
    /* verilator no_inline_task */
    return $urandom();
  endfunction

  // uniform in low..high, both included
  function automatic int rng_range(input int low, input int high);
    /* verilator no_inline_task */
    int unsigned span;
    if (high <= low) begin
      return low;
    end
    span = int'(high - low + 1);
    return low + int'(rng_next() % span);
  endfunction

  function automatic logic [255:0] rng_word();
    /* verilator no_inline_task */
    logic [255:0] word;
    for (int k = 0; k < 8; k++) begin
      word[32 * k +: 32] = rng_next();
    end
    return word;
  endfunction

  // Tile layout
  function automatic int value_beat(input int group, input int index);
    /* verilator no_inline_task */
    return 4 * (group / 4) + index / 4;
  endfunction

  function automatic int value_shift(input int group, input int index);
    /* verilator no_inline_task */
    return 64 * (index % 4) + 16 * (group % 4);
  endfunction

  function automatic logic [15:0] tile_value(input logic [255:0] beats [16], input int group, input int index);
    /* verilator no_inline_task */
    return beats[value_beat(group, index)][value_shift(group, index) +: 16];
  endfunction

  function automatic int tile_mantissa(input logic [255:0] beats [16], input int group, input int index);
    /* verilator no_inline_task */
    logic [15:0] value;
    value = tile_value(beats, group, index);
    return int'(value[9:0]);
  endfunction

  function automatic int predict_source(input int index);
    /* verilator no_inline_task */
    if (index % 4 != 0) begin
      return index - 1;
    end
    return index - 4;
  endfunction

  function automatic int bits_needed(input int value);
    /* verilator no_inline_task */
    int width;
    width = 0;
    while (width < 31 && (value >> width) != 0) begin
      width++;
    end
    return width;
  endfunction

  function automatic int zigzag(input int residual);
    /* verilator no_inline_task */
    if (residual >= 0) begin
      return 2 * residual;
    end
    return -2 * residual - 1;
  endfunction

  function automatic int unzigzag(input int mapped);
    /* verilator no_inline_task */
    if (mapped % 2 == 0) begin
      return mapped / 2;
    end
    return -(mapped + 1) / 2;
  endfunction

  // Group statistics
  function automatic void group_stats(input logic [255:0] beats [16], input int group,
                                      output int base, output int dw, output int mw, output bit special);
    /* verilator no_inline_task */
    int top;
    int widest;
    logic [15:0] value;
    int residual;
    base = 31;
    top = 0;
    widest = 0;
    special = 0;
    for (int i = 0; i < GROUP_VALUES; i++) begin
      value = tile_value(beats, group, i);
      if (int'(value[14:10]) < base) begin
        base = int'(value[14:10]);
      end
      if (int'(value[14:10]) > top) begin
        top = int'(value[14:10]);
      end
      if (value[14:10] == 5'd31) begin
        special = 1;
      end
      if (i > 0) begin
        residual = int'(value[9:0]) - tile_mantissa(beats, group, predict_source(i));
        if (zigzag(residual) > widest) begin
          widest = zigzag(residual);
        end
      end
    end
    dw = bits_needed(top - base);
    mw = bits_needed(widest);
  endfunction

  function automatic int group_bits(input int dw, input int mw);
    /* verilator no_inline_task */
    return HEADER_BITS + GROUP_VALUES * dw + (GROUP_VALUES - 1) * mw;
  endfunction

  // coded size in bits, whether or not the tile ends up raw
  function automatic int tile_bits(input logic [255:0] beats [16]);
    /* verilator no_inline_task */
    int total;
    int base;
    int dw;
    int mw;
    bit special;
    total = 0;
    for (int g = 0; g < GROUPS; g++) begin
      group_stats(beats, g, base, dw, mw, special);
      total += group_bits(dw, mw);
    end
    return total;
  endfunction

  function automatic bit tile_special(input logic [255:0] beats [16]);
    /* verilator no_inline_task */
    for (int b = 0; b < TILE_BEATS; b++) begin
      for (int v = 0; v < 16; v++) begin
        if (beats[b][16 * v + 10 +: 5] == 5'd31) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic int tile_sectors(input logic [3:0] code);
    /* verilator no_inline_task */
    if (code == 4'd0) begin
      return 16;
    end
    return int'(code);
  endfunction

  // Encoder
  function automatic void encode_tile(input logic [255:0] beats [16], input logic code_en,
                                      input logic [3:0] max_sectors, output logic [255:0] sectors [16],
                                      output logic [3:0] code);
    /* verilator no_inline_task */
    logic [STREAM_BITS-1:0] stream;
    int position;
    int count;
    int base;
    int dw;
    int mw;
    bit special;
    logic [15:0] value;
    int field;

    count = (tile_bits(beats) + 255) / 256;
    if (!code_en || tile_special(beats) || count >= 16 || count > int'(max_sectors)) begin
      for (int s = 0; s < 16; s++) begin
        sectors[s] = beats[s];
      end
      code = 4'd0;
      return;
    end

    stream = '0;
    position = 0;
    for (int g = 0; g < GROUPS; g++) begin
      group_stats(beats, g, base, dw, mw, special);

      // header
      for (int i = 0; i < GROUP_VALUES; i++) begin
        value = tile_value(beats, g, i);
        stream[position + i] = value[15];
      end
      position += 16;
      for (int k = 0; k < 5; k++) begin
        stream[position + k] = base[k];
      end
      position += 5;
      for (int k = 0; k < 3; k++) begin
        stream[position + k] = dw[k];
      end
      position += 3;
      for (int k = 0; k < 4; k++) begin
        stream[position + k] = mw[k];
      end
      position += 4;
      value = tile_value(beats, g, 0);
      for (int k = 0; k < 10; k++) begin
        stream[position + k] = value[k];
      end
      position += 10;

      // fields
      for (int i = 0; i < GROUP_VALUES; i++) begin
        value = tile_value(beats, g, i);
        field = int'(value[14:10]) - base;
        for (int k = 0; k < dw; k++) begin
          stream[position + k] = field[k];
        end
        position += dw;
        if (i > 0) begin
          field = zigzag(int'(value[9:0]) - tile_mantissa(beats, g, predict_source(i)));
          for (int k = 0; k < mw; k++) begin
            stream[position + k] = field[k];
          end
          position += mw;
        end
      end
    end

    for (int s = 0; s < 16; s++) begin
      sectors[s] = (s < count) ? stream[256 * s +: 256] : '0;
    end
    code = 4'(count);
  endfunction

  // Decoder
  // ok is 0 when the sectors are not a well-formed stream of this sector code
  // (widths out of range, a value out of range, wrong length or non-zero padding).
  function automatic void decode_tile(input logic [255:0] sectors [16], input logic [3:0] code,
                                      output logic [255:0] beats [16], output bit ok);
    /* verilator no_inline_task */
    logic [STREAM_BITS-1:0] stream;
    int position;
    int plane;
    int base;
    int dw;
    int mw;
    int exponents [16];
    int mantissas [16];
    int field;
    logic [15:0] value;

    ok = 1;
    if (code == 4'd0) begin
      for (int s = 0; s < 16; s++) begin
        beats[s] = sectors[s];
      end
      return;
    end

    stream = '0;
    for (int s = 0; s < int'(code); s++) begin
      stream[256 * s +: 256] = sectors[s];
    end
    for (int b = 0; b < TILE_BEATS; b++) begin
      beats[b] = '0;
    end

    position = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (position + HEADER_BITS > 256 * int'(code)) begin
        ok = 0;
        return;
      end
      plane = int'(stream[position +: 16]);
      base = int'(stream[position + 16 +: 5]);
      dw = int'(stream[position + 21 +: 3]);
      mw = int'(stream[position + 24 +: 4]);
      mantissas[0] = int'(stream[position + 28 +: 10]);
      position += HEADER_BITS;
      if (dw > 5 || mw > 11) begin
        ok = 0;
        return;
      end

      for (int i = 0; i < GROUP_VALUES; i++) begin
        field = 0;
        for (int k = 0; k < dw; k++) begin
          field[k] = stream[position + k];
        end
        position += dw;
        exponents[i] = base + field;
        if (position + mw > 256 * int'(code)) begin
          ok = 0;
          return;
        end
        if (i > 0) begin
          field = 0;
          for (int k = 0; k < mw; k++) begin
            field[k] = stream[position + k];
          end
          position += mw;
          mantissas[i] = mantissas[predict_source(i)] + unzigzag(field);
        end
        if (exponents[i] > 30 || mantissas[i] < 0 || mantissas[i] > 1023) begin
          ok = 0;
          return;
        end
        value = {plane[i], exponents[i][4:0], mantissas[i][9:0]};
        beats[value_beat(g, i)][value_shift(g, i) +: 16] = value;
      end
    end

    if ((position + 255) / 256 != int'(code)) begin
      ok = 0;
    end
    for (int k = position; k < STREAM_BITS; k++) begin
      if (stream[k] !== 1'b0) begin
        ok = 0;
      end
    end
  endfunction

  // Tile constructors
  function automatic void flat_tile(input logic [15:0] red, input logic [15:0] green,
                                    input logic [15:0] blue, input logic [15:0] alpha,
                                    output logic [255:0] beats [16]);
    /* verilator no_inline_task */
    for (int b = 0; b < TILE_BEATS; b++) begin
      beats[b] = {4{alpha, blue, green, red}};
    end
  endfunction

  function automatic void set_tile_value(input logic [255:0] beats_in [16], input int group, input int index,
                                         input logic [15:0] value, output logic [255:0] beats [16]);
    /* verilator no_inline_task */
    beats = beats_in;
    beats[value_beat(group, index)][value_shift(group, index) +: 16] = value;
  endfunction

  // mantissas rise by 16 a column and 4 a row at exponent 15, so every group has dw 0, mw 6
  function automatic void gradient_tile(output logic [255:0] beats [16]);
    /* verilator no_inline_task */
    int mantissa;
    for (int b = 0; b < TILE_BEATS; b++) begin
      beats[b] = '0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < GROUP_VALUES; i++) begin
        mantissa = 100 + 16 * (4 * ((g / 4) % 2) + i % 4) + 4 * (4 * (g / 8) + i / 4) + 20 * (g % 4);
        beats[value_beat(g, i)][value_shift(g, i) +: 16] = {1'b0, 5'd15, mantissa[9:0]};
      end
    end
  endfunction

  // random values, any exponent; almost always raw
  function automatic void noise_tile(output logic [255:0] beats [16]);
    /* verilator no_inline_task */
    for (int b = 0; b < TILE_BEATS; b++) begin
      beats[b] = rng_word();
    end
  endfunction

  // Residual choice for the group constructor. The mapped residual must lie in
  // lowest..2**mw-1 and the mantissa must stay in 0..1023; found is 0 when no residual fits.
  function automatic void pick_residual(input int mw, input int predicted, input int lowest,
                                        output int residual, output bit found);
    /* verilator no_inline_task */
    int highest;
    int positive_low;
    int positive_high;
    int negative_low;
    int negative_high;
    bit positive_ok;
    bit negative_ok;

    residual = 0;
    found = 0;
    if (mw == 0) begin
      found = (lowest == 0);
      return;
    end
    highest = (1 << mw) - 1;
    positive_low = (lowest + 1) / 2;
    positive_high = highest / 2;
    negative_low = -((highest + 1) / 2);
    negative_high = -((lowest + 2) / 2);
    if (positive_low < -predicted) positive_low = -predicted;
    if (positive_high > 1023 - predicted) positive_high = 1023 - predicted;
    if (negative_low < -predicted) negative_low = -predicted;
    if (negative_high > 1023 - predicted) negative_high = 1023 - predicted;
    positive_ok = positive_low <= positive_high;
    negative_ok = negative_low <= negative_high;
    if (positive_ok && (!negative_ok || rng_range(0, 1) == 0)) begin
      residual = rng_range(positive_low, positive_high);
      found = 1;
    end else if (negative_ok) begin
      residual = rng_range(negative_low, negative_high);
      found = 1;
    end
  endfunction

  // 16 values whose group has delta width dw (0 to 5) and mantissa width mw (0 to 11) exactly
  function automatic void group_with_widths(input int dw, input int mw, output logic [15:0] values [16]);
    /* verilator no_inline_task */
    int base;
    int top;
    int deltas [16];
    int mantissas [16];
    int low_at;
    int high_at;
    int forced;
    int residual;
    bit found;
    bit done;

    done = 0;
    while (!done) begin
      if (dw == 0) begin
        base = rng_range(0, 30);
        for (int i = 0; i < GROUP_VALUES; i++) begin
          deltas[i] = 0;
        end
      end else begin
        base = rng_range(0, 30 - (1 << (dw - 1)));
        top = (1 << dw) - 1;
        if (top > 30 - base) begin
          top = 30 - base;
        end
        for (int i = 0; i < GROUP_VALUES; i++) begin
          deltas[i] = rng_range(0, top);
        end
        low_at = rng_range(0, 15);
        high_at = (low_at + rng_range(1, 15)) % 16;
        deltas[low_at] = 0;
        deltas[high_at] = rng_range(1 << (dw - 1), top);
      end

      forced = (mw > 0) ? rng_range(1, 15) : 0;
      mantissas[0] = rng_range(0, 1023);
      done = 1;
      for (int i = 1; i < GROUP_VALUES; i++) begin
        if (done) begin
          pick_residual(mw, mantissas[predict_source(i)], (i == forced) ? (1 << (mw - 1)) : 0, residual, found);
          mantissas[i] = mantissas[predict_source(i)] + residual;
          done = found;
        end
      end
    end

    for (int i = 0; i < GROUP_VALUES; i++) begin
      values[i] = {rng_next() % 2 == 1, 5'(base + deltas[i]), 10'(mantissas[i])};
    end
  endfunction

  function automatic void tile_with_widths(input int dws [16], input int mws [16], output logic [255:0] beats [16]);
    /* verilator no_inline_task */
    logic [15:0] values [16];
    for (int b = 0; b < TILE_BEATS; b++) begin
      beats[b] = '0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_with_widths(dws[g], mws[g], values);
      for (int i = 0; i < GROUP_VALUES; i++) begin
        beats[value_beat(g, i)][value_shift(g, i) +: 16] = values[i];
      end
    end
  endfunction

  // every group at the same widths
  function automatic void uniform_tile(input int dw, input int mw, output logic [255:0] beats [16]);
    /* verilator no_inline_task */
    int dws [16];
    int mws [16];
    for (int g = 0; g < GROUPS; g++) begin
      dws[g] = dw;
      mws[g] = mw;
    end
    tile_with_widths(dws, mws, beats);
  endfunction

  function automatic void spread_widths(input int total, input int limit, output int parts [16]);
    /* verilator no_inline_task */
    int g;
    for (int k = 0; k < GROUPS; k++) begin
      parts[k] = 0;
    end
    for (int k = 0; k < total; k++) begin
      g = rng_range(0, 15);
      while (parts[g] >= limit) begin
        g = (g + 1) % 16;
      end
      parts[g]++;
    end
  endfunction

  // a tile that codes to exactly this many bits (608 to 4528); ok is 0 where no widths give it
  function automatic void tile_with_bits(input int bits, output logic [255:0] beats [16], output bit ok);
    /* verilator no_inline_task */
    int extra;
    int solutions;
    int choice;
    int dw_sum;
    int mw_sum;
    int dws [16];
    int mws [16];

    extra = bits - FLAT_BITS;
    solutions = 0;
    for (int m = 0; m <= 176; m++) begin
      if (extra - 15 * m >= 0 && (extra - 15 * m) % 16 == 0 && (extra - 15 * m) / 16 <= 80) begin
        solutions++;
      end
    end
    ok = solutions > 0;
    for (int b = 0; b < TILE_BEATS; b++) begin
      beats[b] = '0;
    end
    if (!ok) begin
      return;
    end

    choice = rng_range(0, solutions - 1);
    for (int m = 0; m <= 176; m++) begin
      if (extra - 15 * m >= 0 && (extra - 15 * m) % 16 == 0 && (extra - 15 * m) / 16 <= 80) begin
        if (choice == 0) begin
          mw_sum = m;
          dw_sum = (extra - 15 * m) / 16;
        end
        choice--;
      end
    end
    spread_widths(dw_sum, 5, dws);
    spread_widths(mw_sum, 11, mws);
    tile_with_widths(dws, mws, beats);
  endfunction

  // a tile whose coded size is count sectors (3 to 17); at 16 and 17 it is raw by size
  function automatic void tile_with_sectors(input int count, output logic [255:0] beats [16]);
    /* verilator no_inline_task */
    int low;
    bit ok;
    low = 256 * (count - 1) + 1;
    if (low < FLAT_BITS) begin
      low = FLAT_BITS;
    end
    ok = 0;
    while (!ok) begin
      tile_with_bits(rng_range(low, 256 * count), beats, ok);
    end
  endfunction

  // random widths in every group, above a floor drawn per tile, so sizes spread from 3 sectors to raw
  function automatic void random_tile(output logic [255:0] beats [16]);
    /* verilator no_inline_task */
    int dws [16];
    int mws [16];
    int floor;
    floor = rng_range(0, 10);
    for (int g = 0; g < GROUPS; g++) begin
      dws[g] = rng_range(0, 5);
      mws[g] = rng_range(floor, 11);
    end
    tile_with_widths(dws, mws, beats);
  endfunction

  // a coded tile of count sectors with one value replaced, at a random place
  function automatic void special_tile(input int count, input logic [15:0] value, output logic [255:0] beats [16]);
    /* verilator no_inline_task */
    logic [255:0] coded [16];
    tile_with_sectors(count, coded);
    set_tile_value(coded, rng_range(0, 15), rng_range(0, 15), value, beats);
  endfunction

endpackage
