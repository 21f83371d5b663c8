// Tile-in steering for one port and its pair of slices.
// The edge register frames each beat (16 beats, the last with tin_last) and marks short and long tiles for
// dropping. In the next cycle a tile's first beat picks its slice: the slice that still holds its index in
// flight, else the one with more free input slots, else the one that did not take the previous tile. A choice
// register at the port holds the beat with one valid per slice, and the column register beside the pair then
// feeds both slices. Each slice has a tracker of its unfinished tile indices, oldest first, pushed at a tile's
// first beat and popped when its record is accepted on the metadata port.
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
  // The pick and the port's valid and last arrive late, so the slot check is made for each pick and for a
  // pending one-beat tile or none, and the late signals select the result.
  logic            ready_idle;
  logic            ready_last;
  logic            tin_ready_q;
  logic [1:0][2:0] free_kept;
  logic [1:0][3:0] track_count_kept;
  logic [1:0][1:0] kept_ok;
  logic [1:0][1:0] taken_ok;
  logic [1:0][1:0] slots_ok_by_case;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      free_kept[s]        = free_q[s] + {2'd0, column_credit_q[s]};
      track_count_kept[s] = track_count_q[s] - {3'd0, pop_q[s]} - {3'd0, unpush[s]};
      for (int c = 0; c < 2; c++) begin
        kept_ok[s][c]  = (free_kept[s] > 3'(c)) & (track_count_kept[s] < 4'(TRACK_DEPTH));
        taken_ok[s][c] = ((free_kept[s] - 3'd1) > 3'(c))
                       & (edge_last_q ? (track_count_kept[s] < 4'(TRACK_DEPTH))
                                      : (track_count_kept[s] < 4'(TRACK_DEPTH - 1)));
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 2; c++) begin
        slots_ok_by_case[p][c] = 1'b1;
        for (int s = 0; s < 2; s++) begin
          if (new_tile && p == s) begin
            slots_ok_by_case[p][c] &= taken_ok[s][c];
          end else begin
            slots_ok_by_case[p][c] &= kept_ok[s][c];
          end
        end
      end
    end
  end

  assign ready_idle = in_tile ? tin_ready_q : slots_ok_by_case[pick][0];
  assign ready_last = (discard_q & (beat_q != 4'd0)) ? tin_ready_q : slots_ok_by_case[pick][~in_tile];

  always_ff @(posedge clk) begin
    if (!rst_n || !local_rst_n) begin
      tin_ready_q <= 1'b0;
    end else if (!accept) begin
      tin_ready_q <= ready_idle;
    end else if (tin_last) begin
      tin_ready_q <= ready_last;
    end
  end

  assign tin_ready = tin_ready_q;

  // Choice register. The pick is made here at the port, and the column beside the pair is a full cycle away.
  logic [1:0]   choice_valid_q;
  logic [255:0] choice_data_q;
  logic [27:0]  choice_addr_q;
  logic         choice_last_q;
  logic         choice_drop_q;
  logic         choice_code_en_q;
  logic [3:0]   choice_max_sectors_q;
  logic         choice_gclk;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      choice_valid_q <= 2'b00;
    end else begin
      choice_valid_q[0] <= edge_valid_q & ~dest;
      choice_valid_q[1] <= edge_valid_q & dest;
    end
  end

  rtc_clock_gate u_choice_gate (
    .clk     (clk),
    .enable  (edge_valid_q),
    .scan_en (scan_en),
    .gclk    (choice_gclk)
  );

  always_ff @(posedge choice_gclk) begin
    choice_data_q <= edge_data_q;
    choice_addr_q <= edge_addr_q;
    choice_last_q <= edge_last_q;
    choice_drop_q <= edge_drop_q;
  end

  // The configuration takes the same extra cycle as the beats, so a tile still sees the value of its first beat
  always_ff @(posedge clk) begin
    choice_code_en_q     <= cfg_code_en;
    choice_max_sectors_q <= cfg_max_sectors;
  end

  // Column register
  logic         column_load;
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
      column_valid_q <= choice_valid_q;
    end
  end

  assign column_load = choice_valid_q != 2'b00;

  rtc_clock_gate u_column_gate (
    .clk     (clk),
    .enable  (column_load),
    .scan_en (scan_en),
    .gclk    (column_gclk)
  );

  // Data and index are held inverted. The kit's flops have only a QN output, so this saves an inverter per bit
  // on each side of the register.
  always_ff @(posedge column_gclk) begin
    column_data_n_q <= ~choice_data_q;
    column_addr_n_q <= ~choice_addr_q;
    column_last_q   <= choice_last_q;
    column_drop_q   <= choice_drop_q;
  end

  always_ff @(posedge clk) begin
    column_code_en_q     <= choice_code_en_q;
    column_max_sectors_q <= choice_max_sectors_q;
  end

  assign slice_valid       = column_valid_q;
  assign slice_data        = ~column_data_n_q;
  assign slice_addr        = ~column_addr_n_q;
  assign slice_last        = column_last_q;
  assign slice_drop        = column_drop_q;
  assign slice_code_en     = column_code_en_q;
  assign slice_max_sectors = column_max_sectors_q;

endmodule
