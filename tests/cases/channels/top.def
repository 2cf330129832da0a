VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iotlb_top ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 700000 520000 ) ;
COMPONENTS 5 ;
    - g_slice\[0\].u_slice iotlb_slice + FIXED ( 0 312000 ) N ;
    - g_slice\[1\].u_slice iotlb_slice + FIXED ( 344256 312000 ) N ;
    - g_slice\[4\].u_slice iotlb_slice + FIXED ( 0 0 ) FS ;
    - g_slice\[5\].u_slice iotlb_slice + FIXED ( 350256 0 ) FS ;
    - u_spine_buf BUFx4_ASAP7_75t_R + PLACED ( 10000 250000 ) N ;
END COMPONENTS
END DESIGN
