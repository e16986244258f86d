// AXI4-Lite slave

module advb_axil (
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        scan_en,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        reg_wr_en,
  output logic [11:0] reg_wr_addr,
  output logic [31:0] reg_wr_data,
  output logic [3:0]  reg_wr_strb,
  output logic        reg_rd_en,
  output logic [11:0] reg_rd_addr,
  input  logic [31:0] reg_rd_data
);

  logic        reset_clock;
  logic        aw_full_q;
  logic [11:0] awaddr_q;
  logic        w_full_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        bvalid_q;
  logic        ar_full_q;
  logic [11:0] araddr_q;
  logic        rvalid_q;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        w_clk;

  // Gated registers keep their clock running in reset. A two-state simulator can start
  // with the reset already low and see no reset edge, so only a clock edge resets them.
  assign reset_clock = ~rst_axi_n;

  // ready only out of reset, one transfer of each kind in flight
  assign s_axi_awready = rst_axi_n & ~aw_full_q & ~bvalid_q;
  assign s_axi_wready = rst_axi_n & ~w_full_q & ~bvalid_q;
  assign s_axi_arready = rst_axi_n & ~ar_full_q & ~rvalid_q;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // hold write address
  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      awaddr_q <= '0;
    end else if (aw_take) begin
      awaddr_q <= s_axi_awaddr;
    end
  end

  // hold write data
  advb_clock_gate u_gate_wdata (
    .clk(clk_axi),
    .enable(reset_clock | w_take),
    .scan_en(scan_en),
    .gated_clk(w_clk)
  );

  always_ff @(posedge w_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      wdata_q <= '0;
      wstrb_q <= '0;
    end else begin
      wdata_q <= s_axi_wdata;
      wstrb_q <= s_axi_wstrb;
    end
  end

  // write once both halves are held, then respond
  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      if (reg_wr_en) begin
        aw_full_q <= 1'b0;
        w_full_q <= 1'b0;
        bvalid_q <= 1'b1;
      end else begin
        if (aw_take) begin
          aw_full_q <= 1'b1;
        end
        if (w_take) begin
          w_full_q <= 1'b1;
        end
        if (s_axi_bready) begin
          bvalid_q <= 1'b0;
        end
      end
    end
  end

  assign reg_wr_en = aw_full_q & w_full_q;
  assign reg_wr_addr = awaddr_q;
  assign reg_wr_data = wdata_q;
  assign reg_wr_strb = wstrb_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = 2'b00;

  // read one cycle after the address is held
  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      ar_full_q <= 1'b0;
      araddr_q <= '0;
      rvalid_q <= 1'b0;
    end else begin
      if (ar_take) begin
        ar_full_q <= 1'b1;
        araddr_q <= s_axi_araddr;
      end else if (ar_full_q) begin
        ar_full_q <= 1'b0;
      end
      if (ar_full_q) begin
        rvalid_q <= 1'b1;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign reg_rd_en = ar_full_q;
  assign reg_rd_addr = araddr_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rdata = reg_rd_data;
  assign s_axi_rresp = 2'b00;

endmodule
