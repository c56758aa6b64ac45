# Abstract with core_clk 2.16 um inside the south edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mangrove_srch
  FOREIGN mangrove_srch 0 0 ;
  CLASS BLOCK ;
  SIZE 210.06 BY 105.03 ;
  PIN west_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.216 0.084 57.24 ;
    END
  END west_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.224 2.16 88.248 2.244 ;
    END
  END core_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  6.18 0 7.78 105.03 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 210.06 105.03 ;
  END
END mangrove_srch
END LIBRARY
