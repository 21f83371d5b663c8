// Tile-in port of the slice, input tile slots and per-group statistics.
// Beats are written into one of four 16-word slots of the input SRAM as they arrive, and a
// short pipeline reduces each subblock's four channels to exponent base, delta width and
// mantissa width. At a good tile's last beat the group sizes are summed, the raw decision is
// taken under the configuration latched at its first beat, and a tile descriptor is sent.
// Slots are used in order, and a dropped tile leaves its slot to the next tile.
module rtc_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         tin_valid,
  input  logic [255:0] tin_data,
  input  logic [27:0]  tin_addr,
  input  logic         tin_last,
  input  logic         tin_drop,
  output logic         tin_credit,
  input  logic         cfg_code_en,
  input  logic [3:0]   cfg_max_sectors,

  output logic         desc_valid,
  output logic [27:0]  desc_index,
  output logic [3:0]   desc_code,

  output logic         wr_valid,
  output logic [5:0]   wr_addr,
  output logic [255:0] wr_data,

  output logic         tile_pending,
  input  logic         slot_free,
  input  logic [1:0]   look_slot,
  input  logic [1:0]   look_subblock,
  output logic         look_raw,
  output logic [19:0]  look_base,
  output logic [11:0]  look_dw,
  output logic [15:0]  look_mw
);

  // bits needed to hold a value
  function automatic logic [2:0] width5(input logic [4:0] value);
    logic [2:0] width;
    width = 3'd0;
    for (int b = 0; b < 5; b++) begin
      if (value[b]) begin
        width = 3'(b + 1);
      end
    end
    return width;
  endfunction

  function automatic logic [3:0] width11(input logic [10:0] value);
    logic [3:0] width;
    width = 4'd0;
    for (int b = 0; b < 11; b++) begin
      if (value[b]) begin
        width = 4'(b + 1);
      end
    end
    return width;
  endfunction

  // minimum and maximum of three exponents, with the three compares side by side
  function automatic logic [4:0] min3(input logic [4:0] a, input logic [4:0] b, input logic [4:0] c);
    logic a_le_b;
    logic a_le_c;
    logic b_le_c;
    a_le_b = a <= b;
    a_le_c = a <= c;
    b_le_c = b <= c;
    if (a_le_b && a_le_c) begin
      return a;
    end
    if (b_le_c) begin
      return b;
    end
    return c;
  endfunction

  function automatic logic [4:0] max3(input logic [4:0] a, input logic [4:0] b, input logic [4:0] c);
    logic a_ge_b;
    logic a_ge_c;
    logic b_ge_c;
    a_ge_b = a >= b;
    a_ge_c = a >= c;
    b_ge_c = b >= c;
    if (a_ge_b && a_ge_c) begin
      return a;
    end
    if (b_ge_c) begin
      return b;
    end
    return c;
  endfunction

  // Port registers

  // The valid register clears on port_rst_n, which is low from the first edge that samples the
  // reset pin low, so no beat is taken before the registered reset reaches the rest of the unit.
  logic         port_valid;
  logic [255:0] port_data;
  logic [27:0]  port_addr;
  logic         port_last;
  logic         port_drop;
  logic         port_code_en;
  logic [3:0]   port_max_sectors;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= tin_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data        <= tin_data;
    port_addr        <= tin_addr;
    port_last        <= tin_last;
    port_drop        <= tin_drop;
    port_code_en     <= cfg_code_en;
    port_max_sectors <= cfg_max_sectors;
  end

  // Tile framing

  // beat counts up to 16 and holds there, so the beats of a long tile are never written
  logic [4:0] beat;
  logic [1:0] write_slot;
  logic       first_beat;
  logic       close_tile;
  logic       drop_tile;

  assign first_beat = beat == 5'd0;
  assign close_tile = port_valid & port_last & ~port_drop;
  assign drop_tile  = port_valid & port_last & port_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat       <= 5'd0;
      write_slot <= 2'd0;
    end else if (port_valid) begin
      if (port_last) begin
        beat <= 5'd0;
      end else if (!beat[4]) begin
        beat <= beat + 5'd1;
      end
      if (close_tile) begin
        write_slot <= write_slot + 2'd1;
      end
    end
  end

  assign wr_valid = port_valid & ~beat[4];
  assign wr_addr  = {write_slot, beat[3:0]};
  assign wr_data  = port_data;

  // Configuration latch

  logic       tile_code_en;
  logic [3:0] tile_max_sectors;
  logic       beat_code_en;
  logic [3:0] beat_max_sectors;

  assign beat_code_en     = first_beat ? port_code_en : tile_code_en;
  assign beat_max_sectors = first_beat ? port_max_sectors : tile_max_sectors;

  always_ff @(posedge clk) begin
    if (port_valid && first_beat) begin
      tile_code_en     <= port_code_en;
      tile_max_sectors <= port_max_sectors;
    end
  end

  // Closing tile

  // Held from a good tile's last beat to its decision a few cycles later. The next good
  // tile closes at least 16 cycles on, so one register is enough.
  logic        close_gclk;
  logic [27:0] close_index;
  logic        close_code_en;
  logic [3:0]  close_max_sectors;
  logic [1:0]  close_slot;

  rtc_clock_gate u_close_gate (
    .clk     (clk),
    .enable  (close_tile),
    .scan_en (scan_en),
    .gclk    (close_gclk)
  );

  always_ff @(posedge close_gclk) begin
    close_index       <= port_addr;
    close_code_en     <= beat_code_en;
    close_max_sectors <= beat_max_sectors;
    close_slot        <= write_slot;
  end

  // Stage 1: residuals and beat reduction

  // Pixel 0 of the previous beat is the prediction for column 0. Row 0 has no value above,
  // and its column 0 is the header mantissa, so it is masked out of the width.
  logic [9:0] above [4];

  always_ff @(posedge clk) begin
    if (port_valid) begin
      for (int c = 0; c < 4; c++) begin
        above[c] <= port_data[16*c +: 10];
      end
    end
  end

  logic [4:0]  beat_exponent [4][4];
  logic [9:0]  beat_mantissa [4][4];
  logic [10:0] beat_residual [4][4];
  logic [10:0] beat_zigzag [4][4];
  logic [10:0] beat_zigzag_any [4];
  logic        beat_infinity;

  always_comb begin
    beat_infinity = 1'b0;
    for (int c = 0; c < 4; c++) begin
      beat_zigzag_any[c] = 11'd0;
      for (int p = 0; p < 4; p++) begin
        beat_exponent[c][p] = port_data[64*p + 16*c + 10 +: 5];
        beat_mantissa[c][p] = port_data[64*p + 16*c +: 10];
        beat_infinity = beat_infinity | (&beat_exponent[c][p]);
      end
      for (int p = 0; p < 4; p++) begin
        if (p == 0) begin
          beat_residual[c][p] = {1'b0, beat_mantissa[c][0]} - {1'b0, above[c]};
        end else begin
          beat_residual[c][p] = {1'b0, beat_mantissa[c][p]} - {1'b0, beat_mantissa[c][p-1]};
        end
        beat_zigzag[c][p] = {beat_residual[c][p][9:0], 1'b0} ^ {11{beat_residual[c][p][10]}};
        if (p != 0 || beat[1:0] != 2'd0) begin
          beat_zigzag_any[c] = beat_zigzag_any[c] | beat_zigzag[c][p];
        end
      end
    end
  end

  logic        s1_valid;
  logic        s1_close;
  logic [1:0]  s1_row;
  logic [1:0]  s1_subblock;
  logic [1:0]  s1_slot;
  logic        s1_infinity;
  logic [10:0] s1_zigzag [4];
  logic [4:0]  s1_min_left [4];
  logic [4:0]  s1_min_right [4];
  logic [4:0]  s1_max_left [4];
  logic [4:0]  s1_max_right [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_close <= 1'b0;
    end else begin
      s1_valid <= wr_valid;
      s1_close <= close_tile;
    end
  end

  always_ff @(posedge clk) begin
    s1_row      <= beat[1:0];
    s1_subblock <= beat[3:2];
    s1_slot     <= write_slot;
    s1_infinity <= beat_infinity;
    for (int c = 0; c < 4; c++) begin
      s1_zigzag[c]    <= beat_zigzag_any[c];
      s1_min_left[c]  <= beat_exponent[c][0] < beat_exponent[c][1] ? beat_exponent[c][0] : beat_exponent[c][1];
      s1_min_right[c] <= beat_exponent[c][2] < beat_exponent[c][3] ? beat_exponent[c][2] : beat_exponent[c][3];
      s1_max_left[c]  <= beat_exponent[c][0] > beat_exponent[c][1] ? beat_exponent[c][0] : beat_exponent[c][1];
      s1_max_right[c] <= beat_exponent[c][2] > beat_exponent[c][3] ? beat_exponent[c][2] : beat_exponent[c][3];
    end
  end

  // Stage 2: subblock accumulators

  logic        s2_done;
  logic        s2_close;
  logic [1:0]  s2_subblock;
  logic [1:0]  s2_slot;
  logic        s2_gclk;
  logic        group_infinity;
  logic [10:0] group_zigzag [4];
  logic [4:0]  group_min [4];
  logic [4:0]  group_max [4];
  logic        row_start;

  assign row_start = s1_row == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_done  <= 1'b0;
      s2_close <= 1'b0;
    end else begin
      s2_done  <= s1_valid & (s1_row == 2'd3);
      s2_close <= s1_close;
    end
  end

  rtc_clock_gate u_group_gate (
    .clk     (clk),
    .enable  (s1_valid),
    .scan_en (scan_en),
    .gclk    (s2_gclk)
  );

  always_ff @(posedge s2_gclk) begin
    s2_subblock    <= s1_subblock;
    s2_slot        <= s1_slot;
    group_infinity <= s1_infinity | (~row_start & group_infinity);
    for (int c = 0; c < 4; c++) begin
      group_zigzag[c] <= s1_zigzag[c] | (row_start ? 11'd0 : group_zigzag[c]);
      group_min[c]    <= min3(row_start ? 5'd31 : group_min[c], s1_min_left[c], s1_min_right[c]);
      group_max[c]    <= max3(row_start ? 5'd0 : group_max[c], s1_max_left[c], s1_max_right[c]);
    end
  end

  // Stage 3: group widths

  logic        s3_done;
  logic        s3_close;
  logic [1:0]  s3_subblock;
  logic [1:0]  s3_slot;
  logic        s3_gclk;
  logic        s3_infinity;
  logic [19:0] s3_base;
  logic [11:0] s3_dw;
  logic [15:0] s3_mw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_done  <= 1'b0;
      s3_close <= 1'b0;
    end else begin
      s3_done  <= s2_done;
      s3_close <= s2_close;
    end
  end

  rtc_clock_gate u_width_gate (
    .clk     (clk),
    .enable  (s2_done),
    .scan_en (scan_en),
    .gclk    (s3_gclk)
  );

  always_ff @(posedge s3_gclk) begin
    s3_subblock <= s2_subblock;
    s3_slot     <= s2_slot;
    s3_infinity <= group_infinity;
    for (int c = 0; c < 4; c++) begin
      s3_base[5*c +: 5] <= group_min[c];
      s3_dw[3*c +: 3]   <= width5(group_max[c] - group_min[c]);
      s3_mw[4*c +: 4]   <= width11(group_zigzag[c]);
    end
  end

  // Slot tables

  // One entry per slot and subblock, written as the subblock's groups complete and read by
  // the transpose when it fetches that subblock.
  logic [47:0] slot_stats [4][4];
  logic [3:0]  slot_raw;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    for (genvar s = 0; s < 4; s++) begin : g_subblock
      logic        entry_gclk;
      logic [47:0] stats;

      rtc_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (s3_done && s3_slot == 2'(k) && s3_subblock == 2'(s)),
        .scan_en (scan_en),
        .gclk    (entry_gclk)
      );

      always_ff @(posedge entry_gclk) begin
        stats <= {s3_mw, s3_dw, s3_base};
      end

      assign slot_stats[k][s] = stats;
    end
  end

  assign look_raw                      = slot_raw[look_slot];
  assign {look_mw, look_dw, look_base} = slot_stats[look_slot][look_subblock];

  // Stage 4: tile sums

  logic       s4_close;
  logic       s4_gclk;
  logic [6:0] tile_dw_sum;
  logic [7:0] tile_mw_sum;
  logic       tile_infinity;
  logic       tile_start;

  assign tile_start = s3_subblock == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_close <= 1'b0;
    end else begin
      s4_close <= s3_close;
    end
  end

  rtc_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (s3_done),
    .scan_en (scan_en),
    .gclk    (s4_gclk)
  );

  always_ff @(posedge s4_gclk) begin
    tile_dw_sum   <= (tile_start ? 7'd0 : tile_dw_sum)
                   + 7'(s3_dw[2:0]) + 7'(s3_dw[5:3]) + 7'(s3_dw[8:6]) + 7'(s3_dw[11:9]);
    tile_mw_sum   <= (tile_start ? 8'd0 : tile_mw_sum)
                   + 8'(s3_mw[3:0]) + 8'(s3_mw[7:4]) + 8'(s3_mw[11:8]) + 8'(s3_mw[15:12]);
    tile_infinity <= s3_infinity | (~tile_start & tile_infinity);
  end

  // Stage 5: coded size

  // 16 groups of 38 + 16 dw + 15 mw bits, plus 255 to round up to whole sectors
  logic        s5_close;
  logic        s5_infinity;
  logic [12:0] tile_bits;
  logic [4:0]  sectors;

  assign tile_bits = {2'd0, tile_dw_sum, 4'd0} + {1'b0, tile_mw_sum, 4'd0} - 13'(tile_mw_sum) + 13'd863;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_close <= 1'b0;
    end else begin
      s5_close <= s4_close;
    end
  end

  always_ff @(posedge clk) begin
    s5_infinity <= tile_infinity;
    sectors     <= tile_bits[12:8];
  end

  // Stage 6: raw decision and descriptor

  logic tile_raw;

  assign tile_raw = s5_infinity | ~close_code_en | (sectors > {1'b0, close_max_sectors});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= s5_close;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_close) begin
      desc_index           <= close_index;
      desc_code            <= tile_raw ? 4'd0 : sectors[3:0];
      slot_raw[close_slot] <= tile_raw;
    end
  end

  // Decided tiles waiting for the transpose

  logic [2:0] decided_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_count <= 3'd0;
    end else begin
      decided_count <= decided_count + 3'(s5_close) - 3'(slot_free);
    end
  end

  assign tile_pending = decided_count != 3'd0;

  // Tile-in credits

  // The count starts at the four slots, so the first four pulses follow the end of reset
  // on consecutive cycles.
  logic [2:0] credit_count;
  logic       credit_send;

  assign credit_send = rst_n & (credit_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 3'd4;
    end else begin
      credit_count <= credit_count + 3'(slot_free) + 3'(drop_tile) - 3'(credit_send);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      tin_credit <= 1'b0;
    end else begin
      tin_credit <= credit_send;
    end
  end

endmodule
