# Hold case with a late capture clock
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN b0_hold_skew ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 7 ;
    - launch DFFHQNx1_ASAP7_75t_L ;
    - capture DFFHQNx1_ASAP7_75t_L ;
    - clock_delay0 BUFx2_ASAP7_75t_R ;
    - clock_delay1 BUFx2_ASAP7_75t_R ;
    - clock_delay2 BUFx2_ASAP7_75t_R ;
    - clock_delay3 BUFx2_ASAP7_75t_R ;
    - output_buffer BUFx2_ASAP7_75t_R ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( launch CLK ) ( clock_delay0 A ) ;
    - clock0 ( clock_delay0 Y ) ( clock_delay1 A ) ;
    - clock1 ( clock_delay1 Y ) ( clock_delay2 A ) ;
    - clock2 ( clock_delay2 Y ) ( clock_delay3 A ) ;
    - clock3 ( clock_delay3 Y ) ( capture CLK ) ;
    - data_in ( PIN data_in ) ( launch D ) ;
    - launched ( launch QN ) ( capture D ) ;
    - captured ( capture QN ) ( output_buffer A ) ;
    - data_out ( PIN data_out ) ( output_buffer Y ) ;
END NETS
END DESIGN
