n1
(
0 0 100 100 M2
)
n2
(
0 0 100 100 M2
0 0 100 100 M3
)
