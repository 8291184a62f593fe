VERSION 5.8 ;
DESIGN cell_mix_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_inv INVx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
    - TAPCELL_1 TAPCELL_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
END COMPONENTS
END DESIGN
