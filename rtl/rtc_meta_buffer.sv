// Record FIFO of the slice, 256 entries in the metadata SRAM. A pushed record is written at once, since pushes
// win the single SRAM port, and the oldest stored record is read ahead into a prefetch register. From there it
// leaves on meta_valid and meta_data whenever the top has a free entry, one credit per record.
module rtc_meta_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        rec_valid,
  input  logic [31:0] rec_data,

  output logic        meta_valid,
  output logic [31:0] meta_data,
  input  logic        meta_credit
);

  localparam logic [1:0] META_CREDITS = 2'd2;

  // FIFO pointers
  // One wrap bit above the eight address bits tells a full FIFO from an empty one.
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic       stored;
  logic       read_go;
  logic       read_pending;
  logic       prefetch_valid;
  logic       send_go;
  logic [1:0] credit_count;
  logic       credit_return;

  assign stored = write_pointer != read_pointer;
  assign read_go = ~rec_valid & stored & ~read_pending & (~prefetch_valid | send_go);
  assign send_go = prefetch_valid & (credit_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      if (rec_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_go) begin
        read_pointer <= read_pointer + 9'd1;
      end
      read_pending <= read_go;
      if (read_pending) begin
        prefetch_valid <= 1'b1;
      end else if (send_go) begin
        prefetch_valid <= 1'b0;
      end
    end
  end

  // Metadata SRAM
  logic [31:0] sram_rdata;

  rtc_sram_256x32 u_meta_buf (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rec_valid | read_go),
    .we      (rec_valid),
    .addr    (rec_valid ? write_pointer[7:0] : read_pointer[7:0]),
    .wdata   (rec_data),
    .rdata   (sram_rdata)
  );

  // Prefetch register
  logic        prefetch_clk;
  logic [31:0] prefetch_data;

  rtc_clock_gate u_prefetch_cg (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_data <= sram_rdata;
  end

  // Metadata port
  logic meta_clk;

  rtc_clock_gate u_meta_cg (
    .clk     (clk),
    .enable  (send_go),
    .scan_en (scan_en),
    .gclk    (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    meta_data <= prefetch_data;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      credit_return <= 1'b0;
      credit_count <= META_CREDITS;
      meta_valid <= 1'b0;
    end else begin
      credit_return <= meta_credit;
      credit_count <= credit_count + 2'(credit_return) - 2'(send_go);
      meta_valid <= send_go;
    end
  end

endmodule
