# Two of the three placed cells are SLVT, which the SLVT check must refuse
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 4 ;
    - u_inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
