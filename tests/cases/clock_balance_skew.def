# Clock pair with unequal insertion delay
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_balance_skew ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - fast_flop DFFHQNx1_ASAP7_75t_L ;
    - control_flop DFFHQNx1_ASAP7_75t_L ;
    - clock_delay0 BUFx2_ASAP7_75t_R ;
    - clock_delay1 BUFx2_ASAP7_75t_R ;
    - clock_delay2 BUFx2_ASAP7_75t_R ;
    - clock_delay3 BUFx2_ASAP7_75t_R ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - ctrl_clk + NET ctrl_clk + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clock_delay0 A ) ;
    - clock0 ( clock_delay0 Y ) ( clock_delay1 A ) ;
    - clock1 ( clock_delay1 Y ) ( clock_delay2 A ) ;
    - clock2 ( clock_delay2 Y ) ( clock_delay3 A ) ;
    - clock3 ( clock_delay3 Y ) ( fast_flop CLK ) ;
    - ctrl_clk ( PIN ctrl_clk ) ( control_flop CLK ) ;
    - data_in ( PIN data_in ) ( fast_flop D ) ;
    - launched ( fast_flop QN ) ( control_flop D ) ;
    - data_out ( PIN data_out ) ( control_flop QN ) ;
END NETS
END DESIGN
