// 64 x 256 single-port SRAM; chip enable held off during scan shift
module rtc_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic ce_func;

  assign ce_func = ce & ~scan_en;

  fakeram7_64x256 u_ram (
    .clk    (clk),
    .ce_in  (ce_func),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
