VERSION 5.8 ;
DESIGN rxbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3434560 2748060 ) ;
COMPONENTS 6 ;
    - u_core.u_corr.u_acc0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 7680 2621720 ) N ;
    - u_core.u_corr.u_acc1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 7680 2351160 ) FS ;
    - u_quad0 rxbf_quad + FIXED ( 76800 83160 ) N ;
    - u_quad1 rxbf_quad + FIXED ( 1737280 83160 ) FN ;
    - u_quad2 rxbf_quad + FIXED ( 76800 1230700 ) N ;
    - u_quad3 rxbf_quad + FIXED ( 1737280 1230700 ) FN ;
END COMPONENTS
END DESIGN
