VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - ram0 ram_small + FIXED ( 0 0 ) N ;
    - reg_a SDFHx1_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - reg_b SDFHx1_ASAP7_75t_R + PLACED ( 22000 0 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 24000 0 ) N ;
    - rebuffer7 BUFx2_ASAP7_75t_R + PLACED ( 25000 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 26000 0 ) N ;
END COMPONENTS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( reg_a CLK ) ( reg_b CLK )
      ( ram0 clk ) + USE CLOCK ;
    - a_q ( reg_a QN ) ( rebuffer7 A ) + USE SIGNAL ;
    - b_d ( rebuffer7 Y ) ( reg_b D ) + USE SIGNAL ;
END NETS
END DESIGN
