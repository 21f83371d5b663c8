// Coded-out column register of one slice pair.
// The two slices of a pair send in opposite cycles (their phase toggles start apart after every reset), so
// the column register simply takes the one slice that is valid. The bus from here to the east-strip buffer
// then has a full cycle, which the 450 um from column 0 needs.
module rtc_out_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              local_rst_n,
  input  logic              scan_en,

  input  logic [1:0]        slice_cout_valid,
  input  logic [1:0][255:0] slice_cout_data,
  input  logic [1:0][31:0]  slice_cout_addr,
  input  logic [1:0]        slice_cout_last,

  output logic              sector_valid,
  output logic [255:0]      sector_data,
  output logic [31:0]       sector_addr,
  output logic              sector_last,
  output logic              sector_source
);

  // Column register
  logic         column_load;
  logic         column_valid_q;
  logic [255:0] column_data_n_q;
  logic [31:0]  column_addr_n_q;
  logic         column_last_q;
  logic         column_source_q;
  logic         column_gclk;

  assign column_load = slice_cout_valid[0] | slice_cout_valid[1];

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      column_valid_q <= 1'b0;
    end else begin
      column_valid_q <= column_load;
    end
  end

  rtc_clock_gate u_column_gate (
    .clk     (clk),
    .enable  (column_load),
    .scan_en (scan_en),
    .gclk    (column_gclk)
  );

  // Data and address are held inverted. The kit's flops have only a QN output, so this saves an inverter per
  // bit after the register. Between sectors every field keeps its last value, and the buffer reads them only
  // with sector_valid.
  always_ff @(posedge column_gclk) begin
    column_data_n_q <= ~(slice_cout_valid[1] ? slice_cout_data[1] : slice_cout_data[0]);
    column_addr_n_q <= ~(slice_cout_valid[1] ? slice_cout_addr[1] : slice_cout_addr[0]);
    column_last_q   <= slice_cout_valid[1] ? slice_cout_last[1] : slice_cout_last[0];
    column_source_q <= slice_cout_valid[1];
  end

  assign sector_valid  = column_valid_q;
  assign sector_data   = ~column_data_n_q;
  assign sector_addr   = ~column_addr_n_q;
  assign sector_last   = column_last_q;
  assign sector_source = column_source_q;

  // Never both slices in one cycle, counted from the first reset after scan shift, which leaves the
  // slices' state arbitrary. The flag drives nothing but the assertion.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || scan_en || !reset_seen)
    !(slice_cout_valid[0] && slice_cout_valid[1]));

endmodule
