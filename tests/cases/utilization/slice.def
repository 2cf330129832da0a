VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iotlb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7020 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 50 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2376 2160 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2376 2430 ) FS ;
    - u_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 2376 2700 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 2376 2970 ) FS ;
    - u_fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;
    - u_fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 3780 2430 ) FS ;
END COMPONENTS
END DESIGN
