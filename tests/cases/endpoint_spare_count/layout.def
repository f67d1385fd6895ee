VERSION 5.8 ;
DESIGN rxcorr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - spare_000_flop_a SDFHx1_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - spare_000_flop_b SDFHx1_ASAP7_75t_R + FIXED ( 2430 1080 ) N ;
    - spare_001_flop_a SDFHx1_ASAP7_75t_R + FIXED ( 1080 9720 ) N ;
    - spare_001_flop_b SDFHx1_ASAP7_75t_R + FIXED ( 2430 9720 ) N ;
    - u_ring.state_q SDFHx1_ASAP7_75t_R + PLACED ( 5400 5400 ) N ;
END COMPONENTS
END DESIGN
