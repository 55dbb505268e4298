VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 72 + SHAPE FOLLOWPIN ( 0 270 ) ( 20000 270 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( u0 Y ) ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 5000 * ) VIA23
      NEW M3 ( 5000 1000 ) ( * 4000 ) ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 6000 * ) ;
    - c ( u4 Y ) ( u5 A ) + USE SIGNAL
      + ROUTED M4 ( 2000 3000 ) ( * 9000 ) ;
END NETS
END DESIGN
