VERSION 5.8 ;
DESIGN truncated_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL
      + ROUTED M4 ( 0 1000 ) ( 1000 * ) ;
    - q0 ( f0 QN ) ( f1 SI ) + USE SIGNAL
      + ROUTED M2 ( 1500 1000 ) ( 3000 * ) ;
END NETS
END DESIGN
