// Kopje-RTC top: eight slices, tile-in steering, coded-out and metadata merges, registers
module kopje_rtc (
  input  logic         clk,
  input  logic         clk_axi,
  input  logic         rst_n,
  input  logic         rst_axi_n,

  input  logic         tin0_valid,
  output logic         tin0_ready,
  input  logic [255:0] tin0_data,
  input  logic [27:0]  tin0_addr,
  input  logic         tin0_last,

  input  logic         tin1_valid,
  output logic         tin1_ready,
  input  logic [255:0] tin1_data,
  input  logic [27:0]  tin1_addr,
  input  logic         tin1_last,

  input  logic         tin2_valid,
  output logic         tin2_ready,
  input  logic [255:0] tin2_data,
  input  logic [27:0]  tin2_addr,
  input  logic         tin2_last,

  input  logic         tin3_valid,
  output logic         tin3_ready,
  input  logic [255:0] tin3_data,
  input  logic [27:0]  tin3_addr,
  input  logic         tin3_last,

  output logic         cout0_valid,
  input  logic         cout0_ready,
  output logic [255:0] cout0_data,
  output logic [31:0]  cout0_addr,
  output logic         cout0_last,

  output logic         cout1_valid,
  input  logic         cout1_ready,
  output logic [255:0] cout1_data,
  output logic [31:0]  cout1_addr,
  output logic         cout1_last,

  output logic         cout2_valid,
  input  logic         cout2_ready,
  output logic [255:0] cout2_data,
  output logic [31:0]  cout2_addr,
  output logic         cout2_last,

  output logic         cout3_valid,
  input  logic         cout3_ready,
  output logic [255:0] cout3_data,
  output logic [31:0]  cout3_addr,
  output logic         cout3_last,

  output logic         meta_valid,
  input  logic         meta_ready,
  output logic [63:0]  meta_data,
  output logic [1:0]   meta_keep,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Port buses by index
  logic [3:0]        tin_valid;
  logic [3:0]        tin_ready;
  logic [3:0][255:0] tin_data;
  logic [3:0][27:0]  tin_addr;
  logic [3:0]        tin_last;
  logic [3:0]        cout_valid;
  logic [3:0]        cout_ready;
  logic [3:0][255:0] cout_data;
  logic [3:0][31:0]  cout_addr;
  logic [3:0]        cout_last;
  assign tin_valid[0]  = tin0_valid;
  assign tin0_ready    = tin_ready[0];
  assign tin_data[0]   = tin0_data;
  assign tin_addr[0]   = tin0_addr;
  assign tin_last[0]   = tin0_last;
  assign cout0_valid   = cout_valid[0];
  assign cout_ready[0] = cout0_ready;
  assign cout0_data    = cout_data[0];
  assign cout0_addr    = cout_addr[0];
  assign cout0_last    = cout_last[0];
  assign tin_valid[1]  = tin1_valid;
  assign tin1_ready    = tin_ready[1];
  assign tin_data[1]   = tin1_data;
  assign tin_addr[1]   = tin1_addr;
  assign tin_last[1]   = tin1_last;
  assign cout1_valid   = cout_valid[1];
  assign cout_ready[1] = cout1_ready;
  assign cout1_data    = cout_data[1];
  assign cout1_addr    = cout_addr[1];
  assign cout1_last    = cout_last[1];
  assign tin_valid[2]  = tin2_valid;
  assign tin2_ready    = tin_ready[2];
  assign tin_data[2]   = tin2_data;
  assign tin_addr[2]   = tin2_addr;
  assign tin_last[2]   = tin2_last;
  assign cout2_valid   = cout_valid[2];
  assign cout_ready[2] = cout2_ready;
  assign cout2_data    = cout_data[2];
  assign cout2_addr    = cout_addr[2];
  assign cout2_last    = cout_last[2];
  assign tin_valid[3]  = tin3_valid;
  assign tin3_ready    = tin_ready[3];
  assign tin_data[3]   = tin3_data;
  assign tin_addr[3]   = tin3_addr;
  assign tin_last[3]   = tin3_last;
  assign cout3_valid   = cout_valid[3];
  assign cout_ready[3] = cout3_ready;
  assign cout3_data    = cout_data[3];
  assign cout3_addr    = cout_addr[3];
  assign cout3_last    = cout_last[3];
  // Scan chains are stitched after synthesis
  assign scan_out = 9'd0;

  // Reset copies
  logic [7:0] slice_rst_n;
  logic [3:0] steer_rst_n;
  logic [3:0] fifo_rst_n;
  logic       east_rst_n;
  logic       north_rst_n;

  rtc_reset_pipe u_reset_pipe (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_rst_n (slice_rst_n),
    .steer_rst_n (steer_rst_n),
    .fifo_rst_n  (fifo_rst_n),
    .east_rst_n  (east_rst_n),
    .north_rst_n (north_rst_n)
  );

  // Slice-side buses, indexed by slice
  logic [7:0]        slice_tin_valid;
  logic [3:0][255:0] pair_tin_data;
  logic [3:0][27:0]  pair_tin_addr;
  logic [3:0]        pair_tin_last;
  logic [3:0]        pair_tin_drop;
  logic [3:0]        pair_code_en;
  logic [3:0][3:0]   pair_max_sectors;
  logic [7:0]        slice_tin_credit;
  logic [7:0]        slice_cout_valid;
  logic [7:0][255:0] slice_cout_data;
  logic [7:0][31:0]  slice_cout_addr;
  logic [7:0]        slice_cout_last;
  logic [7:0]        slice_cout_credit;
  logic [7:0]        slice_meta_valid;
  logic [7:0][31:0]  slice_meta_data;
  logic [7:0]        slice_meta_credit;
  logic [7:0]        slice_stat_valid;
  logic [7:0]        slice_stat_raw;

  // Configuration and counters
  logic             ctrl_code_en;
  logic [3:0]       ctrl_max_sectors;
  logic             clear;
  logic             cfg_code_en;
  logic [3:0]       cfg_max_sectors;
  logic [3:0]       tile_done;
  logic [3:0]       tile_dropped;
  logic [3:0]       sector_accepted;
  logic [7:0]       record_accepted;
  logic             axi_phase;
  logic [3:0]       count_select;
  logic [31:0]      count_value;

  rtc_axil_regs u_regs (
    .clk_axi          (clk_axi),
    .rst_axi_n        (rst_axi_n),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .ctrl_code_en     (ctrl_code_en),
    .ctrl_max_sectors (ctrl_max_sectors),
    .clear            (clear),
    .axi_phase        (axi_phase),
    .count_select     (count_select),
    .count_value      (count_value)
  );

  rtc_counters u_counters (
    .clk              (clk),
    .local_rst_n      (north_rst_n),
    .ctrl_code_en     (ctrl_code_en),
    .ctrl_max_sectors (ctrl_max_sectors),
    .clear            (clear),
    .cfg_code_en      (cfg_code_en),
    .cfg_max_sectors  (cfg_max_sectors),
    .tile_done        (tile_done),
    .tile_dropped     (tile_dropped),
    .tile_sent        (slice_stat_valid),
    .tile_raw         (slice_stat_raw),
    .sector_accepted  (sector_accepted),
    .record_accepted  (record_accepted),
    .axi_phase        (axi_phase),
    .count_select     (count_select),
    .count_value      (count_value)
  );

  // Merged coded-out buses by pair, sector acceptance by slice
  // Each column register takes its port buffer's reset copy, so it enters reset on the same edge as the
  // buffer and the slices' port registers, and no sector is left between them.
  logic [3:0]        sector_valid;
  logic [3:0][255:0] sector_data;
  logic [3:0][31:0]  sector_addr;
  logic [3:0]        sector_last;
  logic [3:0]        sector_source;
  logic [7:0]        last_accepted;

  rtc_meta_merge u_meta_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .local_rst_n     (east_rst_n),
    .scan_en         (scan_en),
    .record_valid    (slice_meta_valid),
    .record_data     (slice_meta_data),
    .record_credit   (slice_meta_credit),
    .last_accepted   (last_accepted),
    .meta_valid      (meta_valid),
    .meta_ready      (meta_ready),
    .meta_data       (meta_data),
    .meta_keep       (meta_keep),
    .record_accepted (record_accepted)
  );

  // Pair 0: slices 0 and 1
  rtc_tile_steer u_steer0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .local_rst_n       (steer_rst_n[0]),
    .scan_en           (scan_en),
    .tin_valid         (tin_valid[0]),
    .tin_ready         (tin_ready[0]),
    .tin_data          (tin_data[0]),
    .tin_addr          (tin_addr[0]),
    .tin_last          (tin_last[0]),
    .slice_valid       (slice_tin_valid[1:0]),
    .slice_data        (pair_tin_data[0]),
    .slice_addr        (pair_tin_addr[0]),
    .slice_last        (pair_tin_last[0]),
    .slice_drop        (pair_tin_drop[0]),
    .slice_credit      (slice_tin_credit[1:0]),
    .slice_code_en     (pair_code_en[0]),
    .slice_max_sectors (pair_max_sectors[0]),
    .cfg_code_en       (cfg_code_en),
    .cfg_max_sectors   (cfg_max_sectors),
    .record_accepted   (record_accepted[1:0]),
    .tile_done         (tile_done[0]),
    .tile_dropped      (tile_dropped[0])
  );

  rtc_out_merge u_merge0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .local_rst_n      (fifo_rst_n[0]),
    .scan_en          (scan_en),
    .slice_cout_valid (slice_cout_valid[1:0]),
    .slice_cout_data  (slice_cout_data[1:0]),
    .slice_cout_addr  (slice_cout_addr[1:0]),
    .slice_cout_last  (slice_cout_last[1:0]),
    .sector_valid     (sector_valid[0]),
    .sector_data      (sector_data[0]),
    .sector_addr      (sector_addr[0]),
    .sector_last      (sector_last[0]),
    .sector_source    (sector_source[0])
  );

  rtc_cout_fifo u_cout_fifo0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .local_rst_n     (fifo_rst_n[0]),
    .scan_en         (scan_en),
    .sector_valid    (sector_valid[0]),
    .sector_data     (sector_data[0]),
    .sector_addr     (sector_addr[0]),
    .sector_last     (sector_last[0]),
    .sector_source   (sector_source[0]),
    .cout_credit     (slice_cout_credit[1:0]),
    .cout_valid      (cout_valid[0]),
    .cout_ready      (cout_ready[0]),
    .cout_data       (cout_data[0]),
    .cout_addr       (cout_addr[0]),
    .cout_last       (cout_last[0]),
    .sector_accepted (sector_accepted[0]),
    .last_accepted   (last_accepted[1:0])
  );

  // Pair 1: slices 2 and 3
  rtc_tile_steer u_steer1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .local_rst_n       (steer_rst_n[1]),
    .scan_en           (scan_en),
    .tin_valid         (tin_valid[1]),
    .tin_ready         (tin_ready[1]),
    .tin_data          (tin_data[1]),
    .tin_addr          (tin_addr[1]),
    .tin_last          (tin_last[1]),
    .slice_valid       (slice_tin_valid[3:2]),
    .slice_data        (pair_tin_data[1]),
    .slice_addr        (pair_tin_addr[1]),
    .slice_last        (pair_tin_last[1]),
    .slice_drop        (pair_tin_drop[1]),
    .slice_credit      (slice_tin_credit[3:2]),
    .slice_code_en     (pair_code_en[1]),
    .slice_max_sectors (pair_max_sectors[1]),
    .cfg_code_en       (cfg_code_en),
    .cfg_max_sectors   (cfg_max_sectors),
    .record_accepted   (record_accepted[3:2]),
    .tile_done         (tile_done[1]),
    .tile_dropped      (tile_dropped[1])
  );

  rtc_out_merge u_merge1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .local_rst_n      (fifo_rst_n[1]),
    .scan_en          (scan_en),
    .slice_cout_valid (slice_cout_valid[3:2]),
    .slice_cout_data  (slice_cout_data[3:2]),
    .slice_cout_addr  (slice_cout_addr[3:2]),
    .slice_cout_last  (slice_cout_last[3:2]),
    .sector_valid     (sector_valid[1]),
    .sector_data      (sector_data[1]),
    .sector_addr      (sector_addr[1]),
    .sector_last      (sector_last[1]),
    .sector_source    (sector_source[1])
  );

  rtc_cout_fifo u_cout_fifo1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .local_rst_n     (fifo_rst_n[1]),
    .scan_en         (scan_en),
    .sector_valid    (sector_valid[1]),
    .sector_data     (sector_data[1]),
    .sector_addr     (sector_addr[1]),
    .sector_last     (sector_last[1]),
    .sector_source   (sector_source[1]),
    .cout_credit     (slice_cout_credit[3:2]),
    .cout_valid      (cout_valid[1]),
    .cout_ready      (cout_ready[1]),
    .cout_data       (cout_data[1]),
    .cout_addr       (cout_addr[1]),
    .cout_last       (cout_last[1]),
    .sector_accepted (sector_accepted[1]),
    .last_accepted   (last_accepted[3:2])
  );

  // Pair 2: slices 4 and 5
  rtc_tile_steer u_steer2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .local_rst_n       (steer_rst_n[2]),
    .scan_en           (scan_en),
    .tin_valid         (tin_valid[2]),
    .tin_ready         (tin_ready[2]),
    .tin_data          (tin_data[2]),
    .tin_addr          (tin_addr[2]),
    .tin_last          (tin_last[2]),
    .slice_valid       (slice_tin_valid[5:4]),
    .slice_data        (pair_tin_data[2]),
    .slice_addr        (pair_tin_addr[2]),
    .slice_last        (pair_tin_last[2]),
    .slice_drop        (pair_tin_drop[2]),
    .slice_credit      (slice_tin_credit[5:4]),
    .slice_code_en     (pair_code_en[2]),
    .slice_max_sectors (pair_max_sectors[2]),
    .cfg_code_en       (cfg_code_en),
    .cfg_max_sectors   (cfg_max_sectors),
    .record_accepted   (record_accepted[5:4]),
    .tile_done         (tile_done[2]),
    .tile_dropped      (tile_dropped[2])
  );

  rtc_out_merge u_merge2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .local_rst_n      (fifo_rst_n[2]),
    .scan_en          (scan_en),
    .slice_cout_valid (slice_cout_valid[5:4]),
    .slice_cout_data  (slice_cout_data[5:4]),
    .slice_cout_addr  (slice_cout_addr[5:4]),
    .slice_cout_last  (slice_cout_last[5:4]),
    .sector_valid     (sector_valid[2]),
    .sector_data      (sector_data[2]),
    .sector_addr      (sector_addr[2]),
    .sector_last      (sector_last[2]),
    .sector_source    (sector_source[2])
  );

  rtc_cout_fifo u_cout_fifo2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .local_rst_n     (fifo_rst_n[2]),
    .scan_en         (scan_en),
    .sector_valid    (sector_valid[2]),
    .sector_data     (sector_data[2]),
    .sector_addr     (sector_addr[2]),
    .sector_last     (sector_last[2]),
    .sector_source   (sector_source[2]),
    .cout_credit     (slice_cout_credit[5:4]),
    .cout_valid      (cout_valid[2]),
    .cout_ready      (cout_ready[2]),
    .cout_data       (cout_data[2]),
    .cout_addr       (cout_addr[2]),
    .cout_last       (cout_last[2]),
    .sector_accepted (sector_accepted[2]),
    .last_accepted   (last_accepted[5:4])
  );

  // Pair 3: slices 6 and 7
  rtc_tile_steer u_steer3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .local_rst_n       (steer_rst_n[3]),
    .scan_en           (scan_en),
    .tin_valid         (tin_valid[3]),
    .tin_ready         (tin_ready[3]),
    .tin_data          (tin_data[3]),
    .tin_addr          (tin_addr[3]),
    .tin_last          (tin_last[3]),
    .slice_valid       (slice_tin_valid[7:6]),
    .slice_data        (pair_tin_data[3]),
    .slice_addr        (pair_tin_addr[3]),
    .slice_last        (pair_tin_last[3]),
    .slice_drop        (pair_tin_drop[3]),
    .slice_credit      (slice_tin_credit[7:6]),
    .slice_code_en     (pair_code_en[3]),
    .slice_max_sectors (pair_max_sectors[3]),
    .cfg_code_en       (cfg_code_en),
    .cfg_max_sectors   (cfg_max_sectors),
    .record_accepted   (record_accepted[7:6]),
    .tile_done         (tile_done[3]),
    .tile_dropped      (tile_dropped[3])
  );

  rtc_out_merge u_merge3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .local_rst_n      (fifo_rst_n[3]),
    .scan_en          (scan_en),
    .slice_cout_valid (slice_cout_valid[7:6]),
    .slice_cout_data  (slice_cout_data[7:6]),
    .slice_cout_addr  (slice_cout_addr[7:6]),
    .slice_cout_last  (slice_cout_last[7:6]),
    .sector_valid     (sector_valid[3]),
    .sector_data      (sector_data[3]),
    .sector_addr      (sector_addr[3]),
    .sector_last      (sector_last[3]),
    .sector_source    (sector_source[3])
  );

  rtc_cout_fifo u_cout_fifo3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .local_rst_n     (fifo_rst_n[3]),
    .scan_en         (scan_en),
    .sector_valid    (sector_valid[3]),
    .sector_data     (sector_data[3]),
    .sector_addr     (sector_addr[3]),
    .sector_last     (sector_last[3]),
    .sector_source   (sector_source[3]),
    .cout_credit     (slice_cout_credit[7:6]),
    .cout_valid      (cout_valid[3]),
    .cout_ready      (cout_ready[3]),
    .cout_data       (cout_data[3]),
    .cout_addr       (cout_addr[3]),
    .cout_last       (cout_last[3]),
    .sector_accepted (sector_accepted[3]),
    .last_accepted   (last_accepted[7:6])
  );

  rtc_slice u_slice0 (
    .clk               (clk),
    .rst_n             (slice_rst_n[0]),
    .tin_valid         (slice_tin_valid[0]),
    .tin_data          (pair_tin_data[0]),
    .tin_addr          (pair_tin_addr[0]),
    .tin_last          (pair_tin_last[0]),
    .tin_drop          (pair_tin_drop[0]),
    .tin_credit        (slice_tin_credit[0]),
    .cout_valid        (slice_cout_valid[0]),
    .cout_data         (slice_cout_data[0]),
    .cout_addr         (slice_cout_addr[0]),
    .cout_last         (slice_cout_last[0]),
    .cout_credit       (slice_cout_credit[0]),
    .meta_valid        (slice_meta_valid[0]),
    .meta_data         (slice_meta_data[0]),
    .meta_credit       (slice_meta_credit[0]),
    .cfg_code_en       (pair_code_en[0]),
    .cfg_max_sectors   (pair_max_sectors[0]),
    .cfg_phase         (1'b0),
    .stat_tile_valid   (slice_stat_valid[0]),
    .stat_tile_raw     (slice_stat_raw[0]),
    .stat_tile_sectors (),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          ()
  );

  rtc_slice u_slice1 (
    .clk               (clk),
    .rst_n             (slice_rst_n[1]),
    .tin_valid         (slice_tin_valid[1]),
    .tin_data          (pair_tin_data[0]),
    .tin_addr          (pair_tin_addr[0]),
    .tin_last          (pair_tin_last[0]),
    .tin_drop          (pair_tin_drop[0]),
    .tin_credit        (slice_tin_credit[1]),
    .cout_valid        (slice_cout_valid[1]),
    .cout_data         (slice_cout_data[1]),
    .cout_addr         (slice_cout_addr[1]),
    .cout_last         (slice_cout_last[1]),
    .cout_credit       (slice_cout_credit[1]),
    .meta_valid        (slice_meta_valid[1]),
    .meta_data         (slice_meta_data[1]),
    .meta_credit       (slice_meta_credit[1]),
    .cfg_code_en       (pair_code_en[0]),
    .cfg_max_sectors   (pair_max_sectors[0]),
    .cfg_phase         (1'b1),
    .stat_tile_valid   (slice_stat_valid[1]),
    .stat_tile_raw     (slice_stat_raw[1]),
    .stat_tile_sectors (),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          ()
  );

  rtc_slice u_slice2 (
    .clk               (clk),
    .rst_n             (slice_rst_n[2]),
    .tin_valid         (slice_tin_valid[2]),
    .tin_data          (pair_tin_data[1]),
    .tin_addr          (pair_tin_addr[1]),
    .tin_last          (pair_tin_last[1]),
    .tin_drop          (pair_tin_drop[1]),
    .tin_credit        (slice_tin_credit[2]),
    .cout_valid        (slice_cout_valid[2]),
    .cout_data         (slice_cout_data[2]),
    .cout_addr         (slice_cout_addr[2]),
    .cout_last         (slice_cout_last[2]),
    .cout_credit       (slice_cout_credit[2]),
    .meta_valid        (slice_meta_valid[2]),
    .meta_data         (slice_meta_data[2]),
    .meta_credit       (slice_meta_credit[2]),
    .cfg_code_en       (pair_code_en[1]),
    .cfg_max_sectors   (pair_max_sectors[1]),
    .cfg_phase         (1'b0),
    .stat_tile_valid   (slice_stat_valid[2]),
    .stat_tile_raw     (slice_stat_raw[2]),
    .stat_tile_sectors (),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          ()
  );

  rtc_slice u_slice3 (
    .clk               (clk),
    .rst_n             (slice_rst_n[3]),
    .tin_valid         (slice_tin_valid[3]),
    .tin_data          (pair_tin_data[1]),
    .tin_addr          (pair_tin_addr[1]),
    .tin_last          (pair_tin_last[1]),
    .tin_drop          (pair_tin_drop[1]),
    .tin_credit        (slice_tin_credit[3]),
    .cout_valid        (slice_cout_valid[3]),
    .cout_data         (slice_cout_data[3]),
    .cout_addr         (slice_cout_addr[3]),
    .cout_last         (slice_cout_last[3]),
    .cout_credit       (slice_cout_credit[3]),
    .meta_valid        (slice_meta_valid[3]),
    .meta_data         (slice_meta_data[3]),
    .meta_credit       (slice_meta_credit[3]),
    .cfg_code_en       (pair_code_en[1]),
    .cfg_max_sectors   (pair_max_sectors[1]),
    .cfg_phase         (1'b1),
    .stat_tile_valid   (slice_stat_valid[3]),
    .stat_tile_raw     (slice_stat_raw[3]),
    .stat_tile_sectors (),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          ()
  );

  rtc_slice u_slice4 (
    .clk               (clk),
    .rst_n             (slice_rst_n[4]),
    .tin_valid         (slice_tin_valid[4]),
    .tin_data          (pair_tin_data[2]),
    .tin_addr          (pair_tin_addr[2]),
    .tin_last          (pair_tin_last[2]),
    .tin_drop          (pair_tin_drop[2]),
    .tin_credit        (slice_tin_credit[4]),
    .cout_valid        (slice_cout_valid[4]),
    .cout_data         (slice_cout_data[4]),
    .cout_addr         (slice_cout_addr[4]),
    .cout_last         (slice_cout_last[4]),
    .cout_credit       (slice_cout_credit[4]),
    .meta_valid        (slice_meta_valid[4]),
    .meta_data         (slice_meta_data[4]),
    .meta_credit       (slice_meta_credit[4]),
    .cfg_code_en       (pair_code_en[2]),
    .cfg_max_sectors   (pair_max_sectors[2]),
    .cfg_phase         (1'b0),
    .stat_tile_valid   (slice_stat_valid[4]),
    .stat_tile_raw     (slice_stat_raw[4]),
    .stat_tile_sectors (),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          ()
  );

  rtc_slice u_slice5 (
    .clk               (clk),
    .rst_n             (slice_rst_n[5]),
    .tin_valid         (slice_tin_valid[5]),
    .tin_data          (pair_tin_data[2]),
    .tin_addr          (pair_tin_addr[2]),
    .tin_last          (pair_tin_last[2]),
    .tin_drop          (pair_tin_drop[2]),
    .tin_credit        (slice_tin_credit[5]),
    .cout_valid        (slice_cout_valid[5]),
    .cout_data         (slice_cout_data[5]),
    .cout_addr         (slice_cout_addr[5]),
    .cout_last         (slice_cout_last[5]),
    .cout_credit       (slice_cout_credit[5]),
    .meta_valid        (slice_meta_valid[5]),
    .meta_data         (slice_meta_data[5]),
    .meta_credit       (slice_meta_credit[5]),
    .cfg_code_en       (pair_code_en[2]),
    .cfg_max_sectors   (pair_max_sectors[2]),
    .cfg_phase         (1'b1),
    .stat_tile_valid   (slice_stat_valid[5]),
    .stat_tile_raw     (slice_stat_raw[5]),
    .stat_tile_sectors (),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          ()
  );

  rtc_slice u_slice6 (
    .clk               (clk),
    .rst_n             (slice_rst_n[6]),
    .tin_valid         (slice_tin_valid[6]),
    .tin_data          (pair_tin_data[3]),
    .tin_addr          (pair_tin_addr[3]),
    .tin_last          (pair_tin_last[3]),
    .tin_drop          (pair_tin_drop[3]),
    .tin_credit        (slice_tin_credit[6]),
    .cout_valid        (slice_cout_valid[6]),
    .cout_data         (slice_cout_data[6]),
    .cout_addr         (slice_cout_addr[6]),
    .cout_last         (slice_cout_last[6]),
    .cout_credit       (slice_cout_credit[6]),
    .meta_valid        (slice_meta_valid[6]),
    .meta_data         (slice_meta_data[6]),
    .meta_credit       (slice_meta_credit[6]),
    .cfg_code_en       (pair_code_en[3]),
    .cfg_max_sectors   (pair_max_sectors[3]),
    .cfg_phase         (1'b0),
    .stat_tile_valid   (slice_stat_valid[6]),
    .stat_tile_raw     (slice_stat_raw[6]),
    .stat_tile_sectors (),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          ()
  );

  rtc_slice u_slice7 (
    .clk               (clk),
    .rst_n             (slice_rst_n[7]),
    .tin_valid         (slice_tin_valid[7]),
    .tin_data          (pair_tin_data[3]),
    .tin_addr          (pair_tin_addr[3]),
    .tin_last          (pair_tin_last[3]),
    .tin_drop          (pair_tin_drop[3]),
    .tin_credit        (slice_tin_credit[7]),
    .cout_valid        (slice_cout_valid[7]),
    .cout_data         (slice_cout_data[7]),
    .cout_addr         (slice_cout_addr[7]),
    .cout_last         (slice_cout_last[7]),
    .cout_credit       (slice_cout_credit[7]),
    .meta_valid        (slice_meta_valid[7]),
    .meta_data         (slice_meta_data[7]),
    .meta_credit       (slice_meta_credit[7]),
    .cfg_code_en       (pair_code_en[3]),
    .cfg_max_sectors   (pair_max_sectors[3]),
    .cfg_phase         (1'b1),
    .stat_tile_valid   (slice_stat_valid[7]),
    .stat_tile_raw     (slice_stat_raw[7]),
    .stat_tile_sectors (),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          ()
  );

endmodule
