// Flush of the packer's last word: the bits that flush_terms[34] stuck at 1 would keep are always zero
module pack_flush_mask (
  input logic         clk,
  input logic         rst_n,
  input logic         chunk_valid,
  input logic         chunk_raw,
  input logic         chunk_first,
  input logic         chunk_end,
  input logic [2:0]   chunk_dw,
  input logic [4:0]   chunk_width,
  input logic [255:0] chunk_fields,
  input logic         word_ready
);

  logic       advance;
  logic [8:0] chunk_length;
  logic [4:0] mantissa_width;

  assign mantissa_width = chunk_width - 5'(chunk_dw);

  // Chunk lengths as the coder makes them
  always_comb begin
    if (chunk_raw) begin
      chunk_length = 9'd256;
    end else if (chunk_first) begin
      chunk_length = 9'd38 + 9'(chunk_dw) + 9'(chunk_width) * 9'd7;
    end else begin
      chunk_length = 9'(chunk_width) * 9'd8;
    end
  end

  // Every delta fits dw bits and every residual the mantissa width; a first half ends a tile only when flat
  logic tile_open;
  logic tile_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_open <= 1'b0;
    end else if (advance && chunk_valid) begin
      tile_open <= ~chunk_end;
      tile_raw  <= chunk_raw;
    end
  end

  always_comb begin
    if (chunk_valid) begin
      assume (chunk_width >= 5'(chunk_dw));
      assume (mantissa_width <= 5'd15);
      if (tile_open) begin
        assume (chunk_raw == tile_raw);
      end
      if (!chunk_raw) begin
        for (int k = 0; k < 8; k++) begin
          assume ((chunk_fields[11*k +: 11] >> mantissa_width) == 11'd0);
          assume ((chunk_fields[88 + 5*k +: 5] >> chunk_dw) == 5'd0);
        end
        if (chunk_first) begin
          assume ((chunk_fields[166 +: 5] >> chunk_dw) == 5'd0);
        end
        if (chunk_first && chunk_end) begin
          assume (chunk_width == 5'd0);
        end
      end
    end
  end

  rtc_pack dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .advance      (advance),
    .chunk_valid  (chunk_valid),
    .chunk_raw    (chunk_raw),
    .chunk_first  (chunk_first),
    .chunk_end    (chunk_end),
    .chunk_dw     (chunk_dw),
    .chunk_width  (chunk_width),
    .chunk_length (chunk_length),
    .chunk_fields (chunk_fields),
    .word_valid   (),
    .word_ready   (word_ready),
    .word_data    (),
    .word_last    ()
  );

  function automatic logic [255:0] below(input logic [47:0] terms);
    for (int b = 0; b < 256; b++) begin
      below[b] = terms[b / 16] | (terms[16 + b / 16] & terms[32 + b % 16]);
    end
  endfunction

  logic [47:0]  stuck_terms;
  logic [255:0] extra_bits;

  assign stuck_terms = dut.flush_terms | (48'd1 << 34);
  assign extra_bits  = below(stuck_terms) & ~dut.flush_mask;

  always_comb begin
    if (dut.flush_pending && dut.advance) begin
      assert ((dut.partial & extra_bits) == 256'd0);
    end
  end

  // The stuck term changes the mask in some flush, and the mask then clears bits of the partial word
  always_comb begin
    cover (dut.flush_pending && dut.advance && extra_bits != 256'd0);
    cover (dut.flush_pending && dut.advance && (dut.partial & ~dut.flush_mask) != 256'd0);
  end

endmodule
