// Scan flop count cases: one tied-off spare flop, which is left out, and two flops that still count
module spare_flops (clk, scan_en);
  input clk;
  input scan_en;
  wire spare_c000_lo1;
  wire spare_c001_lo1;
  wire held_lo;
  sg13g2_tielo spare_c000_tielo_1 (.L_LO(spare_c000_lo1));
  sg13g2_tielo spare_c001_tielo_1 (.L_LO(spare_c001_lo1));
  sg13g2_tielo held_tie (.L_LO(held_lo));
  sg13g2_sdfrbp_1 spare_c000_flop_0 (.RESET_B(spare_c000_lo1),
    .SCD(spare_c000_lo1),
    .CLK(spare_c000_lo1),
    .D(spare_c000_lo1),
    .SCE(spare_c000_lo1));
  sg13g2_sdfrbp_1 spare_c001_flop_0 (.RESET_B(spare_c001_lo1),
    .SCD(spare_c001_lo1),
    .CLK(clk),
    .D(spare_c001_lo1),
    .SCE(spare_c001_lo1));
  sg13g2_sdfrbp_1 \u_extra.held_q  (.RESET_B(held_lo),
    .SCD(held_lo),
    .CLK(held_lo),
    .D(held_lo),
    .SCE(held_lo));
endmodule
