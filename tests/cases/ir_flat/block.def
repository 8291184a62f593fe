VERSION 5.8 ;
DESIGN ack_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 150000 ) ;
COMPONENTS 1 ;
- u_cell2 BUFx2_ASAP7_75t_R + PLACED ( 10000 10800 ) N ;
END COMPONENTS
END DESIGN
