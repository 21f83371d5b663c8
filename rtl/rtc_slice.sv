// Compression slice, the hardened partition placed eight times in the block
module rtc_slice #(
  parameter int PACK_LANES = rtc_pkg::PACK_LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tin_valid,
  input  logic [255:0] tin_data,
  input  logic [27:0]  tin_addr,
  input  logic         tin_last,
  input  logic         tin_drop,
  output logic         tin_credit,

  output logic         cout_valid,
  output logic [255:0] cout_data,
  output logic [31:0]  cout_addr,
  output logic         cout_last,
  input  logic         cout_credit,

  output logic         meta_valid,
  output logic [31:0]  meta_data,
  input  logic         meta_credit,

  input  logic         cfg_code_en,
  input  logic [3:0]   cfg_max_sectors,
  input  logic         cfg_phase,

  output logic         stat_tile_valid,
  output logic         stat_tile_raw,
  output logic [4:0]   stat_tile_sectors,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Reset
  // Port valid and credit registers take port_rst_n, which is low from the first edge that samples the pin low
  // until the registered copy has released the rest of the slice.
  logic reset_q_n;
  logic port_rst_n;

  always_ff @(posedge clk) begin
    reset_q_n <= rst_n;
  end

  assign port_rst_n = rst_n & reset_q_n;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Tile-in and input statistics
  logic         desc_valid;
  logic [27:0]  desc_index;
  logic [3:0]   desc_code;
  logic         wr_valid;
  logic [5:0]   wr_addr;
  logic [255:0] wr_data;
  logic         tile_pending;
  logic         slot_free;
  logic [1:0]   look_slot;
  logic [1:0]   look_subblock;
  logic         look_raw;
  logic [19:0]  look_base;
  logic [11:0]  look_dw;
  logic [15:0]  look_mw;

  rtc_ingress u_ingress (
    .clk             (clk),
    .rst_n           (reset_q_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .tin_valid       (tin_valid),
    .tin_data        (tin_data),
    .tin_addr        (tin_addr),
    .tin_last        (tin_last),
    .tin_drop        (tin_drop),
    .tin_credit      (tin_credit),
    .cfg_code_en     (cfg_code_en),
    .cfg_max_sectors (cfg_max_sectors),
    .desc_valid      (desc_valid),
    .desc_index      (desc_index),
    .desc_code       (desc_code),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .tile_pending    (tile_pending),
    .slot_free       (slot_free),
    .look_slot       (look_slot),
    .look_subblock   (look_subblock),
    .look_raw        (look_raw),
    .look_base       (look_base),
    .look_dw         (look_dw),
    .look_mw         (look_mw)
  );

  // Input buffer reads and regather
  logic          sb_valid;
  logic          sb_ready;
  logic          sb_raw;
  logic          sb_first;
  logic          sb_last;
  logic [1023:0] sb_data;
  logic [19:0]   sb_base;
  logic [11:0]   sb_dw;
  logic [15:0]   sb_mw;

  rtc_transpose u_transpose (
    .clk           (clk),
    .rst_n         (reset_q_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .tile_pending  (tile_pending),
    .slot_free     (slot_free),
    .look_slot     (look_slot),
    .look_subblock (look_subblock),
    .look_raw      (look_raw),
    .look_base     (look_base),
    .look_dw       (look_dw),
    .look_mw       (look_mw),
    .sb_valid      (sb_valid),
    .sb_ready      (sb_ready),
    .sb_raw        (sb_raw),
    .sb_first      (sb_first),
    .sb_last       (sb_last),
    .sb_data       (sb_data),
    .sb_base       (sb_base),
    .sb_dw         (sb_dw),
    .sb_mw         (sb_mw)
  );

  // Coding pipeline
  logic         word_valid;
  logic         word_ready;
  logic [255:0] word_data;
  logic         word_last;

  rtc_coder #(
    .PACK_LANES (PACK_LANES)
  ) u_coder (
    .clk        (clk),
    .rst_n      (reset_q_n),
    .scan_en    (scan_en),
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

  // Output buffer and coded-out port
  logic        rec_valid;
  logic [31:0] rec_data;

  rtc_egress u_egress (
    .clk               (clk),
    .rst_n             (reset_q_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (scan_en),
    .cfg_phase         (cfg_phase),
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word_data         (word_data),
    .word_last         (word_last),
    .desc_valid        (desc_valid),
    .desc_index        (desc_index),
    .desc_code         (desc_code),
    .cout_valid        (cout_valid),
    .cout_data         (cout_data),
    .cout_addr         (cout_addr),
    .cout_last         (cout_last),
    .cout_credit       (cout_credit),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .stat_tile_valid   (stat_tile_valid),
    .stat_tile_raw     (stat_tile_raw),
    .stat_tile_sectors (stat_tile_sectors)
  );

  // Records
  rtc_meta_buffer u_meta (
    .clk         (clk),
    .rst_n       (reset_q_n),
    .port_rst_n  (port_rst_n),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .meta_valid  (meta_valid),
    .meta_data   (meta_data),
    .meta_credit (meta_credit)
  );

endmodule
