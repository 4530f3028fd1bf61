VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cdist ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160920 80460 ) ;
COMPONENTS 4 ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - spare_00_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 21080 10000 ) N ;
    - spare_00_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 22160 10000 ) N ;
    - u_hub.data_q[0] SDFHx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 40000 ) N ;
END PINS
NETS 3 ;
    - clk_core ( PIN clk_core ) ( spare_00_flop CLK ) ( u_hub.data_q[0] CLK ) ;
    - spare_00_tie_net ( spare_00_tie L ) ( spare_00_buf_0 A ) ( spare_00_flop D ) ;
    - eco_net ( spare_00_buf_0 Y ) ( u_hub.data_q[0] D ) ;
END NETS
END DESIGN
