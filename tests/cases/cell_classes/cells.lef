VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sg13g2_buf_1
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_1

MACRO sg13g2_dlygate4sd3_1
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_dlygate4sd3_1

MACRO sg13g2_inv_1
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_inv_1

MACRO sg13g2_nand2_1
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_nand2_1

MACRO sg13g2_sdfrbpq_1
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SCD
    DIRECTION INPUT ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_sdfrbpq_1

MACRO sg13g2_tiehi
  PIN L_HI
    DIRECTION OUTPUT ;
  END L_HI
END sg13g2_tiehi

MACRO sg13g2_tielo
  PIN L_LO
    DIRECTION OUTPUT ;
  END L_LO
END sg13g2_tielo

MACRO sg13g2_antennanp
  PIN A
    DIRECTION INPUT ;
  END A
END sg13g2_antennanp

MACRO RM_IHPSG13_1P_16x1_test
  PIN A_CLK
    DIRECTION INPUT ;
  END A_CLK
  PIN A_WEN
    DIRECTION INPUT ;
  END A_WEN
  PIN A_DIN[0]
    DIRECTION INPUT ;
  END A_DIN[0]
  PIN A_DOUT[0]
    DIRECTION OUTPUT ;
  END A_DOUT[0]
END RM_IHPSG13_1P_16x1_test

END LIBRARY
