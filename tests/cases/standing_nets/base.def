VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - a ( u1 X ) ( u2 A ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( 5000 * ) ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED met2 ( 3000 1000 ) ( * 4000 ) ;
    - vccd1 ( * VPWR ) + USE POWER ;
END NETS
END DESIGN
