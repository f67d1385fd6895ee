VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO rxcorr
  CLASS BLOCK ;
  FOREIGN rxcorr 0 0 ;
  ORIGIN 0 0 ;
  SIZE 5.76 BY 4.32 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
      RECT 0.4 0.16 2 4.16 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
      RECT 3.2 0.16 4.8 4.16 ;
    END
  END VSS
  PIN clk_f
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 2.388 0 2.412 0.084 ;
    END
  END clk_f
  OBS
    LAYER M6 ;
      RECT 0 0 5.76 4.32 ;
    LAYER M7 ;
      RECT 1.152 0 1.248 4.32 ;
      RECT 2.304 0 2.4 4.32 ;
    LAYER M8 ;
      RECT 0 0 5.76 4.32 ;
  END
END rxcorr

END LIBRARY
