VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxcorr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 148014 220860 ) ;
TRACKS X 16 DO 771 STEP 192 LAYER M7 ;
TRACKS X 80 DO 771 STEP 192 LAYER M7 ;
TRACKS Y 16 DO 3451 STEP 64 LAYER M7 ;
VIAS 1 ;
    - via7_8_32_288_4_1_80_80 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 48 48  + ENCLOSURE 0 0 11 0  + ROWCOL 4 1  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 77220 123285 ) ( 83300 123285 )
      NEW M7 0 + SHAPE STRIPE ( 77456 123285 ) via7_8_32_288_4_1_80_80
      + ROUTED M6 288 + SHAPE STRIPE ( 77220 128685 ) ( 83300 128685 )
      NEW M7 0 + SHAPE STRIPE ( 77328 128685 ) via7_8_32_288_4_1_80_80 ;
END SPECIALNETS
END DESIGN
