// Core-domain side of the register block: event counters, the copies of CTRL and CLEAR, and the read snapshot
module rtc_counters (
  input  logic             clk,
  input  logic             local_rst_n,

  input  logic             ctrl_code_en,
  input  logic [3:0]       ctrl_max_sectors,
  input  logic             clear,
  output logic             cfg_code_en,
  output logic [3:0]       cfg_max_sectors,

  input  logic [3:0]       tile_done,
  input  logic [3:0]       tile_dropped,
  input  logic [7:0]       tile_sent,
  input  logic [7:0]       tile_raw,
  input  logic [3:0]       sector_accepted,
  input  logic [7:0]       record_accepted,

  input  logic             axi_phase,
  input  logic [3:0]       count_select,
  output logic [31:0]      count_value
);

  // Copies from the clk_axi domain
  logic       code_en_q;
  logic [3:0] max_sectors_q;
  logic       clear_q;

  always_ff @(posedge clk) begin
    code_en_q     <= ctrl_code_en;
    max_sectors_q <= ctrl_max_sectors;
    clear_q       <= clear;
  end

  assign cfg_code_en     = code_en_q;
  assign cfg_max_sectors = max_sectors_q;

  // Event samples
  logic [3:0] done_q;
  logic [3:0] dropped_q;
  logic [3:0] coded_count_q;
  logic [3:0] raw_count_q;
  logic [2:0] sector_count_q;
  logic [1:0] record_count_q;

  logic [3:0] coded_count;
  logic [3:0] raw_count;
  logic [2:0] sector_count;
  logic [1:0] record_count;

  always_comb begin
    coded_count  = '0;
    raw_count    = '0;
    sector_count = '0;
    record_count = '0;
    for (int s = 0; s < 8; s++) begin
      coded_count = coded_count + {3'd0, tile_sent[s] & ~tile_raw[s]};
      raw_count   = raw_count + {3'd0, tile_sent[s] & tile_raw[s]};
    end
    for (int k = 0; k < 4; k++) begin
      sector_count = sector_count + {2'd0, sector_accepted[k]};
    end
    // Two records at most, from different slices
    for (int s = 0; s < 8; s++) begin
      record_count = record_count + {1'b0, record_accepted[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      done_q         <= '0;
      dropped_q      <= '0;
      coded_count_q  <= '0;
      raw_count_q    <= '0;
      sector_count_q <= '0;
      record_count_q <= '0;
    end else begin
      done_q         <= tile_done;
      dropped_q      <= tile_dropped;
      coded_count_q  <= coded_count;
      raw_count_q    <= raw_count;
      sector_count_q <= sector_count;
      record_count_q <= record_count;
    end
  end

  // Counters
  logic [3:0][31:0] tiles_in;
  logic [3:0][31:0] tiles_dropped;
  logic [31:0]      tiles_coded;
  logic [31:0]      tiles_raw;
  logic [31:0]      sectors_out;
  logic [31:0]      records_out;

  always_ff @(posedge clk) begin
    if (!local_rst_n || clear_q) begin
      tiles_in      <= '0;
      tiles_dropped <= '0;
      tiles_coded   <= '0;
      tiles_raw     <= '0;
      sectors_out   <= '0;
      records_out   <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        tiles_in[k]      <= tiles_in[k] + {31'd0, done_q[k]};
        tiles_dropped[k] <= tiles_dropped[k] + {31'd0, dropped_q[k]};
      end
      tiles_coded <= tiles_coded + {28'd0, coded_count_q};
      tiles_raw   <= tiles_raw + {28'd0, raw_count_q};
      sectors_out <= sectors_out + {29'd0, sector_count_q};
      records_out <= records_out + {30'd0, record_count_q};
    end
  end

  // Read snapshot
  // The clk_axi read register samples the snapshot 35 to 100 ps after a clk edge, so the snapshot loads only on
  // the clk edges between clk_axi edges, and silicon and zero-delay simulation read the same value at any lag.
  // The clk_axi phase register flips at every clk_axi edge, so two equal samples of it mean that the next clk
  // edge falls between clk_axi edges.
  logic        phase_seen_q;
  logic        phase_last_q;
  logic        snapshot_load;
  logic [31:0] selected;
  logic [31:0] snapshot_q;

  always_ff @(posedge clk) begin
    phase_seen_q <= axi_phase;
    phase_last_q <= phase_seen_q;
  end

  assign snapshot_load = phase_seen_q == phase_last_q;

  // Word addresses 0x004 to 0x00F, the register block masks the others
  always_comb begin
    case (count_select[3:2])
      2'd1: selected = tiles_in[count_select[1:0]];
      2'd2: selected = tiles_dropped[count_select[1:0]];
      default: begin
        case (count_select[1:0])
          2'd0: selected = tiles_coded;
          2'd1: selected = tiles_raw;
          2'd2: selected = sectors_out;
          default: selected = records_out;
        endcase
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      snapshot_q <= selected;
    end
  end

  assign count_value = snapshot_q;

endmodule
