VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cdist ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
COMPONENTS 4 ;
    - u_store.g_ring[0].u_ram_high.u_macro fakeregfile_128x64 + FIXED ( 6000 20000 ) N ;
    - u_ingress.data_q[0] SDFHx1_ASAP7_75t_R + PLACED ( 6500 30000 ) N ;
    - u_hub.data_q[0] SDFHx1_ASAP7_75t_R + PLACED ( 50000 30000 ) N ;
    - u_merge.synced[0] DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 30000 ) N ;
END COMPONENTS
PINS 4 ;
    - ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 60000 ) N ;
    - rbo_valid + NET rbo_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 20000 ) N ;
    - ch1_tx_valid + NET ch1_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M9 ( -12 -12 ) ( 12 12 ) + PLACED ( 90000 80000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 40000 ) N ;
END PINS
NETS 4 ;
    - ing_valid ( PIN ing_valid ) ;
    - rbo_valid ( PIN rbo_valid ) ;
    - ch1_tx_valid ( PIN ch1_tx_valid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_hub.data_q[0] SI ) ;
END NETS
END DESIGN
