VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 6 ;
    - u_a.r\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1000 2000 ) N ;
    - u_a.r\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1000 2000 ) N ;
    - _5_ sg13g2_nand2_1 + PLACED ( 1000 2000 ) N ;
    - u_mem RM_IHPSG13_1P_16x1_test + PLACED ( 1000 2000 ) N ;
    - u_mem_8 sg13g2_tielo + PLACED ( 1000 2000 ) N ;
    - u_a.r\[1\]$_DFF_P__9 sg13g2_tiehi + PLACED ( 1000 2000 ) N ;
END COMPONENTS
END DESIGN
