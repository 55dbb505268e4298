VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
    - b ( u_load Y ) ( u_sink A ) + USE SIGNAL
      + ROUTED M6 ( 3000 3008 ) ( 8400 * ) VIA67
      NEW M7 ( 8400 3008 ) ( 8400 6000 ) VIA78
      NEW M8 ( 8400 6000 ) ( 11000 * ) ;
END NETS
END DESIGN
