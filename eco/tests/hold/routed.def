VERSION 5.8 ;
NETS 3 ;
- n1 ( u1 A ) ( u2 Y )
  + ROUTED M2 ( 10 20 ) ( 30 * ) ;
- n2 ( u3 A ) ( u4 Y )
  + ROUTED M2 ( 10 40 ) ( 30 * )
  NEW M3 ( 30 40 ) ( * 80 ) ;
- n3 ( u5 A ) ;
END NETS
END DESIGN
