VERSION 5.8 ;
DESIGN corners ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
SPECIALNETS 3 ;
    - VDD ( * VDD ) + USE POWER
      + RECT M2 ( 2256 1954 ) ( 9000 1972 ) ;
    - held_near ( u1 A ) + USE SIGNAL
      + RECT M2 ( 2256 2026 ) ( 2418 2044 )
      + ROUTED M1 0 ( 2409 2035 ) VIA12 ;
    - held_far ( u2 A ) + USE SIGNAL
      + RECT M2 ( 5258 5028 ) ( 5418 5046 ) ;
END SPECIALNETS
NETS 2 ;
    - new_close ( u3 Y ) + USE SIGNAL ;
    - new_legal ( u4 Y ) + USE SIGNAL ;
END NETS
END DESIGN
