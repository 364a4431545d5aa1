VERSION 5.8 ;
DESIGN rxbf_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1620480 1107540 ) ;
COMPONENTS 4 ;
    - u_rec0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 7680 7560 ) FS ;
    - u_rec1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 7680 455940 ) N ;
    - u_rec2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist
      + FIXED ( 7680 908640 ) N ;
    - u_capture sg13g2_dfrbpq_1 + PLACED ( 800000 200000 ) N ;
END COMPONENTS
END DESIGN
