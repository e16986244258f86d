VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 800000 ) ( 600000 800000 ) ( 600000 400000 ) ( 1200000 400000 ) ( 1200000 0 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2400 BY 1 STEP 480 0 ;
COMPONENTS 37 ;
    - spare_c000_flop_0 sg13g2_sdfrbp_1 + PLACED ( 288000 196560 ) FS ;
    - spare_c000_nand2_0 sg13g2_nand2_1 + PLACED ( 306240 196560 ) FS ;
    - spare_c000_nor2_0 sg13g2_nor2_1 + PLACED ( 308160 196560 ) FS ;
    - spare_c000_inv_0 sg13g2_inv_1 + PLACED ( 310080 196560 ) FS ;
    - spare_c000_a21oi_0 sg13g2_a21oi_1 + PLACED ( 288000 200340 ) N ;
    - spare_c000_o21ai_0 sg13g2_o21ai_1 + PLACED ( 290400 200340 ) N ;
    - spare_c000_mux2_0 sg13g2_mux2_1 + PLACED ( 292800 200340 ) N ;
    - spare_c000_xor2_0 sg13g2_xor2_1 + PLACED ( 297600 200340 ) N ;
    - spare_c000_xnor2_0 sg13g2_xnor2_1 + PLACED ( 301440 200340 ) N ;
    - spare_c000_buf_0 sg13g2_buf_2 + PLACED ( 305280 200340 ) N ;
    - spare_c000_tielo_0 sg13g2_tielo + PLACED ( 307680 200340 ) N ;
    - spare_c000_tielo_1 sg13g2_tielo + PLACED ( 309600 200340 ) N ;
    - spare_c000_tiehi_0 sg13g2_tiehi + PLACED ( 311520 200340 ) N ;
    - spare_c001_flop_0 sg13g2_sdfrbp_1 + PLACED ( 237600 597240 ) FS ;
    - spare_c001_nand2_0 sg13g2_nand2_1 + PLACED ( 255840 597240 ) FS ;
    - spare_c001_nor2_0 sg13g2_nor2_1 + PLACED ( 257760 597240 ) FS ;
    - spare_c001_inv_0 sg13g2_inv_1 + PLACED ( 259680 597240 ) FS ;
    - spare_c001_a21oi_0 sg13g2_a21oi_1 + PLACED ( 237600 601020 ) N ;
    - spare_c001_o21ai_0 sg13g2_o21ai_1 + PLACED ( 240000 601020 ) N ;
    - spare_c001_mux2_0 sg13g2_mux2_1 + PLACED ( 242400 601020 ) N ;
    - spare_c001_xor2_0 sg13g2_xor2_1 + PLACED ( 247200 601020 ) N ;
    - spare_c001_xnor2_0 sg13g2_xnor2_1 + PLACED ( 251040 601020 ) N ;
    - spare_c001_buf_0 sg13g2_buf_2 + PLACED ( 254880 601020 ) N ;
    - spare_c001_tielo_0 sg13g2_tielo + PLACED ( 257280 601020 ) N ;
    - spare_c001_tielo_1 sg13g2_tielo + PLACED ( 259200 601020 ) N ;
    - spare_c001_tiehi_0 sg13g2_tiehi + PLACED ( 261120 601020 ) N ;
    - u_alpha.count_q\[0\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 319680 230580 ) N ;
    - u_alpha.count_q\[1\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 269760 170100 ) N ;
    - u_alpha.u_gate_count.u_cell sg13g2_slgcp_1 + PLACED ( 339840 215460 ) N ;
    - u_alpha.u_const_7 sg13g2_tielo + PLACED ( 349920 238140 ) N ;
    - u_beta.state_q\[0\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 229920 638820 ) N ;
    - u_beta.state_q\[1\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 279840 570780 ) N ;
    - clkbuf_0_clk sg13g2_buf_1 + PLACED ( 300000 298620 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 309600 238140 ) N ;
    - _102_ sg13g2_inv_1 + PLACED ( 240000 631260 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 99840 98280 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + PLACED ( 799680 98280 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 300000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 200000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 210000 0 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 220000 0 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 230000 0 ) N ;
END PINS
NETS 20 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_alpha.u_gate_count.u_cell CLK ) ( u_beta.state_q\[0\]$_DFF_PP0_ CLK )
      ( u_beta.state_q\[1\]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - u_alpha.gated_clk ( u_alpha.u_gate_count.u_cell GCLK ) ( u_alpha.count_q\[0\]$_DFF_PP0_ CLK )
      ( u_alpha.count_q\[1\]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_alpha.count_q\[0\]$_DFF_PP0_ RESET_B ) ( u_alpha.count_q\[1\]$_DFF_PP0_ RESET_B )
      ( u_beta.state_q\[0\]$_DFF_PP0_ RESET_B ) ( u_beta.state_q\[1\]$_DFF_PP0_ RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_alpha.u_gate_count.u_cell SCE ) ( u_alpha.count_q\[0\]$_DFF_PP0_ SCE )
      ( u_alpha.count_q\[1\]$_DFF_PP0_ SCE ) ( u_beta.state_q\[0\]$_DFF_PP0_ SCE ) ( u_beta.state_q\[1\]$_DFF_PP0_ SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_alpha.count_q\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - u_alpha.count\[0\] ( u_alpha.count_q\[0\]$_DFF_PP0_ Q ) ( u_alpha.count_q\[1\]$_DFF_PP0_ SCD )
      ( u_alpha.count_q\[1\]$_DFF_PP0_ D ) ( _101_ A ) + USE SIGNAL ;
    - u_alpha.count\[1\] ( u_alpha.count_q\[1\]$_DFF_PP0_ Q ) ( u_beta.state_q\[0\]$_DFF_PP0_ SCD ) ( _102_ A ) + USE SIGNAL ;
    - u_beta.state\[0\] ( u_beta.state_q\[0\]$_DFF_PP0_ Q ) ( u_beta.state_q\[1\]$_DFF_PP0_ SCD )
      ( u_beta.state_q\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( u_beta.state_q\[1\]$_DFF_PP0_ Q ) + USE SIGNAL ;
    - _001_ ( _101_ Y ) ( u_alpha.count_q\[0\]$_DFF_PP0_ D ) ( u_alpha.u_gate_count.u_cell GATE ) + USE SIGNAL ;
    - _002_ ( _102_ Y ) ( u_beta.state_q\[0\]$_DFF_PP0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 240480 633150 ) ( * 640710 )
      NEW Metal1 ( 240480 640710 ) ( 231360 * )
      NEW Metal1 ( 240480 633150 ) Via1_XY ;
    - _003_ ( u_alpha.u_const_7 L_LO ) ( _101_ B ) + USE SIGNAL ;
    - spare_c000_lo0 ( spare_c000_tielo_0 L_LO ) ( spare_c000_flop_0 D ) ( spare_c000_flop_0 SCD )
      ( spare_c000_flop_0 SCE ) ( spare_c000_flop_0 CLK ) ( spare_c000_nand2_0 A ) ( spare_c000_nand2_0 B )
      ( spare_c000_nor2_0 A ) ( spare_c000_nor2_0 B ) + USE SIGNAL ;
    - spare_c000_lo1 ( spare_c000_tielo_1 L_LO ) ( spare_c000_inv_0 A ) ( spare_c000_a21oi_0 A1 )
      ( spare_c000_a21oi_0 A2 ) ( spare_c000_a21oi_0 B1 ) ( spare_c000_o21ai_0 A1 ) ( spare_c000_o21ai_0 A2 )
      ( spare_c000_o21ai_0 B1 ) ( spare_c000_buf_0 A ) + USE SIGNAL ;
    - spare_c000_hi0 ( spare_c000_tiehi_0 L_HI ) ( spare_c000_flop_0 RESET_B ) ( spare_c000_mux2_0 A0 )
      ( spare_c000_mux2_0 A1 ) ( spare_c000_mux2_0 S ) ( spare_c000_xor2_0 A ) ( spare_c000_xor2_0 B )
      ( spare_c000_xnor2_0 A ) ( spare_c000_xnor2_0 B ) + USE SIGNAL ;
    - spare_c000_q ( spare_c000_flop_0 Q ) + USE SIGNAL ;
    - spare_c001_lo0 ( spare_c001_tielo_0 L_LO ) ( spare_c001_flop_0 D ) ( spare_c001_flop_0 SCD )
      ( spare_c001_flop_0 SCE ) ( spare_c001_flop_0 CLK ) ( spare_c001_nand2_0 A ) ( spare_c001_nand2_0 B )
      ( spare_c001_nor2_0 A ) ( spare_c001_nor2_0 B ) + USE SIGNAL ;
    - spare_c001_lo1 ( spare_c001_tielo_1 L_LO ) ( spare_c001_inv_0 A ) ( spare_c001_a21oi_0 A1 )
      ( spare_c001_a21oi_0 A2 ) ( spare_c001_a21oi_0 B1 ) ( spare_c001_o21ai_0 A1 ) ( spare_c001_o21ai_0 A2 )
      ( spare_c001_o21ai_0 B1 ) ( spare_c001_buf_0 A ) + USE SIGNAL ;
    - spare_c001_hi0 ( spare_c001_tiehi_0 L_HI ) ( spare_c001_flop_0 RESET_B ) ( spare_c001_mux2_0 A0 )
      ( spare_c001_mux2_0 A1 ) ( spare_c001_mux2_0 S ) ( spare_c001_xor2_0 A ) ( spare_c001_xor2_0 B )
      ( spare_c001_xnor2_0 A ) ( spare_c001_xnor2_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
