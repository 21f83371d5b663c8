// Input SRAM and clock gate for proofs of control logic. The read data is free in every cycle, and a gated
// register loads at every edge; neither reaches the control state that these proofs judge.

module rtc_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);
  (* anyseq *) logic [255:0] free_data;
  assign rdata = free_data;
endmodule

module rtc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);
  assign gclk = clk;
endmodule
