// Pack shifter. Each cycle we take one half-group (or one raw word) and append it to the
// tile's bit stream. The fields are compacted at the group's width by three pairwise
// merges, then the chunk is rotated to the fill pointer and merged with the partly filled
// word. The fill pointer is summed two stages ahead of the rotator, so its register only
// steers the shifter. Finished words wait in a short queue, and the whole coder holds
// while the queue is full.
module rtc_pack #(
  parameter int PACK_LANES = rtc_pkg::PACK_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         advance,

  input  logic         chunk_valid,
  input  logic         chunk_raw,
  input  logic         chunk_first,
  input  logic         chunk_end,
  input  logic [2:0]   chunk_dw,
  input  logic [4:0]   chunk_width,
  input  logic [8:0]   chunk_length,
  input  logic [255:0] chunk_fields,

  output logic         word_valid,
  input  logic         word_ready,
  output logic [255:0] word_data,
  output logic         word_last
);

  if (PACK_LANES != 8) begin : g_lanes_check
    $error("rtc_pack supports PACK_LANES = 8 only");
  end

  localparam int QUEUE_DEPTH = 3;

  // A mask of the bits below a pointer is built from three 16-bit decodes of it,
  // {low greater, high equal, high greater}, which we register ahead of the merge.
  function automatic logic [47:0] decode(input logic [7:0] pointer);
    for (int i = 0; i < 16; i++) begin
      decode[i]      = pointer[7:4] > 4'(i);
      decode[16 + i] = pointer[7:4] == 4'(i);
      decode[32 + i] = pointer[3:0] > 4'(i);
    end
  endfunction

  function automatic logic [255:0] below(input logic [47:0] terms);
    for (int b = 0; b < 256; b++) begin
      below[b] = terms[b / 16] | (terms[16 + b / 16] & terms[32 + b % 16]);
    end
  endfunction

  function automatic logic [255:0] rotate_left(input logic [255:0] value, input logic [7:0] amount);
    rotate_left = value;
    for (int level = 0; level < 8; level++) begin
      if (amount[level]) begin
        rotate_left = (rotate_left << (1 << level)) | (rotate_left >> (256 - (1 << level)));
      end
    end
  endfunction

  // field assembly and first merge
  // A field is its delta in the low dw bits and its residual above. The deltas and
  // residuals fit their widths, so the merges can OR without masking.
  logic [15:0]  field [8];
  logic [127:0] pairs;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      field[k] = ({5'b0, chunk_fields[11*k +: 11]} << chunk_dw) | {11'b0, chunk_fields[88 + 5*k +: 5]};
    end
    for (int j = 0; j < 4; j++) begin
      pairs[32*j +: 32] = {16'b0, field[2*j]} | ({16'b0, field[2*j + 1]} << chunk_width);
    end
  end

  // fill pointer
  logic [7:0] fill;
  logic [8:0] fill_sum;

  assign fill_sum = {1'b0, fill} + chunk_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 8'd0;
    end else if (advance & chunk_valid) begin
      fill <= chunk_end ? 8'd0 : fill_sum[7:0];
    end
  end

  // pair register
  logic         stage3_valid;
  logic         stage3_clk;
  logic         stage3_raw;
  logic         stage3_first;
  logic         stage3_end;
  logic [2:0]   stage3_dw;
  logic [4:0]   stage3_width;
  logic [7:0]   stage3_pointer;
  logic         stage3_carry;
  logic [7:0]   stage3_end_pointer;
  logic [255:0] stage3_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage3_valid <= chunk_valid;
    end
  end

  rtc_clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (advance & chunk_valid),
    .scan_en (scan_en),
    .gclk    (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_raw         <= chunk_raw;
    stage3_first       <= chunk_first;
    stage3_end         <= chunk_end;
    stage3_dw          <= chunk_dw;
    stage3_width       <= chunk_width;
    stage3_pointer     <= fill;
    stage3_carry       <= fill_sum[8];
    stage3_end_pointer <= fill_sum[7:0];
    stage3_data        <= {chunk_fields[255:128], chunk_raw ? chunk_fields[127:0] : pairs};
  end

  // second and third merges
  logic [63:0]  quad_low;
  logic [63:0]  quad_high;
  logic [127:0] block;

  assign quad_low  = {32'b0, stage3_data[31:0]} | ({32'b0, stage3_data[63:32]} << {stage3_width, 1'b0});
  assign quad_high = {32'b0, stage3_data[95:64]} | ({32'b0, stage3_data[127:96]} << {stage3_width, 1'b0});
  assign block     = {64'b0, quad_low} | ({64'b0, quad_high} << {stage3_width, 2'b0});

  // block register
  logic         stage4_valid;
  logic         stage4_clk;
  logic         stage4_raw;
  logic         stage4_first;
  logic         stage4_end;
  logic [2:0]   stage4_dw;
  logic [7:0]   stage4_pointer;
  logic         stage4_carry;
  logic [7:0]   stage4_end_pointer;
  logic [255:0] stage4_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else if (advance) begin
      stage4_valid <= stage3_valid;
    end
  end

  rtc_clock_gate u_stage4_gate (
    .clk     (clk),
    .enable  (advance & stage3_valid),
    .scan_en (scan_en),
    .gclk    (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_raw         <= stage3_raw;
    stage4_first       <= stage3_first;
    stage4_end         <= stage3_end;
    stage4_dw          <= stage3_dw;
    stage4_pointer     <= stage3_pointer;
    stage4_carry       <= stage3_carry;
    stage4_end_pointer <= stage3_end_pointer;
    stage4_data        <= {stage3_data[255:128], stage3_raw ? stage3_data[127:0] : block};
  end

  // header placement and fine rotation
  // The first half's block goes above the 38-bit header and the delta of value 0.
  logic [255:0] chunk;
  logic [255:0] rotated_fine;

  always_comb begin
    if (stage4_raw) begin
      chunk = stage4_data;
    end else if (stage4_first) begin
      chunk = ({90'b0, stage4_data[127:0], 38'b0} << stage4_dw) | {213'b0, stage4_data[170:128]};
    end else begin
      chunk = {128'b0, stage4_data[127:0]};
    end
  end

  assign rotated_fine = rotate_left(chunk, {5'b0, stage4_pointer[2:0]});

  // rotated chunk register
  logic         stage5_valid;
  logic         stage5_clk;
  logic         stage5_raw;
  logic         stage5_end;
  logic [7:3]   stage5_pointer;
  logic [47:0]  stage5_pointer_terms;
  logic         stage5_carry;
  logic [7:0]   stage5_end_pointer;
  logic [255:0] stage5_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else if (advance) begin
      stage5_valid <= stage4_valid;
    end
  end

  rtc_clock_gate u_stage5_gate (
    .clk     (clk),
    .enable  (advance & stage4_valid),
    .scan_en (scan_en),
    .gclk    (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_raw           <= stage4_raw;
    stage5_end           <= stage4_end;
    stage5_pointer       <= stage4_pointer[7:3];
    stage5_pointer_terms <= decode(stage4_pointer);
    stage5_carry         <= stage4_carry;
    stage5_end_pointer   <= stage4_end_pointer;
    stage5_data          <= rotated_fine;
  end

  // coarse rotation and merge
  // Below the pointer the partial word keeps its bits. A chunk that reaches the end of
  // the word completes it, and its wrapped bits start the next partial word.
  logic [255:0] rotated;
  logic [255:0] low_mask;
  logic [255:0] merged;
  logic [255:0] partial;
  logic         partial_clk;
  logic         flush_pending;
  logic         flush_last;
  logic         flush_full;
  logic [47:0]  flush_terms;
  logic [255:0] flush_mask;
  logic         carry_word;
  logic         queue_push;
  logic [255:0] queue_word;
  logic         queue_word_last;

  assign rotated = rotate_left(stage5_data, {stage5_pointer, 3'b0});

  assign low_mask = below(stage5_pointer_terms);

  for (genvar b = 0; b < 256; b++) begin : g_merge
    assign merged[b] = low_mask[b] ? partial[b] : rotated[b];
  end

  rtc_clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (advance & stage5_valid),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial       <= stage5_carry ? rotated : merged;
    flush_last    <= stage5_end;
    flush_full    <= stage5_end_pointer == 8'd0;
    flush_terms   <= decode(stage5_end_pointer);
  end

  // flush of the last partial word
  // A tile's last word, and every raw word, is queued from the partial register one
  // cycle later, masked above the tile's end. The next chunk then starts a tile at bit
  // 0, where no coded chunk completes a word, so a flush and a completed word never
  // meet in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else if (advance) begin
      flush_pending <= stage5_valid & (stage5_raw | (stage5_end & (stage5_end_pointer != 8'd0)));
    end
  end

  // A flush and a completed word in one cycle would need two queue entries. The check counts only from the
  // first edge that samples rst_n low outside scan shift. Shift edges load the gated stages while the valid
  // bits follow advance, and a gate-level run of the top starts on random state for up to three edges before
  // its reset pipeline brings rst_n low. The flag drives nothing but the assertion, so synthesis removes it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || scan_en || !reset_seen) !(flush_pending & carry_word));

  assign flush_mask      = {256{flush_full}} | below(flush_terms);
  assign carry_word      = stage5_valid & ~stage5_raw & stage5_carry;
  assign queue_push      = advance & (flush_pending | carry_word);
  assign queue_word      = flush_pending ? (partial & flush_mask) : merged;
  assign queue_word_last = flush_pending ? flush_last : (stage5_end & (stage5_end_pointer == 8'd0));

  // output queue
  // Words are written at the write pointer and read at the read pointer, both one-hot,
  // so word_ready moves only the pointers and never steers a 256-bit entry.
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [QUEUE_DEPTH-1:0] write_select;
  logic [QUEUE_DEPTH-1:0] read_select;
  logic [COUNT_BITS-1:0]  queue_count;
  logic                   queue_pop;

  assign queue_pop  = word_valid & word_ready;
  assign word_valid = queue_count != '0;
  assign advance    = queue_count != COUNT_BITS'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= QUEUE_DEPTH'(1);
      read_select  <= QUEUE_DEPTH'(1);
      queue_count  <= '0;
    end else begin
      if (queue_push) begin
        write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
      end
      if (queue_pop) begin
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      end
      if (queue_push & ~queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop & ~queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic         entry_clk;
    logic [255:0] entry_data;
    logic         entry_last;
    logic [255:0] read_data;
    logic         read_last;

    rtc_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (queue_push & write_select[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= queue_word;
      entry_last <= queue_word_last;
    end

    if (i == 0) begin : g_first
      assign read_data = read_select[i] ? entry_data : '0;
      assign read_last = read_select[i] & entry_last;
    end else begin : g_next
      assign read_data = g_queue[i - 1].read_data | (read_select[i] ? entry_data : '0);
      assign read_last = g_queue[i - 1].read_last | (read_select[i] & entry_last);
    end
  end

  assign word_data = g_queue[QUEUE_DEPTH - 1].read_data;
  assign word_last = g_queue[QUEUE_DEPTH - 1].read_last;

endmodule
