Inputs of `make eco-corners-test`, written for the test. The changed net
new_close has an M2 segment that ends 18 nm left of and 18 nm below the
corner of the held net held_near's M2 wire, closer than the 20 nm
convex-corner spacing of M2 in both directions: the corner check must name
held_near. The changed net new_legal lies exactly 20 nm from held_far in
both directions, and the supply net VDD lies 18 nm from new_close in both:
neither may be named.
