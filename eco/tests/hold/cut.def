VERSION 5.8 ;
NETS 1 ;
- n1 ( u1 A
  bad
