VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iotlb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_tag fakeram_256x64 + FIXED ( 0 2000 ) N ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_nor NOR2x1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_fill FILLERxp5_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
