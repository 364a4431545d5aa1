MACRO RM_IHPSG13_1P_256x64_c2_bm_bist
  SIZE 784.48 BY 118.78 ;
END RM_IHPSG13_1P_256x64_c2_bm_bist
