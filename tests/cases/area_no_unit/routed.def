VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN haramosh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 7 ;
    - u_core.u_regs.word\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 50000 50000 ) N ;
    - _1_ sg13g2_inv_1 + PLACED ( 80000 50000 ) N ;
    - clk_trunk_0 sg13g2_buf_8 + FIXED ( 20000 100000 ) N ;
    - clk_trunk_0_0 sg13g2_buf_8 + FIXED ( 40000 60000 ) N ;
    - clk_trunk_0_1 sg13g2_buf_8 + FIXED ( 40000 140000 ) N ;
    - rebuffer5 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 90000 80000 ) N ;
    - rebuffer6 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 100000 80000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 )
      + FIXED ( 0 100000 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clk_trunk_0 A ) + USE CLOCK
      + ROUTED Metal3 ( 0 100000 ) ( 20000 * ) ;
    - clk_trunk_0_clk ( clk_trunk_0 X ) ( clk_trunk_0_0 A ) ( clk_trunk_0_1 A ) + USE CLOCK ;
    - clk_trunk_0_0_clk ( clk_trunk_0_0 X ) ( u_core.u_regs.word\[0\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - clk_trunk_0_1_clk ( clk_trunk_0_1 X ) + USE CLOCK ;
    - d ( _1_ Y ) ( u_core.u_regs.word\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - q ( u_core.u_regs.word\[0\]$_DFF_PN0_ Q ) ( _1_ A ) ( rebuffer5 A ) + USE SIGNAL ;
    - net5 ( rebuffer5 X ) ( rebuffer6 A ) + USE SIGNAL ;
    - net6 ( rebuffer6 Y ) + USE SIGNAL ;
END NETS
END DESIGN
