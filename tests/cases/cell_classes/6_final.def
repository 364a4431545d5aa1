VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 19 ;
    - u_a.r\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1000 2000 ) N ;
    - u_a.r\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1000 2000 ) N ;
    - _5_ sg13g2_nand2_1 + PLACED ( 1000 2000 ) N ;
    - u_mem RM_IHPSG13_1P_16x1_test + PLACED ( 1000 2000 ) N ;
    - u_mem_8 sg13g2_tielo + PLACED ( 1000 2000 ) N ;
    - u_a.r\[1\]$_DFF_P__9 sg13g2_tiehi + PLACED ( 1000 2000 ) N ;
    - clkbuf_0_clk_core sg13g2_buf_1 + PLACED ( 1000 2000 ) N ;
    - input12 sg13g2_buf_1 + PLACED ( 1000 2000 ) N ;
    - output7 sg13g2_buf_1 + PLACED ( 1000 2000 ) N ;
    - rebuffer10 sg13g2_inv_1 + PLACED ( 1000 2000 ) N ;
    - fanout11 sg13g2_buf_1 + PLACED ( 1000 2000 ) N ;
    - scan_en_tree_0_0 sg13g2_buf_1 + PLACED ( 1000 2000 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 1000 2000 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 1000 2000 ) N ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 1000 2000 ) N ;
    - hold4 sg13g2_buf_1 + PLACED ( 1000 2000 ) N ;
    - edge_diode_0 sg13g2_antennanp + PLACED ( 1000 2000 ) N ;
    - mystery13 sg13g2_buf_1 + PLACED ( 1000 2000 ) N ;
    - FILLER_0_1 sg13g2_fill_1 + PLACED ( 1000 2000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 0 1000 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 19 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clk_net ( clkbuf_0_clk_core X ) ( u_a.r\[1\]$_DFF_P_ CLK ) ( u_a.r\[2\]$_DFF_P_ CLK )
      ( u_mem A_CLK ) + USE CLOCK
      + ROUTED Metal2 ( 1000 2000 ) ( * 4000 )
      NEW Metal3 ( 1000 4000 ) ( 3000 * ) ;
    - d_in ( PIN d_in ) ( input12 A ) + USE SIGNAL ;
    - net12 ( input12 X ) ( hold1 A ) + USE SIGNAL ;
    - net_hold1 ( hold1 X ) ( u_a.r\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_a.r\[1\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_tree_0_0 A ) + USE SIGNAL ;
    - scan_en_buffered ( scan_en_tree_0_0 X ) ( u_a.r\[1\]$_DFF_P_ SCE ) ( u_a.r\[2\]$_DFF_P_ SCE ) ( mystery13 A ) + USE SIGNAL ;
    - q1 ( u_a.r\[1\]$_DFF_P_ Q ) ( hold2 A ) ( fanout11 A ) + USE SIGNAL ;
    - net_hold2 ( hold2 X ) ( u_a.r\[2\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - q2 ( u_a.r\[2\]$_DFF_P_ Q ) ( hold3 A ) + USE SIGNAL ;
    - net_hold3 ( hold3 X ) ( hold4 A ) + USE SIGNAL ;
    - net_hold4 ( hold4 X ) ( u_mem A_DIN[0] ) ( edge_diode_0 A ) + USE SIGNAL ;
    - dout ( u_mem A_DOUT[0] ) ( _5_ A ) + USE SIGNAL ;
    - net11 ( fanout11 X ) ( _5_ B ) + USE SIGNAL ;
    - n5 ( _5_ Y ) ( rebuffer10 A ) ( u_a.r\[2\]$_DFF_P_ D ) + USE SIGNAL ;
    - n10 ( rebuffer10 Y ) ( output7 A ) + USE SIGNAL ;
    - q_out ( PIN q_out ) ( output7 X ) + USE SIGNAL ;
    - tie_low ( u_mem_8 L_LO ) ( u_mem A_WEN ) + USE SIGNAL ;
END NETS
END DESIGN
