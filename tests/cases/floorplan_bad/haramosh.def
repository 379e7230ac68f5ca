VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN haramosh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
ROW ROW_0 CoreSite 370080 370440 N DO 2604 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 370080 1626660 N DO 2604 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_core.u_es0.u_mem RM_IHPSG13_2P_256x16_c2_bm_bist + FIRM ( 380000 800000 ) W ;
    - u_core.u_es1.u_mem RM_IHPSG13_2P_256x16_c2_bm_bist + FIRM ( 900000 800000 ) N ;
    - u_core.u_rx.in_q sg13g2_sdfrbpq_1 + PLACED ( 1000000 945000 ) N ;
    - u_core.u_rx.meta sg13g2_dfrbpq_1 + PLACED ( 1400000 1200000 ) N ;
    - u_pad_clk.u_io sg13g2_IOPadIn + FIXED ( 700000 1640000 ) FS ;
    - IO_BOND_u_pad_clk.u_io bondpad_70x70 + FIXED ( 705000 1930000 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
      + FIXED ( 1900000 1000000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_core.u_rx.in_q CLK ) + USE SIGNAL
      + ROUTED TopMetal1 ( 1000000 1000000 ) ( 1900000 * ) ;
    - store_dout ( u_core.u_es1.u_mem B_DOUT[0] ) ( u_core.u_rx.in_q D ) + USE SIGNAL ;
END NETS
END DESIGN
