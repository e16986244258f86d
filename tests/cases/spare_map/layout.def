VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_map_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
COMPONENTS 11 ;
    - spare_c000_nand2_0 sg13g2_nand2_1 + PLACED ( 100800 98280 ) N ;
    - spare_c000_inv_0 sg13g2_inv_1 + PLACED ( 102720 98280 ) N ;
    - spare_c000_tielo_0 sg13g2_tielo + PLACED ( 100800 102060 ) FS ;
    - spare_c000_tielo_1 sg13g2_tielo + PLACED ( 102720 102060 ) FS ;
    - spare_c001_nand2_0 sg13g2_nand2_1 + PLACED ( 300480 200340 ) FS ;
    - spare_c001_inv_0 sg13g2_inv_1
      + PLACED ( 302400 200340 ) FS ;
    - spare_c001_tielo_0 sg13g2_tielo + PLACED ( 300480 204120 ) N ;
    - spare_c001_tielo_1 sg13g2_tielo + FIXED ( 302400 204120 ) N ;
    - u_core.state_q\[0\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 150240 120960 ) N ;
    - _017_ sg13g2_nand2_1 + PLACED ( 160320 120960 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 104640 98280 ) N ;
END COMPONENTS
END DESIGN
