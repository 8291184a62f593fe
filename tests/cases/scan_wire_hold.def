VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_wire_hold ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 6 ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 50000 10000 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 70000 10000 ) N ;
    - logic0 NAND2xp5_ASAP7_75t_R + PLACED ( 10000 40000 ) N ;
    - hold0 HB1xp67_ASAP7_75t_R + PLACED ( 40000 10000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -50 -50 ) ( 50 50 ) + PLACED ( 0 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -50 -50 ) ( 50 50 ) + PLACED ( 0 21000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -50 -50 ) ( 50 50 ) + PLACED ( 0 10000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -50 -50 ) ( 50 50 ) + PLACED ( 90000 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -50 -50 ) ( 50 50 ) + PLACED ( 0 190000 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) + USE CLOCK
      + ROUTED M4 ( 0 20000 ) ( 70000 * ) ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) + USE SIGNAL
      + ROUTED M4 ( 0 21000 ) ( 70000 * ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL
      + ROUTED M4 ( 0 10000 ) ( 10000 * ) ;
    - q0 ( f0 QN ) ( f1 SI ) ( logic0 A ) + USE SIGNAL
      + ROUTED M2 ( 10500 10000 ) ( 30000 * )
      NEW M3 ( 10500 10000 ) ( * 40000 ) ;
    - q1 ( f1 QN ) ( hold0 A ) + USE SIGNAL
      + ROUTED M2 ( 30500 10000 ) ( 40000 * ) ;
    - held ( hold0 Y ) ( f2 SI ) + USE SIGNAL
      + ROUTED M2 ( 40500 10000 ) ( * 60000 ) ( 50000 * )
      NEW M3 ( 50000 60000 ) ( * 10000 ) ;
    - q2 ( f2 QN ) ( f3 SI ) + USE SIGNAL
      + ROUTED M2 ( 50500 10000 ) ( 70000 * ) ;
    - q3 ( f3 QN ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M2 ( 70500 10000 ) ( 90000 * )
      NEW M3 ( 90000 10000 ) ( * 0 ) ;
    - bus ( logic0 Y ) ( PIN data_out ) + USE SIGNAL
      + ROUTED M2 ( 10000 40000 ) ( 190000 * )
      NEW M3 ( 190000 40000 ) ( * 190000 )
      NEW M2 ( 190000 190000 ) ( 0 * )
      NEW M4 ( 0 190000 ) ( 190000 * )
      NEW M5 ( 190000 190000 ) ( * 0 )
      NEW M4 ( 190000 0 ) ( 0 * )
      NEW M5 ( 0 0 ) ( * 190000 )
      NEW M6 ( 0 190000 ) ( 190000 * )
      NEW M7 ( 190000 190000 ) ( * 0 )
      NEW M6 ( 190000 0 ) ( 0 * )
      NEW M7 ( 0 0 ) ( * 190000 )
      NEW M2 ( 0 100000 ) ( 190000 * )
      NEW M3 ( 10000 20000 ) ( * 180000 )
      NEW M5 ( 19000 20000 ) ( * 180000 )
      NEW M7 ( 28000 20000 ) ( * 180000 )
      NEW M3 ( 37000 20000 ) ( * 180000 )
      NEW M5 ( 46000 20000 ) ( * 180000 )
      NEW M7 ( 55000 20000 ) ( * 180000 )
      NEW M3 ( 64000 20000 ) ( * 180000 )
      NEW M5 ( 73000 20000 ) ( * 180000 )
      NEW M7 ( 82000 20000 ) ( * 180000 )
      NEW M3 ( 91000 20000 ) ( * 180000 )
      NEW M5 ( 100000 20000 ) ( * 180000 )
      NEW M7 ( 109000 20000 ) ( * 180000 )
      NEW M3 ( 118000 20000 ) ( * 180000 )
      NEW M5 ( 127000 20000 ) ( * 180000 ) ;
END NETS
END DESIGN
