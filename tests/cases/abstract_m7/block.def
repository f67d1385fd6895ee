VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxcorr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5760 4320 ) ;

PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -2000 ) ( 800 2000 )
        + FIXED ( 1200 2160 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -2000 ) ( 800 2000 )
        + FIXED ( 4000 2160 ) N ;
    - clk_f + NET clk_f + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2400 42 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M7 32 ( 1168 1000 ) ( 1168 1200 ) ;
END SPECIALNETS

NETS 1 ;
    - clk_f ( PIN clk_f )
      + ROUTED M7 ( 2320 400 ) ( 2320 3900 ) ;
END NETS

END DESIGN
