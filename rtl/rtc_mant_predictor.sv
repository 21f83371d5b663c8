// Zigzag-mapped mantissa residuals of one half-group
module rtc_mant_predictor #(
  parameter int PACK_LANES = rtc_pkg::PACK_LANES
) (
  input  logic [10*PACK_LANES-1:0] current,
  input  logic [10*PACK_LANES-1:0] previous,
  output logic [11*PACK_LANES-1:0] residuals
);

  for (genvar k = 0; k < PACK_LANES; k++) begin : g_lane
    logic [10:0] difference;

    assign difference = {1'b0, current[10*k +: 10]} - {1'b0, previous[10*k +: 10]};

    // zigzag: 2r for r >= 0, -2r - 1 for r < 0
    assign residuals[11*k +: 11] = {difference[9:0], 1'b0} ^ {11{difference[10]}};
  end

endmodule
