VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxcorr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;

COMPONENTS 13 ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_fill FILLER_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - u_store fakeram_32x46 + FIXED ( 5000 5000 ) N ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 2216 1080 ) N ;
    - u_nand0 NAND2x1_ASAP7_75t_SL + PLACED ( 2432 1080 ) N ;
    - u_nand1 NAND2x1_ASAP7_75t_SL
      + PLACED ( 2648 1080 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 3300 1080 ) N ;
    - u_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) FS ;
    - u_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 3000 2160 ) FS ;
    - u_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 4000 2160 ) FS ;
    - u_reg3 SDFHx1_ASAP7_75t_R + PLACED ( 5000 2160 ) FS ;
END COMPONENTS

END DESIGN
