VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 5 ;
    - u_a.r\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - u_a.r\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - _5_ sg13g2_nand2_1 ;
    - _6_ sg13g2_buf_1 ;
    - u_mem RM_IHPSG13_1P_16x1_test ;
END COMPONENTS
END DESIGN
