// Coding pipeline of a slice. We hold a subblock while its four groups leave as eight
// half-groups, one a cycle: the header with fields 0 to 7, then fields 8 to 15. The
// exponent coder and the mantissa predictor turn a half-group into deltas and zigzag
// residuals, and the pack shifter appends them to the tile's words. A raw subblock
// leaves as its four words, unchanged, one a cycle.
module rtc_coder #(
  parameter int PACK_LANES = rtc_pkg::PACK_LANES
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          sb_valid,
  output logic          sb_ready,
  input  logic          sb_raw,
  input  logic          sb_first,
  input  logic          sb_last,
  input  logic [1023:0] sb_data,
  input  logic [19:0]   sb_base,
  input  logic [11:0]   sb_dw,
  input  logic [15:0]   sb_mw,

  output logic          word_valid,
  input  logic          word_ready,
  output logic [255:0]  word_data,
  output logic          word_last
);

  // The field tree and the half-group split are written for eight lanes.
  if (PACK_LANES != 8) begin : g_lanes_check
    $error("rtc_coder supports PACK_LANES = 8 only");
  end

  // Tile starts need no flag of their own: the fill pointer returns to bit 0 after
  // every tile's last chunk, so sb_first is left unread.

  // subblock hold
  logic          advance;
  logic          hold_valid;
  logic [2:0]    hold_count;
  logic [3:0]    group_select;
  logic          second_half;
  logic          hold_raw;
  logic          hold_last;
  logic [1023:0] hold_data;
  logic [19:0]   hold_base;
  logic [11:0]   hold_dw;
  logic [15:0]   hold_mw;
  logic          hold_clk;
  logic          hold_done;
  logic          issue;
  logic          accept;

  assign issue     = advance & hold_valid;
  assign hold_done = hold_raw ? (hold_count[1:0] == 2'd3) : (hold_count == 3'd7);
  assign sb_ready  = ~hold_valid | (issue & hold_done);
  assign accept    = sb_valid & sb_ready;

  // The group (or raw word) select is kept one-hot in its own register because it
  // steers 256 bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid   <= 1'b0;
      hold_count   <= 3'd0;
      group_select <= 4'b0001;
      second_half  <= 1'b0;
    end else if (accept) begin
      hold_valid   <= 1'b1;
      hold_count   <= 3'd0;
      group_select <= 4'b0001;
      second_half  <= 1'b0;
    end else if (issue) begin
      hold_valid   <= ~hold_done;
      hold_count   <= hold_count + 3'd1;
      second_half  <= ~hold_raw & ~second_half;
      if (hold_raw | second_half) begin
        group_select <= {group_select[2:0], group_select[3]};
      end
    end
  end

  rtc_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_raw  <= sb_raw;
    hold_last <= sb_last;
    hold_data <= sb_data;
    hold_base <= sb_base;
    hold_dw   <= sb_dw;
    hold_mw   <= sb_mw;
  end

  // group or raw word select
  logic [255:0] group_data;
  logic [4:0]   group_base;
  logic [2:0]   group_dw;
  logic [3:0]   group_mw;
  logic         group_flat;
  logic         chunk_end;

  always_comb begin
    group_data = '0;
    group_base = '0;
    group_dw   = '0;
    group_mw   = '0;
    for (int c = 0; c < 4; c++) begin
      group_data = group_data | ({256{group_select[c]}} & hold_data[256*c +: 256]);
      group_base = group_base | ({5{group_select[c]}} & hold_base[5*c +: 5]);
      group_dw   = group_dw | ({3{group_select[c]}} & hold_dw[3*c +: 3]);
      group_mw   = group_mw | ({4{group_select[c]}} & hold_mw[4*c +: 4]);
    end
  end

  assign group_flat = (group_dw == 3'd0) & (group_mw == 4'd0);

  // A flat last group ends the tile with its first half, because its second half is
  // empty; the empty half then passes as a chunk of length 0.
  always_comb begin
    if (hold_raw) begin
      chunk_end = hold_last & group_select[3];
    end else begin
      chunk_end = hold_last & group_select[3] & (second_half | group_flat);
    end
  end

  // lane values
  // Lane k takes value k + 1 in the first half (value 0 travels in the header) and
  // value k + 8 in the second. Lane 7 of the first half lands beyond the chunk's
  // length, where the packer overwrites or masks it.
  logic [255:0] lanes;

  always_comb begin
    lanes = group_data;
    lanes[25:16] = group_data[96 +: 10];
    lanes[30:26] = group_data[16 +: 5];
    for (int k = 0; k < 8; k++) begin
      int first_value;
      int second_value;
      int first_above;
      int second_above;
      first_value  = k + 1;
      second_value = k + 8;
      first_above  = (first_value % 4 == 0) ? first_value - 4 : first_value - 1;
      second_above = (second_value % 4 == 0) ? second_value - 4 : second_value - 1;
      if (second_half) begin
        lanes[31 + 5*k +: 5]   = group_data[16 + 5*second_value +: 5];
        lanes[71 + 10*k +: 10] = group_data[96 + 10*second_value +: 10];
        lanes[151 + 10*k +: 10] = group_data[96 + 10*second_above +: 10];
      end else begin
        lanes[31 + 5*k +: 5]   = group_data[16 + 5*first_value +: 5];
        lanes[71 + 10*k +: 10] = group_data[96 + 10*first_value +: 10];
        lanes[151 + 10*k +: 10] = group_data[96 + 10*first_above +: 10];
      end
    end
    if (hold_raw) begin
      lanes = group_data;
    end
  end

  // lane register
  logic         stage1_valid;
  logic         stage1_clk;
  logic         stage1_raw;
  logic         stage1_first;
  logic         stage1_end;
  logic [4:0]   stage1_base;
  logic [2:0]   stage1_dw;
  logic [3:0]   stage1_mw;
  logic [4:0]   stage1_width;
  logic [255:0] stage1_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= hold_valid;
    end
  end

  rtc_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_raw   <= hold_raw;
    stage1_first <= ~second_half;
    stage1_end   <= chunk_end;
    stage1_base  <= group_base;
    stage1_dw    <= group_dw;
    stage1_mw    <= group_mw;
    stage1_width <= {2'b0, group_dw} + {1'b0, group_mw};
    stage1_lanes <= lanes;
  end

  // deltas and residuals
  logic [4:0]   delta_first;
  logic [39:0]  deltas;
  logic [87:0]  residuals;
  logic [37:0]  header;
  logic [8:0]   length;
  logic [255:0] fields;

  rtc_exp_coder #(
    .PACK_LANES (PACK_LANES)
  ) u_exp_coder (
    .base           (stage1_base),
    .exponent_first (stage1_lanes[30:26]),
    .exponents      (stage1_lanes[70:31]),
    .delta_first    (delta_first),
    .deltas         (deltas)
  );

  rtc_mant_predictor #(
    .PACK_LANES (PACK_LANES)
  ) u_mant_predictor (
    .current   (stage1_lanes[150:71]),
    .previous  (stage1_lanes[230:151]),
    .residuals (residuals)
  );

  assign header = {stage1_lanes[25:16], stage1_mw, stage1_dw, stage1_base, stage1_lanes[15:0]};

  // chunk length: 38 + dw + 7w for the first half, 8w for the second
  always_comb begin
    if (stage1_raw) begin
      length = 9'd256;
    end else if (stage1_first) begin
      length = 9'd38 + {6'b0, stage1_dw} + {1'b0, stage1_width, 3'b0} - {4'b0, stage1_width};
    end else begin
      length = {1'b0, stage1_width, 3'b0};
    end
  end

  // Bits 255 to 171 of a coded chunk are never read, so they take the raw word's bits
  // and save a mux.
  assign fields = stage1_raw ? stage1_lanes : {stage1_lanes[255:171], delta_first, header, deltas, residuals};

  // field register
  logic         stage2_valid;
  logic         stage2_clk;
  logic         stage2_raw;
  logic         stage2_first;
  logic         stage2_end;
  logic [2:0]   stage2_dw;
  logic [4:0]   stage2_width;
  logic [8:0]   stage2_length;
  logic [255:0] stage2_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  rtc_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (advance & stage1_valid),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_raw    <= stage1_raw;
    stage2_first  <= stage1_first;
    stage2_end    <= stage1_end;
    stage2_dw     <= stage1_dw;
    stage2_width  <= stage1_width;
    stage2_length <= length;
    stage2_fields <= fields;
  end

  // pack shifter
  rtc_pack #(
    .PACK_LANES (PACK_LANES)
  ) u_pack (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .chunk_valid   (stage2_valid),
    .chunk_raw     (stage2_raw),
    .chunk_first   (stage2_first),
    .chunk_end     (stage2_end),
    .chunk_dw      (stage2_dw),
    .chunk_width   (stage2_width),
    .chunk_length  (stage2_length),
    .chunk_fields  (stage2_fields),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_last     (word_last)
  );

endmodule
