// Input tile buffer reads, subblock queue and plane-split regather.
// Decided tiles are read from the input SRAM a word at a time in cycles without a write, and
// each word is taken straight from the macro into a two-entry queue of 4-word subblocks. The
// head subblock moves into the output register through a fixed regather by channel and plane
// (a raw tile's words pass unchanged), so the output register and the two entries keep three
// subblocks ready for the coder. A tile's slot is freed once its last word is read.
module rtc_transpose (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          wr_valid,
  input  logic [5:0]    wr_addr,
  input  logic [255:0]  wr_data,

  input  logic          tile_pending,
  output logic          slot_free,
  output logic [1:0]    look_slot,
  output logic [1:0]    look_subblock,
  input  logic          look_raw,
  input  logic [19:0]   look_base,
  input  logic [11:0]   look_dw,
  input  logic [15:0]   look_mw,

  output logic          sb_valid,
  input  logic          sb_ready,
  output logic          sb_raw,
  output logic          sb_first,
  output logic          sb_last,
  output logic [1023:0] sb_data,
  output logic [19:0]   sb_base,
  output logic [11:0]   sb_dw,
  output logic [15:0]   sb_mw
);

  // Queue state

  logic [1:0] complete;
  logic       head_entry;
  logic       fill_entry;
  logic       load_out;
  logic       entry_open;

  assign load_out   = complete[head_entry] & (~sb_valid | sb_ready);

  // An entry that moves to the output register at this edge can take the word read now,
  // because that word lands one edge later.
  assign entry_open = ~complete[fill_entry] | load_out;

  // Read scheduling

  // Writes from the tile-in port always win. Reads follow the tiles in slot order, so the
  // read address is one counter over slot and word.
  logic [5:0] read_address;
  logic       read_issue;

  assign read_issue = ~wr_valid & tile_pending & ((read_address[1:0] != 2'd0) | entry_open);
  assign slot_free  = read_issue & (read_address[3:0] == 4'd15);

  assign look_slot     = read_address[5:4];
  assign look_subblock = read_address[3:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= 6'd0;
      fill_entry   <= 1'b0;
    end else if (read_issue) begin
      read_address <= read_address + 6'd1;
      if (read_address[1:0] == 2'd3) begin
        fill_entry <= ~fill_entry;
      end
    end
  end

  // Input SRAM

  logic         mem_ce;
  logic [5:0]   mem_addr;
  logic [255:0] mem_rdata;

  assign mem_ce   = wr_valid | read_issue;
  assign mem_addr = wr_valid ? wr_addr : read_address;

  rtc_sram_64x256 u_in_buf (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce),
    .we      (wr_valid),
    .addr    (mem_addr),
    .wdata   (wr_data),
    .rdata   (mem_rdata)
  );

  // Word in flight

  logic       fetch_valid;
  logic       fetch_entry;
  logic [1:0] fetch_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    fetch_entry <= fill_entry;
    fetch_row   <= read_address[1:0];
  end

  // Queue entries

  // Each word register loads straight from the macro output, selected by its own clock gate.
  logic [255:0] entry_word [2][4];
  logic         entry_raw [2];
  logic         entry_first [2];
  logic         entry_last [2];
  logic [19:0]  entry_base [2];
  logic [11:0]  entry_dw [2];
  logic [15:0]  entry_mw [2];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        tag_gclk;
    logic        raw;
    logic        first;
    logic        last;
    logic [19:0] base;
    logic [11:0] dw;
    logic [15:0] mw;

    rtc_clock_gate u_tag_gate (
      .clk     (clk),
      .enable  (read_issue && read_address[1:0] == 2'd0 && fill_entry == 1'(e)),
      .scan_en (scan_en),
      .gclk    (tag_gclk)
    );

    always_ff @(posedge tag_gclk) begin
      raw   <= look_raw;
      first <= read_address[3:2] == 2'd0;
      last  <= read_address[3:2] == 2'd3;
      base  <= look_base;
      dw    <= look_dw;
      mw    <= look_mw;
    end

    assign entry_raw[e]   = raw;
    assign entry_first[e] = first;
    assign entry_last[e]  = last;
    assign entry_base[e]  = base;
    assign entry_dw[e]    = dw;
    assign entry_mw[e]    = mw;

    for (genvar r = 0; r < 4; r++) begin : g_word
      logic         word_gclk;
      logic [255:0] word;

      rtc_clock_gate u_word_gate (
        .clk     (clk),
        .enable  (fetch_valid && fetch_entry == 1'(e) && fetch_row == 2'(r)),
        .scan_en (scan_en),
        .gclk    (word_gclk)
      );

      always_ff @(posedge word_gclk) begin
        word <= mem_rdata;
      end

      assign entry_word[e][r] = word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete   <= 2'b00;
      head_entry <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (fetch_valid && fetch_entry == 1'(e) && fetch_row == 2'd3) begin
          complete[e] <= 1'b1;
        end else if (load_out && head_entry == 1'(e)) begin
          complete[e] <= 1'b0;
        end
      end
      if (load_out) begin
        head_entry <= ~head_entry;
      end
    end
  end

  // Regather

  // Value i = 4 row + column of channel c sits at bits 64 column + 16 c of word row. The
  // coded layout puts its sign at bit i, its exponent at 16 + 5i and its mantissa at 96 + 10i
  // of group c, which is pure wiring at this fixed position.
  logic [1023:0] raw_view [2];
  logic [1023:0] plane_view [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      raw_view[e] = {entry_word[e][3], entry_word[e][2], entry_word[e][1], entry_word[e][0]};
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          for (int p = 0; p < 4; p++) begin
            plane_view[e][256*c + 4*r + p]                 = entry_word[e][r][64*p + 16*c + 15];
            plane_view[e][256*c + 16 + 5*(4*r + p) +: 5]   = entry_word[e][r][64*p + 16*c + 10 +: 5];
            plane_view[e][256*c + 96 + 10*(4*r + p) +: 10] = entry_word[e][r][64*p + 16*c +: 10];
          end
        end
      end
    end
  end

  // The one-hot selects of the output register come from their own flops, computed from the
  // next head pointer and raw tags, so no logic sits ahead of their 1,024-way fanout.
  logic [3:0]    take;
  logic          next_head;
  logic [1:0]    next_raw;
  logic [1023:0] next_data;

  assign next_head = head_entry ^ load_out;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      next_raw[e] = entry_raw[e];
      if (read_issue && read_address[1:0] == 2'd0 && fill_entry == 1'(e)) begin
        next_raw[e] = look_raw;
      end
    end
  end

  always_ff @(posedge clk) begin
    take[0] <= ~next_head & next_raw[0];
    take[1] <= ~next_head & ~next_raw[0];
    take[2] <= next_head & next_raw[1];
    take[3] <= next_head & ~next_raw[1];
  end

  assign next_data = ({1024{take[0]}} & raw_view[0])
                   | ({1024{take[1]}} & plane_view[0])
                   | ({1024{take[2]}} & raw_view[1])
                   | ({1024{take[3]}} & plane_view[1]);

  // Output register

  logic out_gclk;

  rtc_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (load_out),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    sb_data  <= next_data;
    sb_raw   <= head_entry ? entry_raw[1] : entry_raw[0];
    sb_first <= head_entry ? entry_first[1] : entry_first[0];
    sb_last  <= head_entry ? entry_last[1] : entry_last[0];
    sb_base  <= head_entry ? entry_base[1] : entry_base[0];
    sb_dw    <= head_entry ? entry_dw[1] : entry_dw[0];
    sb_mw    <= head_entry ? entry_mw[1] : entry_mw[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
    end else begin
      sb_valid <= load_out | (sb_valid & ~sb_ready);
    end
  end

endmodule
