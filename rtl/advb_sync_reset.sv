// Reset synchroniser

module advb_sync_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic release_n;

  // assert at once, release on the clock
  advb_sync2 u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(release_n)
  );

  // scan drives reset directly
  assign rst_out_n = test_mode ? rst_n : release_n;

endmodule
