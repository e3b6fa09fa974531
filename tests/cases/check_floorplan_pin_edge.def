# Stream pin on the east edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN virtio_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 347220 218160 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 6350 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 6350 BY 1 STEP 54 0 ;
PINS 4 ;
    - rx_axis_tdata[0] + NET rx_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 347178 25596 ) N ;
    - dma_wdata[0] + NET dma_wdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 347178 60012 ) N ;
    - buf_data[0] + NET buf_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24012 218118 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 190044 42 ) N ;
END PINS
END DESIGN
