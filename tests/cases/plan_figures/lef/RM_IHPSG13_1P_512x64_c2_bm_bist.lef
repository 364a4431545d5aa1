MACRO RM_IHPSG13_1P_512x64_c2_bm_bist
  SIZE 784.48 BY 191.34 ;
END RM_IHPSG13_1P_512x64_c2_bm_bist
