// Aardwolf-ADVB line slot

module advb_slot
  import advb_pkg::*;
(
  input  logic clk_pix,
  input  logic clk_link,
  input  logic rst_link_n,

  input  logic wr_en,
  input  logic [SLOT_ADDR_BITS-1:0] wr_addr,
  input  logic [31:0] wr_data,

  input  logic rd_en,
  input  logic [SLOT_ADDR_BITS-1:0] rd_addr,
  output logic [31:0] rdata_q,

  input  logic bist_en,
  input  logic bist_wr_en,
  input  logic [SLOT_ADDR_BITS-1:0] bist_wr_addr,
  input  logic [31:0] bist_wr_data,
  input  logic bist_rd_en,
  input  logic [SLOT_ADDR_BITS-1:0] bist_rd_addr
);

  logic [31:0] sram_dout;
  logic rd_en_q;
  logic bist_rd_q;

  // port A writes on clk_pix, port B reads on clk_link
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_sram (
    .A_CLK(clk_pix),
    .A_MEN(wr_en),
    .A_WEN(wr_en),
    .A_REN(1'b0),
    .A_ADDR(wr_addr),
    .A_DIN(wr_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk_link),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_wr_en),
    .A_BIST_WEN(bist_wr_en),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist_wr_addr),
    .A_BIST_DIN(bist_wr_data),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk_link),
    .B_MEN(rd_en),
    .B_WEN(1'b0),
    .B_REN(rd_en),
    .B_ADDR(rd_addr),
    .B_DIN(32'h0000_0000),
    .B_DLY(1'b1),
    .B_DOUT(sram_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk_link),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(bist_rd_en),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_rd_en),
    .B_BIST_ADDR(bist_rd_addr),
    .B_BIST_DIN(32'h0000_0000),
    .B_BIST_BM({32{1'b1}})
  );

  // track reads in flight
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      rd_en_q <= 1'b0;
      bist_rd_q <= 1'b0;
    end else begin
      rd_en_q <= rd_en;
      bist_rd_q <= bist_rd_en;
    end
  end

  // B_DOUT settles late in the cycle after the read, so this register is its only load
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      rdata_q <= '0;
    end else if (rd_en_q || bist_rd_q) begin
      rdata_q <= sram_dout;
    end
  end

endmodule
