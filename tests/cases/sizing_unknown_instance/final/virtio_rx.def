VERSION 5.8 ;
DESIGN virtio_rx ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - _001_ INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - _002_ INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - spare_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
