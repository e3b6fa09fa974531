VERSION 5.8 ;
DESIGN virtio_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 376110 236790 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 6885 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 6885 BY 1 STEP 54 0 ;
PINS 2 ;
    - rx_axis_tdata[0] + NET rx_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 14580 ) N ;
    - rx_axis_tdata[101] + NET rx_axis_tdata[101] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 42640 ) N ;
END PINS
END DESIGN
