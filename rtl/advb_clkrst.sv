// Clock and reset unit

module advb_clkrst (
  input  logic clk_link,
  input  logic clk_pix,
  input  logic clk_axi,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_link_n,
  output logic rst_pix_n,
  output logic rst_axi_n
);

  advb_sync_reset u_reset_link (
    .clk(clk_link),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_link_n)
  );

  advb_sync_reset u_reset_pix (
    .clk(clk_pix),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_pix_n)
  );

  advb_sync_reset u_reset_axi (
    .clk(clk_axi),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_axi_n)
  );

endmodule
