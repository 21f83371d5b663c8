// Coded-out select of one slice pair at its column.
// The two slices of a pair send in opposite cycles (their phase toggles start apart after every reset), so
// the merged bus simply takes the one slice that is valid. The bus runs from here to the east-strip buffer
// without a register, driven by the slices' own port registers.
module rtc_out_merge (
  input  logic              clk,
  input  logic              rst_n,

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

  assign sector_valid  = slice_cout_valid[0] | slice_cout_valid[1];
  assign sector_source = slice_cout_valid[1];
  assign sector_data   = ({256{slice_cout_valid[0]}} & slice_cout_data[0])
                       | ({256{slice_cout_valid[1]}} & slice_cout_data[1]);
  assign sector_addr   = ({32{slice_cout_valid[0]}} & slice_cout_addr[0])
                       | ({32{slice_cout_valid[1]}} & slice_cout_addr[1]);
  assign sector_last   = (slice_cout_valid[0] & slice_cout_last[0]) | (slice_cout_valid[1] & slice_cout_last[1]);

  // Never both slices in one cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(slice_cout_valid[0] && slice_cout_valid[1]));

endmodule
