source flow/setup.tcl
# optimize_mirroring in a session of its own, on a database read from disk:
# run in the session that made a repair it flips a different set of cells
# on each run, while on a database read from disk it repeats
read_db $out/$::env(MIRROR_IN).odb
optimize_mirroring
check_placement -verbose
write_db $out/$::env(MIRROR_OUT).odb
