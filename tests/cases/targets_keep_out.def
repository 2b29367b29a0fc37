VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ovl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 710000 402300 ) ;
PINS 1 ;
    - desc_p0_valid + NET desc_p0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 144 )
        + PLACED ( 100000 0 ) N ;
END PINS
COMPONENTS 9 ;
    - u_pipe0 ovl_pipe + FIXED ( 3000 231120 ) N ;
    - u_pipe1 ovl_pipe + FIXED ( 178892 231120 ) N ;
    - u_pipe2 ovl_pipe + FIXED ( 354784 231120 ) N ;
    - u_pipe3 ovl_pipe + FIXED ( 530676 231120 ) N ;
    - u_pipe4 ovl_pipe + FIXED ( 3000 9180 ) FS ;
    - u_pipe5 ovl_pipe + FIXED ( 178892 9180 ) FS ;
    - u_pipe6 ovl_pipe + FIXED ( 354784 9180 ) FS ;
    - u_pipe7 ovl_pipe + FIXED ( 530676 9180 ) FS ;
    - stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 236000 200000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 240 + SHAPE STRIPE ( 236000 150000 ) ( * 250000 ) ;
END SPECIALNETS
NETS 1 ;
    - crossing ( stray_buffer A ) + ROUTED M4 ( 200000 201150 ) ( 260000 * ) ;
END NETS
END DESIGN
