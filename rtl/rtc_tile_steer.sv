// Tile-in steering for one port and its pair of slices.
// The edge register frames each beat (16 beats, the last with tin_last) and marks short and long tiles for
// dropping. In the next cycle a tile's first beat picks its slice: the slice that still holds its index in
// flight, else the one with more free input slots, else the one that did not take the previous tile. The
// column register then feeds both slices, with one valid per slice. Each slice has a tracker of its unfinished
// tile indices, oldest first, pushed at a tile's first beat and popped when its record is accepted on the
// metadata port.
module rtc_tile_steer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         local_rst_n,
  input  logic         scan_en,

  input  logic         tin_valid,
  output logic         tin_ready,
  input  logic [255:0] tin_data,
  input  logic [27:0]  tin_addr,
  input  logic         tin_last,

  output logic [1:0]   slice_valid,
  output logic [255:0] slice_data,
  output logic [27:0]  slice_addr,
  output logic         slice_last,
  output logic         slice_drop,
  input  logic [1:0]   slice_credit,
  output logic         slice_code_en,
  output logic [3:0]   slice_max_sectors,

  input  logic         cfg_code_en,
  input  logic [3:0]   cfg_max_sectors,
  input  logic [1:0]   record_accepted,

  output logic         tile_done,
  output logic         tile_dropped
);

  localparam int TRACK_DEPTH = 8;

  // Port edge framing
  logic       accept;
  logic [3:0] beat_q;
  logic       discard_q;
  logic       in_tile;
  logic       full_beat;
  logic       forward;
  logic       forward_last;
  logic       forward_drop;
  logic [3:0] beat_next;
  logic       discard_next;
  logic       in_tile_next;

  assign accept       = tin_valid & tin_ready;
  assign in_tile      = (beat_q != 4'd0) | discard_q;
  assign full_beat    = beat_q == 4'd15;
  assign forward      = accept & ~discard_q;
  assign forward_last = tin_last | full_beat;
  assign forward_drop = tin_last ^ full_beat;

  always_comb begin
    beat_next    = beat_q;
    discard_next = discard_q;
    if (accept) begin
      if (discard_q) begin
        discard_next = ~tin_last;
      end else if (forward_last) begin
        beat_next    = 4'd0;
        discard_next = ~tin_last;
      end else begin
        beat_next = beat_q + 4'd1;
      end
    end
    in_tile_next = (beat_next != 4'd0) | discard_next;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      beat_q    <= 4'd0;
      discard_q <= 1'b0;
    end else begin
      beat_q    <= beat_next;
      discard_q <= discard_next;
    end
  end

  // Edge register
  logic         edge_valid_q;
  logic         edge_first_q;
  logic         edge_last_q;
  logic         edge_drop_q;
  logic [255:0] edge_data_q;
  logic [27:0]  edge_addr_q;
  logic         edge_gclk;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      edge_valid_q <= 1'b0;
    end else begin
      edge_valid_q <= forward;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      edge_first_q <= beat_q == 4'd0;
      edge_last_q  <= forward_last;
      edge_drop_q  <= forward_drop;
    end
  end

  rtc_clock_gate u_edge_gate (
    .clk     (clk),
    .enable  (forward),
    .scan_en (scan_en),
    .gclk    (edge_gclk)
  );

  always_ff @(posedge edge_gclk) begin
    edge_data_q <= tin_data;
    edge_addr_q <= tin_addr;
  end

  assign tile_done    = edge_valid_q & edge_last_q & ~edge_drop_q;
  assign tile_dropped = edge_valid_q & edge_drop_q;

  // In-flight trackers
  logic [1:0][TRACK_DEPTH-1:0][27:0] track_index_q;
  logic [1:0][TRACK_DEPTH-1:0]       track_valid_q;
  logic [1:0][2:0]                   track_head_q;
  logic [1:0][2:0]                   track_tail_q;
  logic [1:0][3:0]                   track_count_q;
  logic [1:0]                        pop_q;
  logic [1:0]                        in_flight;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      pop_q <= 2'b00;
    end else begin
      pop_q <= record_accepted;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      in_flight[s] = 1'b0;
      for (int i = 0; i < TRACK_DEPTH; i++) begin
        if (track_valid_q[s][i] && track_index_q[s][i] == edge_addr_q) begin
          in_flight[s] = 1'b1;
        end
      end
    end
  end

  // Slice choice
  logic [1:0][2:0] free_q;
  logic [1:0]      column_credit_q;
  logic            dest_q;
  logic            new_tile;
  logic            more_free_0;
  logic            more_free_1;
  logic            pick;
  logic            dest;
  logic [1:0]      take;
  logic [1:0]      push;
  logic [1:0]      unpush;

  assign new_tile    = edge_valid_q & edge_first_q;
  assign more_free_0 = free_q[0] > free_q[1];
  assign more_free_1 = free_q[1] > free_q[0];

  always_comb begin
    if (in_flight[0]) begin
      pick = 1'b0;
    end else if (in_flight[1]) begin
      pick = 1'b1;
    end else if (more_free_0) begin
      pick = 1'b0;
    end else if (more_free_1) begin
      pick = 1'b1;
    end else begin
      // A tie goes against the previous tile, because two tiles in a row keep a slice's input buffer busy
      // with writes for 32 cycles and starve its coder.
      pick = ~dest_q;
    end
  end

  assign dest = edge_first_q ? pick : dest_q;

  // A one-beat tile is always short, so it is never pushed
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      take[s]   = new_tile & (pick == s[0]);
      push[s]   = take[s] & ~edge_last_q;
      unpush[s] = edge_valid_q & edge_drop_q & ~edge_first_q & (dest_q == s[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      dest_q <= 1'b0;
    end else if (new_tile) begin
      dest_q <= pick;
    end
  end

  // Tracker update
  logic [1:0][3:0] track_count_next;
  logic [1:0][2:0] unpush_slot;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      unpush_slot[s]      = track_tail_q[s] - 3'd1;
      track_count_next[s] = track_count_q[s] + {3'd0, push[s]} - {3'd0, pop_q[s]} - {3'd0, unpush[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      track_valid_q <= '0;
      track_head_q  <= '0;
      track_tail_q  <= '0;
      track_count_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        track_count_q[s] <= track_count_next[s];
        if (pop_q[s]) begin
          track_valid_q[s][track_head_q[s]] <= 1'b0;
          track_head_q[s]                   <= track_head_q[s] + 3'd1;
        end
        if (push[s]) begin
          track_valid_q[s][track_tail_q[s]] <= 1'b1;
          track_tail_q[s]                   <= track_tail_q[s] + 3'd1;
        end
        if (unpush[s]) begin
          track_valid_q[s][unpush_slot[s]] <= 1'b0;
          track_tail_q[s]                  <= unpush_slot[s];
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_track
    for (genvar i = 0; i < TRACK_DEPTH; i++) begin : g_entry
      logic        entry_load;
      logic        entry_gclk;
      logic [27:0] index_q;

      assign entry_load = push[s] & (track_tail_q[s] == i[2:0]);

      rtc_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (entry_load),
        .scan_en (scan_en),
        .gclk    (entry_gclk)
      );

      always_ff @(posedge entry_gclk) begin
        index_q <= edge_addr_q;
      end

      assign track_index_q[s][i] = index_q;
    end
  end

  // Input slot credits
  logic [1:0][2:0] free_next;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      free_next[s] = free_q[s] + {2'd0, column_credit_q[s]} - {2'd0, take[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      column_credit_q <= 2'b00;
      free_q          <= '0;
    end else begin
      column_credit_q <= slice_credit;
      free_q          <= free_next;
    end
  end

  // Ready, decided at tile boundaries. A one-beat tile accepted now has no slice yet, so it is charged to both.
  logic pending;
  logic slots_ok;
  logic tin_ready_q;

  assign pending  = accept & tin_last & ~in_tile;
  assign slots_ok = (free_next[0] > {2'd0, pending}) & (free_next[1] > {2'd0, pending})
                  & (track_count_next[0] < 4'(TRACK_DEPTH)) & (track_count_next[1] < 4'(TRACK_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n || !local_rst_n) begin
      tin_ready_q <= 1'b0;
    end else if (!in_tile_next) begin
      tin_ready_q <= slots_ok;
    end
  end

  assign tin_ready = tin_ready_q;

  // Column register
  logic [1:0]   column_valid_q;
  logic [255:0] column_data_n_q;
  logic [27:0]  column_addr_n_q;
  logic         column_last_q;
  logic         column_drop_q;
  logic         column_code_en_q;
  logic [3:0]   column_max_sectors_q;
  logic         column_gclk;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      column_valid_q <= 2'b00;
    end else begin
      column_valid_q[0] <= edge_valid_q & ~dest;
      column_valid_q[1] <= edge_valid_q & dest;
    end
  end

  rtc_clock_gate u_column_gate (
    .clk     (clk),
    .enable  (edge_valid_q),
    .scan_en (scan_en),
    .gclk    (column_gclk)
  );

  // Data and index are held inverted. The kit's flops have only a QN output, so this saves an inverter per bit
  // on each side of the register.
  always_ff @(posedge column_gclk) begin
    column_data_n_q <= ~edge_data_q;
    column_addr_n_q <= ~edge_addr_q;
    column_last_q   <= edge_last_q;
    column_drop_q   <= edge_drop_q;
  end

  always_ff @(posedge clk) begin
    column_code_en_q     <= cfg_code_en;
    column_max_sectors_q <= cfg_max_sectors;
  end

  assign slice_valid       = column_valid_q;
  assign slice_data        = ~column_data_n_q;
  assign slice_addr        = ~column_addr_n_q;
  assign slice_last        = column_last_q;
  assign slice_drop        = column_drop_q;
  assign slice_code_en     = column_code_en_q;
  assign slice_max_sectors = column_max_sectors_q;

endmodule
