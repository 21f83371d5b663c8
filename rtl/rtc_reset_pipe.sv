// Registered copies of the core reset, one per destination
module rtc_reset_pipe (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] slice_rst_n,
  output logic [3:0] steer_rst_n,
  output logic [3:0] fifo_rst_n,
  output logic       east_rst_n,
  output logic       north_rst_n
);

  logic root_q;

  always_ff @(posedge clk) begin
    root_q <= rst_n;
  end

  // One register per copy, placed next to its loads. The copies share one input, so synthesis must be told
  // to keep them apart (the flow marks every register of this module keep).
  for (genvar i = 0; i < 8; i++) begin : g_slice
    logic copy_q;

    always_ff @(posedge clk) begin
      copy_q <= root_q;
    end

    assign slice_rst_n[i] = copy_q;
  end

  for (genvar k = 0; k < 4; k++) begin : g_steer
    logic copy_q;

    always_ff @(posedge clk) begin
      copy_q <= root_q;
    end

    assign steer_rst_n[k] = copy_q;
  end

  for (genvar k = 0; k < 4; k++) begin : g_fifo
    logic copy_q;

    always_ff @(posedge clk) begin
      copy_q <= root_q;
    end

    assign fifo_rst_n[k] = copy_q;
  end

  logic north_q;

  always_ff @(posedge clk) begin
    north_q <= root_q;
  end

  assign north_rst_n = north_q;

  logic east_q;

  always_ff @(posedge clk) begin
    east_q <= root_q;
  end

  assign east_rst_n = east_q;

endmodule
