// Tile-in port of the slice: data, index, last and drop are read only with tin_valid. Two copies of
// rtc_ingress see the same valid, configuration and downstream inputs, and the other four fields differ
// freely in cycles without a beat. Both copies start from zeros.
module ingress_idle_fields (
  input logic         clk,
  input logic         rst_n,
  input logic         port_rst_n,
  input logic         tin_valid,
  input logic [255:0] tin_data_a,
  input logic [27:0]  tin_addr_a,
  input logic         tin_last_a,
  input logic         tin_drop_a,
  input logic [255:0] tin_data_b,
  input logic [27:0]  tin_addr_b,
  input logic         tin_last_b,
  input logic         tin_drop_b,
  input logic         cfg_code_en,
  input logic [3:0]   cfg_max_sectors,
  input logic         slot_free,
  input logic [1:0]   look_slot,
  input logic [1:0]   look_subblock
);

  always_comb begin
    if (tin_valid) begin
      assume (tin_data_a == tin_data_b);
      assume (tin_addr_a == tin_addr_b);
      assume (tin_last_a == tin_last_b);
      assume (tin_drop_a == tin_drop_b);
    end
  end

  logic         desc_valid_a, desc_valid_b;
  logic [27:0]  desc_index_a, desc_index_b;
  logic [3:0]   desc_code_a, desc_code_b;
  logic         wr_valid_a, wr_valid_b;
  logic [5:0]   wr_addr_a, wr_addr_b;
  logic [255:0] wr_data_a, wr_data_b;
  logic         tile_pending_a, tile_pending_b;
  logic         tin_credit_a, tin_credit_b;
  logic         look_raw_a, look_raw_b;
  logic [19:0]  look_base_a, look_base_b;
  logic [11:0]  look_dw_a, look_dw_b;
  logic [15:0]  look_mw_a, look_mw_b;

  rtc_ingress copy_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (1'b0),
    .tin_valid       (tin_valid),
    .tin_data        (tin_data_a),
    .tin_addr        (tin_addr_a),
    .tin_last        (tin_last_a),
    .tin_drop        (tin_drop_a),
    .tin_credit      (tin_credit_a),
    .cfg_code_en     (cfg_code_en),
    .cfg_max_sectors (cfg_max_sectors),
    .desc_valid      (desc_valid_a),
    .desc_index      (desc_index_a),
    .desc_code       (desc_code_a),
    .wr_valid        (wr_valid_a),
    .wr_addr         (wr_addr_a),
    .wr_data         (wr_data_a),
    .tile_pending    (tile_pending_a),
    .slot_free       (slot_free),
    .look_slot       (look_slot),
    .look_subblock   (look_subblock),
    .look_raw        (look_raw_a),
    .look_base       (look_base_a),
    .look_dw         (look_dw_a),
    .look_mw         (look_mw_a)
  );

  rtc_ingress copy_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (1'b0),
    .tin_valid       (tin_valid),
    .tin_data        (tin_data_b),
    .tin_addr        (tin_addr_b),
    .tin_last        (tin_last_b),
    .tin_drop        (tin_drop_b),
    .tin_credit      (tin_credit_b),
    .cfg_code_en     (cfg_code_en),
    .cfg_max_sectors (cfg_max_sectors),
    .desc_valid      (desc_valid_b),
    .desc_index      (desc_index_b),
    .desc_code       (desc_code_b),
    .wr_valid        (wr_valid_b),
    .wr_addr         (wr_addr_b),
    .wr_data         (wr_data_b),
    .tile_pending    (tile_pending_b),
    .slot_free       (slot_free),
    .look_slot       (look_slot),
    .look_subblock   (look_subblock),
    .look_raw        (look_raw_b),
    .look_base       (look_base_b),
    .look_dw         (look_dw_b),
    .look_mw         (look_mw_b)
  );

  // Outputs. The write data goes to the input SRAM only with wr_valid.
  always_comb begin
    assert (desc_valid_a == desc_valid_b);
    assert (desc_index_a == desc_index_b);
    assert (desc_code_a == desc_code_b);
    assert (wr_valid_a == wr_valid_b);
    assert (wr_addr_a == wr_addr_b);
    assert (!wr_valid_a || wr_data_a == wr_data_b);
    assert (tile_pending_a == tile_pending_b);
    assert (tin_credit_a == tin_credit_b);
    assert (look_raw_a == look_raw_b);
    assert (look_base_a == look_base_b);
    assert (look_dw_a == look_dw_b);
    assert (look_mw_a == look_mw_b);
  end

  // Registers for the induction: every register agrees, except those loaded from the port fields, which
  // agree while their valid is set
  always_comb begin
    assert (copy_a.port_valid == copy_b.port_valid);
    assert (!copy_a.port_valid || copy_a.port_data == copy_b.port_data);
    assert (!copy_a.port_valid || copy_a.port_addr == copy_b.port_addr);
    assert (!copy_a.port_valid || copy_a.port_last == copy_b.port_last);
    assert (!copy_a.port_valid || copy_a.port_drop == copy_b.port_drop);
    assert (copy_a.port_code_en == copy_b.port_code_en);
    assert (copy_a.port_max_sectors == copy_b.port_max_sectors);
    assert (copy_a.beat == copy_b.beat);
    assert (copy_a.write_slot == copy_b.write_slot);
    assert (copy_a.tile_code_en == copy_b.tile_code_en);
    assert (copy_a.tile_max_sectors == copy_b.tile_max_sectors);
    assert (copy_a.close_index == copy_b.close_index);
    assert (copy_a.close_code_en == copy_b.close_code_en);
    assert (copy_a.close_max_sectors == copy_b.close_max_sectors);
    assert (copy_a.close_slot == copy_b.close_slot);
    assert (copy_a.s1_valid == copy_b.s1_valid);
    assert (copy_a.s1_close == copy_b.s1_close);
    assert (copy_a.s1_row == copy_b.s1_row);
    assert (copy_a.s1_subblock == copy_b.s1_subblock);
    assert (copy_a.s1_slot == copy_b.s1_slot);
    assert (!copy_a.s1_valid || copy_a.s1_infinity == copy_b.s1_infinity);
    assert (copy_a.s2_done == copy_b.s2_done);
    assert (copy_a.s2_close == copy_b.s2_close);
    assert (copy_a.s2_subblock == copy_b.s2_subblock);
    assert (copy_a.s2_slot == copy_b.s2_slot);
    assert (copy_a.group_infinity == copy_b.group_infinity);
    for (int c = 0; c < 4; c++) begin
      assert (copy_a.above[c] == copy_b.above[c]);
      assert (!copy_a.s1_valid || copy_a.s1_zigzag[c] == copy_b.s1_zigzag[c]);
      assert (!copy_a.s1_valid || copy_a.s1_min_left[c] == copy_b.s1_min_left[c]);
      assert (!copy_a.s1_valid || copy_a.s1_min_right[c] == copy_b.s1_min_right[c]);
      assert (!copy_a.s1_valid || copy_a.s1_max_left[c] == copy_b.s1_max_left[c]);
      assert (!copy_a.s1_valid || copy_a.s1_max_right[c] == copy_b.s1_max_right[c]);
      assert (copy_a.group_zigzag[c] == copy_b.group_zigzag[c]);
      assert (copy_a.group_min[c] == copy_b.group_min[c]);
      assert (copy_a.group_max[c] == copy_b.group_max[c]);
    end
    assert (copy_a.s3_done == copy_b.s3_done);
    assert (copy_a.s3_close == copy_b.s3_close);
    assert (copy_a.s3_subblock == copy_b.s3_subblock);
    assert (copy_a.s3_slot == copy_b.s3_slot);
    assert (copy_a.s3_infinity == copy_b.s3_infinity);
    assert (copy_a.s3_base == copy_b.s3_base);
    assert (copy_a.s3_dw == copy_b.s3_dw);
    assert (copy_a.s3_mw == copy_b.s3_mw);
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 4; s++) begin
        assert (copy_a.slot_stats[k][s] == copy_b.slot_stats[k][s]);
      end
    end
    assert (copy_a.slot_raw == copy_b.slot_raw);
    assert (copy_a.s4_close == copy_b.s4_close);
    assert (copy_a.tile_dw_sum == copy_b.tile_dw_sum);
    assert (copy_a.tile_mw_sum == copy_b.tile_mw_sum);
    assert (copy_a.tile_infinity == copy_b.tile_infinity);
    assert (copy_a.s5_close == copy_b.s5_close);
    assert (copy_a.s5_infinity == copy_b.s5_infinity);
    assert (copy_a.sectors == copy_b.sectors);
    assert (copy_a.decided_count == copy_b.decided_count);
    assert (copy_a.credit_count == copy_b.credit_count);
  end

endmodule
