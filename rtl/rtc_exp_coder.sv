// Exponent deltas of one half-group against the group base
module rtc_exp_coder #(
  parameter int PACK_LANES = rtc_pkg::PACK_LANES
) (
  input  logic [4:0]              base,
  input  logic [4:0]              exponent_first,
  input  logic [5*PACK_LANES-1:0] exponents,
  output logic [4:0]              delta_first,
  output logic [5*PACK_LANES-1:0] deltas
);

  assign delta_first = exponent_first - base;

  for (genvar k = 0; k < PACK_LANES; k++) begin : g_lane
    assign deltas[5*k +: 5] = exponents[5*k +: 5] - base;
  end

endmodule
