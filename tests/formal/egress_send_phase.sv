// Coded-out port of the slice: a sector, and so a status pulse, leaves only in a read phase
module egress_send_phase (
  input logic         clk,
  input logic         rst_n,
  input logic         port_rst_n,
  input logic         cfg_phase,
  input logic         word_valid,
  input logic [255:0] word_data,
  input logic         word_last,
  input logic         desc_valid,
  input logic [27:0]  desc_index,
  input logic [3:0]   desc_code,
  input logic         cout_credit
);

  // The slice holds port_rst_n low whenever its registered reset is low
  always_comb begin
    if (!rst_n) begin
      assume (!port_rst_n);
    end
  end

  logic cout_valid;
  logic stat_tile_valid;
  logic read_phase;

  rtc_egress dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (1'b0),
    .cfg_phase         (cfg_phase),
    .word_valid        (word_valid),
    .word_ready        (),
    .word_data         (word_data),
    .word_last         (word_last),
    .desc_valid        (desc_valid),
    .desc_index        (desc_index),
    .desc_code         (desc_code),
    .cout_valid        (cout_valid),
    .cout_data         (),
    .cout_addr         (),
    .cout_last         (),
    .cout_credit       (cout_credit),
    .rec_valid         (),
    .rec_data          (),
    .stat_tile_valid   (stat_tile_valid),
    .stat_tile_raw     (),
    .stat_tile_sectors (),
    .read_phase        (read_phase)
  );

  // Judged from the second edge, once the valid registers have been reset or loaded
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges == 2'd2) begin
      assert (!cout_valid || read_phase);
      assert (!stat_tile_valid || read_phase);
    end
  end

endmodule
