VERSION 5.8 ;
DESIGN corners ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
    - new_close ( u3 Y ) + USE SIGNAL
      + ROUTED M2 ( 2193 1999 ) ( 2229 * ) ;
    - new_legal ( u4 Y ) + USE SIGNAL
      + ROUTED M2 ( 5193 4999 ) ( 5229 * )
      NEW M1 ( 5229 4999 ) VIA12 ;
END NETS
END DESIGN
