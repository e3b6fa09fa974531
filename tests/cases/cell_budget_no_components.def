VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( reg_a CLK ) ( reg_b CLK )
      ( ram0 clk ) + USE CLOCK ;
    - a_q ( reg_a QN ) ( rebuffer7 A ) + USE SIGNAL ;
    - b_d ( rebuffer7 Y ) ( reg_b D ) + USE SIGNAL ;
END NETS
END DESIGN
