VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 15 ;
    - spare_0_inv INVx2_ASAP7_75t_R + FIXED ( 20000 10800 ) N ;
    - spare_0_buf BUFx2_ASAP7_75t_R + FIXED ( 20216 10800 ) N ;
    - spare_0_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 20486 10800 ) N ;
    - spare_0_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 20810 10800 ) N ;
    - spare_0_tielo TIELOx1_ASAP7_75t_R + FIXED ( 21134 10800 ) N ;
    - spare_0_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 21296 10800 ) N ;
    - spare_0_oai22 OAI22x1_ASAP7_75t_R + FIXED ( 21836 10800 ) N ;
    - spare_0_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 22376 10800 ) N ;
    - spare_0_ao22 AO22x1_ASAP7_75t_R + FIXED ( 23024 10800 ) N ;
    - spare_0_dffhqn DFFHQNx1_ASAP7_75t_R + FIXED ( 23510 10800 ) N ;
    - u_inv INVx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 40000 21600 ) FS ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 2160 ) N ;
    - TAPCELL_1 TAPCELL_ASAP7_75t_R + FIXED ( 75000 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 78000 30000 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_0_tie ( spare_0_inv A ) ( spare_0_buf A ) ( spare_0_nand2 A ) ( spare_0_nand2 B ) ( spare_0_nor2 A ) ( spare_0_nor2 B ) ( spare_0_tielo L ) ( spare_0_aoi22 A1 ) ( spare_0_aoi22 A2 ) ( spare_0_aoi22 B1 ) ( spare_0_aoi22 B2 ) ( spare_0_oai22 A1 ) ( spare_0_oai22 A2 ) ( spare_0_oai22 B1 ) ( spare_0_oai22 B2 ) ( spare_0_xor2 A ) ( spare_0_xor2 B ) ( spare_0_ao22 A1 ) ( spare_0_ao22 A2 ) ( spare_0_ao22 B1 ) ( spare_0_ao22 B2 ) ( spare_0_dffhqn CLK ) ( spare_0_dffhqn D ) + USE SIGNAL ;
    - n1 ( u_inv Y ) ( u_nand A ) + USE SIGNAL ;
    - n2 ( u_nand Y ) ( u_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
