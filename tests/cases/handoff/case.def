VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
  - u_buf BUFx4_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
  - u_inv INVx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
END COMPONENTS
END DESIGN
