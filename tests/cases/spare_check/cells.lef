# Spare check test cells
VERSION 5.7 ;
BUSBITCHARS "[]" ;

PROPERTYDEFINITIONS
  MACRO CellKind STRING ;
END PROPERTYDEFINITIONS

MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  SITE CoreSite ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VSS
  PROPERTY CellKind "logic" ;
END sg13g2_nand2_1

MACRO sg13g2_nor2_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  SITE CoreSite ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VSS
  PROPERTY CellKind "logic" ;
END sg13g2_nor2_1

MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  SITE CoreSite ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VSS
  PROPERTY CellKind "logic" ;
END sg13g2_inv_1

MACRO sg13g2_a21oi_1
  CLASS CORE ;
  SIZE 2.4 BY 3.78 ;
  SITE CoreSite ;
  PIN A1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END A1
  PIN A2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END A2
  PIN B1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END B1
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VSS
  PROPERTY CellKind "logic" ;
END sg13g2_a21oi_1

MACRO sg13g2_o21ai_1
  CLASS CORE ;
  SIZE 2.4 BY 3.78 ;
  SITE CoreSite ;
  PIN A1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END A1
  PIN A2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END A2
  PIN B1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END B1
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VSS
  PROPERTY CellKind "logic" ;
END sg13g2_o21ai_1

MACRO sg13g2_mux2_1
  CLASS CORE ;
  SIZE 4.8 BY 3.78 ;
  SITE CoreSite ;
  PIN A0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END A0
  PIN A1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END A1
  PIN S
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END S
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END X
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VSS
  PROPERTY CellKind "logic" ;
END sg13g2_mux2_1

MACRO sg13g2_xor2_1
  CLASS CORE ;
  SIZE 3.84 BY 3.78 ;
  SITE CoreSite ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END B
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END X
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VSS
  PROPERTY CellKind "logic" ;
END sg13g2_xor2_1

MACRO sg13g2_xnor2_1
  CLASS CORE ;
  SIZE 3.84 BY 3.78 ;
  SITE CoreSite ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VSS
  PROPERTY CellKind "logic" ;
END sg13g2_xnor2_1

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  SITE CoreSite ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END A
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END X
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VSS
  PROPERTY CellKind "logic" ;
END sg13g2_buf_1

MACRO sg13g2_buf_2
  CLASS CORE ;
  SIZE 2.4 BY 3.78 ;
  SITE CoreSite ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END A
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END X
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VSS
  PROPERTY CellKind "logic" ;
END sg13g2_buf_2

MACRO sg13g2_sdfrbp_1
  CLASS CORE ;
  SIZE 18.24 BY 3.78 ;
  SITE CoreSite ;
  PIN RESET_B
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END RESET_B
  PIN SCD
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END SCD
  PIN CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END D
  PIN SCE
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END SCE
  PIN Q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END Q
  PIN Q_N
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END Q_N
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VSS
  PROPERTY CellKind "logic" ;
END sg13g2_sdfrbp_1

MACRO sg13g2_slgcp_1
  CLASS CORE ;
  SIZE 8.16 BY 3.78 ;
  SITE CoreSite ;
  PIN GATE
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END GATE
  PIN SCE
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END SCE
  PIN CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END CLK
  PIN GCLK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END GCLK
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VSS
  PROPERTY CellKind "logic" ;
END sg13g2_slgcp_1

MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  SITE CoreSite ;
  PIN L_LO
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END L_LO
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VSS
  PROPERTY CellKind "logic" ;
END sg13g2_tielo

MACRO sg13g2_tiehi
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  SITE CoreSite ;
  PIN L_HI
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END L_HI
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VSS
  PROPERTY CellKind "logic" ;
END sg13g2_tiehi

MACRO sg13g2_fill_1
  CLASS CORE SPACER ;
  SIZE 0.48 BY 3.78 ;
  SITE CoreSite ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VSS
  PROPERTY CellKind "logic" ;
END sg13g2_fill_1

MACRO sg13g2_fill_8
  CLASS CORE SPACER ;
  SIZE 3.84 BY 3.78 ;
  SITE CoreSite ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
      RECT 0.1 0.1 0.3 0.3 ;
    END
  END VSS
  PROPERTY CellKind "logic" ;
END sg13g2_fill_8

END LIBRARY
