VERSION 5.8 ;
DESIGN rxcorr ;
UNITS DISTANCE MICRONS 1000 ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - fixed_net ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;
    - neighbour ( u_c Y ) ( u_d A ) + USE SIGNAL
      + ROUTED M3 ( 4000 2000 ) ( * 5000 ) ;
    - quiet ( u_e Y ) ( u_f A ) + USE SIGNAL
      + ROUTED M2 ( 6000 2000 ) ( 8000 * ) ;
END NETS
END DESIGN
