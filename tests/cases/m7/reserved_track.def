VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5008 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) ( u_load A ) + USE SIGNAL
      + ROUTED M6 ( 0 5008 ) ( 7000 * ) VIA67
      NEW M7 ( 7000 5008 ) ( 7000 8000 ) ;
    - b ( u_load Y ) ( u_sink A ) + USE SIGNAL
      + ROUTED M6 ( 3000 3008 ) ( 8400 * ) VIA67
      NEW M7 ( 8400 3008 ) ( 8400 6000 ) ;
END NETS
END DESIGN
