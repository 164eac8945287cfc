Inputs of make eco-hold-test, written for it: routed.def has two routed
nets, n1 and n2, and n3 without wiring; changed.txt names n2. hold.py hold
must write n1's wiring as FIXED, leave n2's ROUTED, keep n2's guide alone,
and stop on cut.def, which ends inside its first net.
