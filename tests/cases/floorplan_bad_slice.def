VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ack_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 4 ;
    - u_mem.u_rf_b0_c0 fakeregfile_128x64 + FIXED ( 1080 1080 ) N ;
    - u_mem.u_rf_b0_c1 fakeregfile_128x64 + FIXED ( 20000 1080 ) FN ;
    - first_flop SDFHx1_ASAP7_75t_R + PLACED ( 9500 2160 ) N ;
    - u_sync.g_bit\[0\].u_meta SDFHx1_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 6000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 7000 0 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( first_flop CLK ) ( u_sync.g_bit\[0\].u_meta CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first_flop SE ) ( u_sync.g_bit\[0\].u_meta SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) + USE SIGNAL ;
    - chain_link ( first_flop QN ) ( u_sync.g_bit\[0\].u_meta SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync.g_bit\[0\].u_meta QN ) + USE SIGNAL ;
END NETS
END DESIGN
