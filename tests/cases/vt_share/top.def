VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iotlb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 5 ;
    - g_slice\[0\].u_slice iotlb_slice + FIXED ( 0 0 ) N ;
    - g_slice\[1\].u_slice iotlb_slice + FIXED ( 30000 0 ) N ;
    - u_buf BUFx4_ASAP7_75t_L + PLACED ( 0 20000 ) N ;
    - u_xor XOR2xp5_ASAP7_75t_SL
      + PLACED ( 1000 20000 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 2000 20000 ) N ;
END COMPONENTS
END DESIGN
