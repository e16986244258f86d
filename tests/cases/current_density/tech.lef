# Current density test layers
VERSION 5.7 ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.2 ;
  DCCURRENTDENSITY AVERAGE 2 ;
END Metal5

LAYER TopVia1
  TYPE CUT ;
  WIDTH 0.42 ;
  DCCURRENTDENSITY AVERAGE 1.4 ;
END TopVia1

LAYER TopMetal1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 1.64 ;
  DCCURRENTDENSITY AVERAGE 15 ;
END TopMetal1

END LIBRARY
