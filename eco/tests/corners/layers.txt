M1 18
M2 18
M3 18
