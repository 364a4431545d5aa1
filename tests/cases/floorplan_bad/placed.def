VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxbf_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1572480 1073520 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 3245 BY 1 STEP 480 0 ;
ROW ROW_279 CoreSite 7680 1062180 FS DO 3245 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_rec0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 7680 7560 ) E ;
    - u_cg_core sg13g2_slgcp_1 + PLACED ( 1500000 530000 ) N ;
    - flop_core sg13g2_sdfrbpq_1 + PLACED ( 1000000 500000 ) N ;
    - flop_cfg sg13g2_sdfrbpq_1 + PLACED ( 1010000 500000 ) N ;
    - flop_sync sg13g2_sdfrbpq_1 + PLACED ( 1020000 500000 ) N ;
    - tie_high sg13g2_tiehi + PLACED ( 1030000 500000 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 500 )
        + PLACED ( 1560000 1073020 ) N ;
    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 1571980 400000 ) W ;
    - psum_data[0] + NET psum_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 1571980 600000 ) W ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 0 ) ( 100 500 )
        + PLACED ( 1000000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 1571980 300000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 1571980 310000 ) W ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 1571980 320000 ) W ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 1571980 330000 ) W ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 20000 7560 ) ( 20000 1065960 ) ;
END SPECIALNETS
NETS 9 ;
    - clk_core ( PIN clk_core ) ( u_cg_core CLK ) ;
    - gated_core ( u_cg_core GCLK ) ( flop_core CLK ) ;
    - clk_cfg ( PIN clk_cfg ) ( flop_cfg CLK ) ( flop_sync CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_core SCD ) ;
    - chain_0 ( flop_core Q ) ( flop_cfg SCD ) ;
    - chain_1 ( flop_cfg Q ) ( flop_sync SCD ) ( flop_core D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_sync Q ) ;
    - one ( tie_high L_HI ) ( flop_sync D ) ;
    - psum_data[0] ( PIN psum_data[0] ) ( flop_cfg D ) ;
END NETS
END DESIGN
