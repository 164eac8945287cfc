Inputs of make eco-rerouted-test, written for it. after.def moves one via
end of net n2 from y 80 to y 90 and leaves n1 as it is; n3 has no wiring.
cut.def ends inside its first net. eco/rerouted.py must name n2 alone for
before.def against after.def, nothing for before.def against itself, and
stop on cut.def.
