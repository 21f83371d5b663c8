// AXI4-Lite register slave on clk_axi: ID, CTRL, INFO, CLEAR and the counter read-out.
// Write address and data are held in their own registers until both are present, then the write takes
// effect together with the response. A read address is held until its data is registered. Counter values
// come from a snapshot register in the clk domain, which the address register selects.
module rtc_axil_regs (
  input  logic            clk_axi,
  input  logic            rst_axi_n,

  input  logic            axi_awvalid,
  output logic            axi_awready,
  input  logic [11:0]     axi_awaddr,
  input  logic            axi_wvalid,
  output logic            axi_wready,
  input  logic [31:0]     axi_wdata,
  input  logic [3:0]      axi_wstrb,
  output logic            axi_bvalid,
  input  logic            axi_bready,
  output logic [1:0]      axi_bresp,
  input  logic            axi_arvalid,
  output logic            axi_arready,
  input  logic [11:0]     axi_araddr,
  output logic            axi_rvalid,
  input  logic            axi_rready,
  output logic [31:0]     axi_rdata,
  output logic [1:0]      axi_rresp,

  output logic            ctrl_code_en,
  output logic [3:0]      ctrl_max_sectors,
  output logic            clear,

  output logic            axi_phase,
  output logic [3:0]      count_select,
  input  logic [31:0]     count_value
);

  localparam logic [31:0] ID_VALUE = 32'h4B52_5443;

  localparam logic [9:0] ADDR_ID      = 10'h000;
  localparam logic [9:0] ADDR_CTRL    = 10'h001;
  localparam logic [9:0] ADDR_INFO    = 10'h002;
  localparam logic [9:0] ADDR_CLEAR   = 10'h003;

  logic rst_q;

  always_ff @(posedge clk_axi) begin
    rst_q <= rst_axi_n;
  end

  // clk_axi phase for the clk domain
  // The phase stops while rst_q is low, and the clk-side snapshot then loads on every clk edge. It is back in
  // step from the second clk_axi edge after release, the first at which a read can take the snapshot.
  logic phase_q;

  always_ff @(posedge clk_axi) begin
    if (!rst_q) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  assign axi_phase = phase_q;

  // Write channel
  logic        aw_full_q;
  logic        w_full_q;
  logic [9:0]  aw_addr_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        aw_accept;
  logic        w_accept;
  logic        do_write;
  logic        aw_full_next;
  logic        w_full_next;
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;

  assign aw_accept    = axi_awvalid & awready_q;
  assign w_accept     = axi_wvalid & wready_q;
  assign do_write     = rst_axi_n & rst_q & aw_full_q & w_full_q & (~bvalid_q | axi_bready);
  assign aw_full_next = rst_q & (aw_accept | (aw_full_q & ~do_write));
  assign w_full_next  = rst_q & (w_accept | (w_full_q & ~do_write));

  always_ff @(posedge clk_axi) begin
    aw_full_q <= aw_full_next;
    w_full_q  <= w_full_next;
  end

  always_ff @(posedge clk_axi) begin
    if (aw_accept) begin
      aw_addr_q <= axi_awaddr[11:2];
    end
    if (w_accept) begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      bvalid_q  <= 1'b0;
    end else begin
      awready_q <= ~aw_full_next;
      wready_q  <= ~w_full_next;
      bvalid_q  <= do_write | (bvalid_q & ~axi_bready);
    end
  end

  assign axi_awready = awready_q;
  assign axi_wready  = wready_q;
  assign axi_bvalid  = bvalid_q;
  assign axi_bresp   = 2'b00;

  // CTRL and CLEAR
  logic       code_en_q;
  logic [3:0] max_sectors_q;
  logic       clear_q;

  always_ff @(posedge clk_axi) begin
    if (!rst_q) begin
      code_en_q     <= 1'b1;
      max_sectors_q <= 4'hF;
      clear_q       <= 1'b0;
    end else begin
      clear_q <= do_write & (aw_addr_q == ADDR_CLEAR) & w_data_q[0];
      if (do_write && aw_addr_q == ADDR_CTRL && w_strb_q[0]) begin
        code_en_q     <= w_data_q[0];
        max_sectors_q <= w_data_q[7:4];
      end
    end
  end

  assign ctrl_code_en     = code_en_q;
  assign ctrl_max_sectors = max_sectors_q;
  assign clear            = clear_q;

  // Read channel
  logic        ar_full_q;
  logic [9:0]  ar_addr_q;
  logic        ar_accept;
  logic        do_read;
  logic        ar_full_next;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] read_value;
  logic [31:0] rdata_q;

  assign ar_accept    = axi_arvalid & arready_q;
  assign do_read      = rst_axi_n & rst_q & ar_full_q & (~rvalid_q | axi_rready);
  assign ar_full_next = rst_q & (ar_accept | (ar_full_q & ~do_read));

  always_ff @(posedge clk_axi) begin
    ar_full_q <= ar_full_next;
    if (ar_accept) begin
      ar_addr_q <= axi_araddr[11:2];
    end
  end

  assign count_select = ar_addr_q[3:0];

  // Read data, with the counters at 0x010 to 0x03C
  always_comb begin
    read_value = 32'd0;
    case (ar_addr_q)
      ADDR_ID:   read_value = ID_VALUE;
      ADDR_CTRL: read_value = {24'd0, max_sectors_q, 3'd0, code_en_q};
      ADDR_INFO: read_value = {24'd0, 4'(rtc_pkg::NUM_SLICES), 4'(rtc_pkg::PACK_LANES)};
      default: begin
        if (ar_addr_q[9:4] == 6'd0 && ar_addr_q[3:2] != 2'd0) begin
          read_value = count_value;
        end
      end
    endcase
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
    end else begin
      arready_q <= ~ar_full_next;
      rvalid_q  <= do_read | (rvalid_q & ~axi_rready);
    end
  end

  always_ff @(posedge clk_axi) begin
    if (do_read) begin
      rdata_q <= read_value;
    end
  end

  assign axi_arready = arready_q;
  assign axi_rvalid  = rvalid_q;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = 2'b00;

endmodule
