// Column register of rtc_tile_steer: a column register that loaded at every edge would hold the same beat
// whenever a slice valid is set
module steer_column_load (
  input logic         clk,
  input logic         rst_n,
  input logic         local_rst_n,
  input logic         tin_valid,
  input logic [255:0] tin_data,
  input logic [27:0]  tin_addr,
  input logic         tin_last,
  input logic [1:0]   slice_credit,
  input logic         cfg_code_en,
  input logic [3:0]   cfg_max_sectors,
  input logic [1:0]   record_accepted
);

  logic [1:0]   slice_valid;
  logic [255:0] slice_data;
  logic [27:0]  slice_addr;
  logic         slice_last;
  logic         slice_drop;
  logic [255:0] choice_data_q;
  logic [27:0]  choice_addr_q;
  logic         choice_last_q;
  logic         choice_drop_q;

  rtc_tile_steer dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .local_rst_n       (local_rst_n),
    .scan_en           (1'b0),
    .tin_valid         (tin_valid),
    .tin_ready         (),
    .tin_data          (tin_data),
    .tin_addr          (tin_addr),
    .tin_last          (tin_last),
    .slice_valid       (slice_valid),
    .slice_data        (slice_data),
    .slice_addr        (slice_addr),
    .slice_last        (slice_last),
    .slice_drop        (slice_drop),
    .slice_credit      (slice_credit),
    .slice_code_en     (),
    .slice_max_sectors (),
    .cfg_code_en       (cfg_code_en),
    .cfg_max_sectors   (cfg_max_sectors),
    .record_accepted   (record_accepted),
    .tile_done         (),
    .tile_dropped      (),
    .choice_data_q     (choice_data_q),
    .choice_addr_q     (choice_addr_q),
    .choice_last_q     (choice_last_q),
    .choice_drop_q     (choice_drop_q)
  );

  // Column register as the mutant has it, loading at every edge
  logic [255:0] every_data;
  logic [27:0]  every_addr;
  logic         every_last;
  logic         every_drop;

  always_ff @(posedge clk) begin
    every_data <= choice_data_q;
    every_addr <= choice_addr_q;
    every_last <= choice_last_q;
    every_drop <= choice_drop_q;
  end

  // Judged from the second edge, once both registers have loaded
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges == 2'd2 && slice_valid != 2'b00) begin
      assert (slice_data == every_data);
      assert (slice_addr == every_addr);
      assert (slice_last == every_last);
      assert (slice_drop == every_drop);
    end
  end

endmodule
