VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN haramosh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 2 ;
    - u_core.u_regs.word\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 50000 50000 ) N ;
    - _1_ sg13g2_inv_1 + PLACED ( 80000 50000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 )
      + FIXED ( 0 100000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_core.u_regs.word\[0\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - d ( _1_ Y ) ( u_core.u_regs.word\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - q ( u_core.u_regs.word\[0\]$_DFF_PN0_ Q ) ( _1_ A ) + USE SIGNAL ;
END NETS
END DESIGN
