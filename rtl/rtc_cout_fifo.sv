// East-strip buffer of one coded-out port.
// A sector from the pair's column register goes straight into the port register when the queue is empty and
// the port is free, else into one of 6 queue entries. The queue holds the 3 coded-out credits of each slice,
// so the column never has to stall. Each entry loads on its own gated clock, so only the port register has an
// input select. A credit goes back to the source slice when its sector enters the port register.
module rtc_cout_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         local_rst_n,
  input  logic         scan_en,

  input  logic         sector_valid,
  input  logic [255:0] sector_data,
  input  logic [31:0]  sector_addr,
  input  logic         sector_last,
  input  logic         sector_source,
  output logic [1:0]   cout_credit,

  output logic         cout_valid,
  input  logic         cout_ready,
  output logic [255:0] cout_data,
  output logic [31:0]  cout_addr,
  output logic         cout_last,

  output logic         sector_accepted,
  output logic [1:0]   last_accepted
);

  localparam int DEPTH      = 6;
  localparam int ENTRY_BITS = 256 + 32 + 1 + 1;

  logic [ENTRY_BITS-1:0] incoming;
  logic [DEPTH-1:0]      write_q;
  logic [DEPTH-1:0]      read_q;
  logic [2:0]            count_q;
  logic                  out_valid_q;
  logic                  empty;
  logic                  out_free;
  logic                  bypass;
  logic                  push;
  logic                  pop;
  logic                  out_load;

  assign incoming = {sector_source, sector_last, sector_addr, sector_data};
  assign empty    = count_q == 3'd0;
  assign out_free = ~out_valid_q | cout_ready;
  assign bypass   = out_free & empty;
  assign push     = sector_valid & ~bypass;
  assign pop      = out_free & ~empty;

  // The port register loads on the same terms as out_free & (~empty | sector_valid), with cout_ready as the
  // last select. Its clock gate's clock pin arrives about 200 ps ahead of the registers', so the enable has
  // that much less of the port's budget (cout0_ready was 100 ps short after run 24's clock tree).
  logic load_ready;
  logic load_waiting;

  assign load_ready   = ~empty | sector_valid;
  assign load_waiting = ~out_valid_q & load_ready;
  assign out_load     = cout_ready ? load_ready : load_waiting;

  // Queue entries
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_load;
    logic                  entry_gclk;
    logic [ENTRY_BITS-1:0] value_q;

    assign entry_load = push & write_q[i];

    rtc_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_load),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      value_q <= incoming;
    end

    assign entry_q[i] = value_q;
  end

  // One-hot pointers
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      write_q <= DEPTH'(1);
      read_q  <= DEPTH'(1);
      count_q <= 3'd0;
    end else begin
      if (push) begin
        write_q <= {write_q[DEPTH-2:0], write_q[DEPTH-1]};
      end
      if (pop) begin
        read_q <= {read_q[DEPTH-2:0], read_q[DEPTH-1]};
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  // Port register input
  logic [ENTRY_BITS-1:0] out_next;

  always_comb begin
    out_next = {ENTRY_BITS{empty}} & incoming;
    for (int i = 0; i < DEPTH; i++) begin
      out_next = out_next | ({ENTRY_BITS{read_q[i] & ~empty}} & entry_q[i]);
    end
  end

  // Port register
  // The sector is held inverted. The kit's flops have only a QN output, so this saves an inverter per bit
  // between the register and the port.
  logic [ENTRY_BITS-1:0] out_n_q;
  logic [ENTRY_BITS-1:0] out_q;
  logic                  out_gclk;

  // The port's last flag is reset with its valid, and is 0 while no sector is held
  logic out_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !local_rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q  <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= ~empty | sector_valid;
      out_last_q  <= (~empty | sector_valid) & out_next[288];
    end
  end

  rtc_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_n_q <= ~out_next;
  end

  assign out_q      = ~out_n_q;

  assign cout_valid = out_valid_q;
  assign cout_data  = out_q[255:0];
  assign cout_addr  = out_q[287:256];
  assign cout_last  = out_last_q;

  // Credits and acceptance
  // Returning the credit at the port register's load rather than at acceptance keeps a cycle of slack in the
  // loop through the column register, so a stall on cout_ready costs the port no further cycles. The queue
  // then needs an entry for every credit.
  logic       accepted;
  logic       out_source;
  logic [1:0] credit_q;
  logic       sector_accepted_q;
  logic [1:0] last_accepted_q;

  assign accepted   = out_valid_q & cout_ready;
  assign out_source = out_q[289];

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      credit_q          <= 2'b00;
      sector_accepted_q <= 1'b0;
      last_accepted_q   <= 2'b00;
    end else begin
      credit_q[0]        <= out_load & ~out_next[289];
      credit_q[1]        <= out_load & out_next[289];
      sector_accepted_q  <= accepted;
      last_accepted_q[0] <= accepted & out_last_q & ~out_source;
      last_accepted_q[1] <= accepted & out_last_q & out_source;
    end
  end

  assign cout_credit     = credit_q;
  assign sector_accepted = sector_accepted_q;
  assign last_accepted   = last_accepted_q;

  // Credits bound the queue, counted from the first reset after scan shift, which leaves the count and the
  // slices' credits arbitrary. The flag drives nothing but the assertion.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (!local_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!local_rst_n || scan_en || !reset_seen)
    !(push && count_q == 3'(DEPTH)));

endmodule
