// Behavioural model of the kit's clock gate for the unit tests; sign-off brings its own
module ICGx2_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic statet;
  always_latch if (!CLK) statet = ENA | SE;
  assign GCLK = CLK & statet;
endmodule
