VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 8 ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 10000 30000 ) N ;
    - f4 SDFHx1_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
    - f5 SDFHx1_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
    - logic0 NAND2xp5_ASAP7_75t_R + PLACED ( 40000 20000 ) N ;
    - hold0 HB1xp67_ASAP7_75t_R + PLACED ( 5000 30000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ( f5 CLK ) + USE CLOCK
      + ROUTED M4 ( 0 20000 ) ( 30000 * )
      NEW M5 ( 30000 10000 ) ( * 30000 ) ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) ( f4 SE ) ( f5 SE ) + USE SIGNAL
      + ROUTED M4 ( 0 21000 ) ( 30000 * ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL
      + ROUTED M4 ( 0 10000 ) ( 10000 * ) ;
    - q0 ( f0 QN ) ( f1 SI ) + USE SIGNAL
      + ROUTED M2 ( 10500 10000 ) ( 20000 * ) ;
    - q1 ( f1 QN ) ( f2 SI ) ( logic0 A ) + USE SIGNAL
      + ROUTED M2 ( 20500 10000 ) ( 30000 * )
      NEW M3 ( 25000 10000 ) ( * 20000 ) VIA23
      NEW M2 ( 25000 20000 ) ( 40000 * ) ;
    - q2 ( f2 QN ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M2 ( 30500 10000 ) ( * 0 ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( hold0 A ) + USE SIGNAL
      + ROUTED M4 ( 0 30000 ) ( 5000 * ) ;
    - hold_net ( hold0 Y ) ( f3 SI ) + USE SIGNAL
      + ROUTED M2 ( 5500 30000 ) ( 10000 * ) ;
    - q3 ( f3 QN ) ( f4 SI ) + USE SIGNAL
      + ROUTED M2 ( 10500 30000 ) ( 20000 * ) ;
    - q4 ( f4 QN ) ( PIN scan_out[1] ) ( logic0 B ) + USE SIGNAL
      + ROUTED M2 ( 20500 30000 ) ( * 0 )
      NEW M3 ( 20500 20000 ) ( 40000 * ) ;
    - q5 ( f5 QN ) ( f5 D ) + USE SIGNAL
      + ROUTED M2 ( 30500 30000 ) ( 31000 * ) ;
    - logic_out ( logic0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
