# B0 result that moves a register and adds a large hold buffer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN virtio_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - u_reg_a SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_reg_b SDFHx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - u_and NAND2x1_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - u_inv INVx2_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - hold1 BUFx12f_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) N ;
END COMPONENTS
END DESIGN
