VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxcorr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 21600 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 18630 FS DO 520 BY 1 STEP 54 0 ;
VIAS 1 ;
    - VIA56_2_2_66_58 + RECT M5 ( -60 -60 ) ( 60 60 ) + RECT M6 ( -52 -68 ) ( 52 68 ) + RECT V5 ( 17 17 ) ( 41 49 ) + RECT V5 ( -41 17 ) ( -17 49 ) + RECT V5 ( 17 -49 ) ( 41 -17 ) + RECT V5 ( -41 -49 ) ( -17 -17 ) ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1512 2121 ) ( 28944 2121 )
      NEW M6 288 + SHAPE STRIPE ( 6372 10512 ) ( 18252 10512 )
      NEW M5 120 + SHAPE STRIPE ( 6432 9000 ) ( 6432 12000 )
      NEW M5 120 + SHAPE STRIPE ( 18192 9000 ) ( 18192 12000 )
      NEW M5 0 + SHAPE STRIPE ( 6432 10512 ) VIA56_2_2_66_58
      NEW M5 0 + SHAPE STRIPE ( 18192 10512 ) VIA56_2_2_66_58 ;
END SPECIALNETS
END DESIGN
