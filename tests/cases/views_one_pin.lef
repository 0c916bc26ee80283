VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO indri_feq
  FOREIGN indri_feq 0 0 ;
  CLASS BLOCK ;
  SIZE 3303.72 BY 3303.72 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  549 70 619 140 ;
    END
  END clk
END indri_feq

END LIBRARY
