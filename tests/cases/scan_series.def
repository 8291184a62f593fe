VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_series ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 6 ;
    - u_block0 case_block + FIXED ( 10000 50000 ) N ;
    - u_block1 case_block + FIXED ( 50000 50000 ) N ;
    - t0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - t1 SDFHx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - t2 SDFHx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - t3 SDFHx1_ASAP7_75t_R + PLACED ( 40000 10000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( u_block0 clk ) ( u_block1 clk ) ( t0 CLK ) ( t1 CLK ) ( t2 CLK ) ( t3 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_block0 scan_in[0] ) + USE SIGNAL ;
    - join ( u_block0 scan_out[0] ) ( u_block1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_block1 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( t0 SI ) + USE SIGNAL ;
    - q0 ( t0 QN ) ( t1 SI ) + USE SIGNAL ;
    - q1 ( t1 QN ) ( t2 SI ) + USE SIGNAL ;
    - q2 ( t2 QN ) ( t3 SI ) + USE SIGNAL ;
    - q3 ( t3 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
