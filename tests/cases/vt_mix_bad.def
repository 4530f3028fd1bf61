VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_mix_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_nand NAND2x1_ASAP7_75t_L + PLACED ( 864 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_SL
      + PLACED ( 1296 1080 ) FS ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 2592 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3888 0 ) N ;
END COMPONENTS
END DESIGN
