VIA12 M1 -9 -9 9 9
VIA12 M2 -9 -9 9 9
