// Read issue of rtc_transpose: inside a subblock the entry being filled is never complete
module transpose_read_issue (
  input logic         clk,
  input logic         rst_n,
  input logic         wr_valid,
  input logic [5:0]   wr_addr,
  input logic [255:0] wr_data,
  input logic         tile_pending,
  input logic         look_raw,
  input logic [19:0]  look_base,
  input logic [11:0]  look_dw,
  input logic [15:0]  look_mw,
  input logic         sb_ready
);

  logic [5:0] read_address;
  logic [1:0] complete;
  logic       fill_entry;
  logic       entry_open;

  rtc_transpose dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .tile_pending  (tile_pending),
    .slot_free     (),
    .look_slot     (),
    .look_subblock (),
    .look_raw      (look_raw),
    .look_base     (look_base),
    .look_dw       (look_dw),
    .look_mw       (look_mw),
    .sb_valid      (),
    .sb_ready      (sb_ready),
    .sb_raw        (),
    .sb_first      (),
    .sb_last       (),
    .sb_data       (),
    .sb_base       (),
    .sb_dw         (),
    .sb_mw         (),
    .read_address  (read_address),
    .complete      (complete),
    .fill_entry    (fill_entry),
    .entry_open    (entry_open)
  );

  // Judged from the first edge after a reset edge
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The term 'read_address[1:0] != 2'd0' of read_issue adds nothing when entry_open already holds
  always_comb begin
    if (reset_seen) begin
      assert ((read_address[1:0] == 2'd0) || !complete[fill_entry]);
      assert ((read_address[1:0] == 2'd0) || entry_open);
    end
  end

endmodule
