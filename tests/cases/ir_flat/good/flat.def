VERSION 5.8 ;
DESIGN ir_flat_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 5 ;
- u_cell0 BUFx2_ASAP7_75t_R + FIXED ( 10000 10000 ) N ;
- u_cell1 INVx1_ASAP7_75t_R + FIXED ( 60000 10000 ) N ;
- u_ram fakeram7_64x256 + FIXED ( 20000 100000 ) N ;
- u_slice0.u_cell2 BUFx2_ASAP7_75t_R + FIXED ( 110000 110000 ) N ;
- u_slice0.u_mem.u_rf fakeregfile_128x64 + FIXED ( 130000 130000 ) N ;
END COMPONENTS
END DESIGN
