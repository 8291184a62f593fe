VERSION 5.8 ;
DESIGN ir_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 5 ;
    - u_cell0 BUFx2_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u_cell1 INVx1_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 90000 10000 ) N ;
    - u_ram fakeram7_64x256 + FIXED ( 20000 100000 ) N ;
    - u_slice0 ack_slice + FIXED ( 100000 100000 ) N ;
END COMPONENTS
END DESIGN
