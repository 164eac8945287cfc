Repeatable build
================

An ECO must patch the layout that was released, so ``make`` must give
release 1.0's final database again from the same commit. It did not. A
clean ``make signoff`` of commit 1a8e024 on another machine of the same
kind reached release-2's figures through synthesis (85,940 cells),
placement (+2.6 ps setup, +8.8 ps hold) and the clock tree (-21.0 ps,
+12.9 ps), and then differed after global route and repair (+2.9 ps and
+15.0 ps against +16.8 ps and +15.0 ps) and after detailed routing (-1.8 ps
and +7.4 ps against +3.0 ps and +6.8 ps). Its ECO then repaired 232
setup endpoints where signoff-3 rerouted two nets.

Method
------

``make digests`` writes a DEF from each stage's database with
flow/digest.tcl and records its SHA-256. A stage is run twice from one
input database, at eight threads, and the digests of the outputs are
compared. Probe scripts that are copies of a stage script with a digest
after each command located the command that varies. All runs below were
made on this machine, an AMD EPYC virtual machine with 15 cores; none was
made on a second machine.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - stage or command
     - runs from one input
     - result
   * - synthesis to the clock tree's build (synth.v, floorplan, pdn, scan,
       global_place, place, cts_tree)
     - release-2 (commit 7fd54c1) and rebuild1, a clean build of f17486f
       with the same flow inputs
     - byte-identical files
   * - clock-tree repair (cts.odb)
     - release-2 and rebuild1
     - same figures (-21.0 ps, +12.9 ps, 99,577 cells), different
       databases: five hold buffers (hold18306, hold22158, hold22566,
       hold22761, hold22913) have the other orientation
   * - clock-tree repair, with a digest after each command
     - three runs from release-2's cts_tree.odb (e, f, g)
     - equal after repair_timing and after detailed_placement, three
       different databases after optimize_mirroring (36,546, 36,543 and
       36,546 cells mirrored)
   * - optimize_mirroring alone on cts_tree.odb read from disk
     - six runs
     - equal
   * - global route and repair (global_route.odb)
     - four runs from release-2's cts.odb: two at eight threads (a, b), one
       with only 12 processors visible (c), one with the C library's FMA
       and AVX2 code paths masked (d)
     - equal at every command, and equal to release-2's global_route.odb
   * - detailed routing (detail_route.odb)
     - one run from release-2's global_route.odb (h), against release-2
     - not known: the run was stopped at its second iteration to free
       memory for the clean build below

The clock-tree repair stage does not repeat on one machine. Its repair and
legalization repeat; optimize_mirroring, run in the session that made the
repair, flips a different set of cells on each run. The same command on a
database read from disk repeated in six runs, which suggests that the
order in which it visits cells depends on state that the repair leaves in
memory; the tool's source was not read to confirm it. The flips change pin positions of
a few hold buffers, which changes pin access and every later stage, while
the clock-tree figures stay the same to 0.1 ps. This is what the clean
build on the other machine showed, so nothing in these runs points to a
difference between machines. The masked run (d) shows that the C
library's code path for the machine's processor does not change the
routing stage, and run c that the number of processors does not.

The placement stage uses the same command after a repair in the same
session. rebuild1 repeated release-2's placement, which shows only that
it can repeat.

Fix
---

optimize_mirroring is dropped from the placement and clock-tree stages
(commit 31d219b). It shortened the half-perimeter wire length by 1.4% at
placement and 1.5% after the clock tree (DPL-0023 in release-2's logs).
This first form of the fix was replaced by the one under Mirroring in a
session of its own below, which is the one change to release 1.0's
scripts. Release 1.0's layout is
from now on the one that this flow gives, and it is signed off again on a
clean build (run record Release 1.1 build and sign-off).

After the fix, run rebuild2 is a clean build of commit 31d219b. Its
placement and clock-tree stages were run again from their own input
databases (runs k for placement, i and j for the clock-tree repair) and
gave byte-identical databases, so both stages now repeat on this machine.
The clock tree moved with the fix (setup -18.4 ps, hold +14.6 ps after the
tree's repair, against -21.0 ps and +12.9 ps), and global route and repair
ended at -14.7 ps setup and +13.5 ps hold, against +16.8 ps and +15.0 ps
in release-2. The kernel ended rebuild2's detailed route for lack of
memory while another job ran beside it. The rest of its routing stage was
started again from its global-route database and stopped in its second
iteration, to give the memory to the ECO's development run. rebuild2 has
no routed or signed-off figures.

Second clean build of the fixed flow
------------------------------------

Run release11 is ``make signoff release`` in a fresh clone of commit
f4bba2c (whose stage scripts equal 31d219b's), with an empty build
folder and HOME, at eight threads, started at 04:47. ``make digests`` on
its databases and on rebuild2's gave the same DEF digest for every stage
that both reached:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - digest (first 16 hex digits), release11 and rebuild2
   * - floorplan
     - dfeb92dd96e4c897
   * - pdn
     - ba96346dbea05545
   * - scan
     - 62ef829efff8dd0a
   * - global_place
     - bb0c9b28df5154d3
   * - place
     - f765502b545742c9
   * - cts_tree
     - 209cb4f382685e00
   * - cts
     - f4d2d63af9c494da
   * - global_route
     - a434987f06b6d870

So two clean builds of the fixed flow on this machine give one database
from synthesis through global route and repair. release11's stage
figures equal rebuild2's: placement +0.2 ps setup and +9.9 ps hold (flow
estimates), the tree's repair -18.4 ps and +14.6 ps, global route and
repair -14.7 ps and +13.5 ps with no overflow. Its detailed route
(06:13 to 07:30) ended with 0 violations at -13.8 ps setup (TNS -51.6 ps)
at SS and +1.1 ps hold at FF on the flow's extraction
(detail_route digest c01b39bcfe8ccc4f, route 732a1c93768ac110). A second
detailed route from the same global-route database has not run, so the
routing stage's repeat is not shown.

The timing ECO (flow/eco.tcl, release 1.0's script) then stopped, and
with it ``make signoff``: the repair on global-route estimates found 508
setup endpoints below 0 (the extracted TNS was -51.6 ps), inserted 227
buffers, resized 1,591 cells (266 up, 1,325 to a faster Vt), swapped pins
on 154 and cloned 16. 3,918 routed nets lost their wires, and the
incremental global route ended with ``[ERROR GRT-0116] Global routing
finished with congestion``. Release 1.0's layout under the repeatable
flow is therefore not finished, let alone signed off, by the committed
scripts. release-2's routed database needed no such repair (+3.0 ps after
detailed routing), and the clean build of 1a8e024 on another machine
repaired 232 endpoints and finished.

A trial continued release11's build folder from its routed database with
one line of flow/eco.tcl changed in the clone and not committed: the
incremental global route after the repair given ``-allow_congestion``. The
same repair ran (508 endpoints, 227 buffers, 1,591 cells resized, 3,918
nets without wires), the global route ended with ``[WARNING GRT-0115]``,
the detailed route stopped on DRT-1231 and the script's fallback routed
every signal net again. Its violations went 40,478, 13,658, 12,470, 8,576
and 8,477 in the first iterations, then stayed at 8,473 to the 64th
(3,576 shorts, 3,403 EOL keep-out, 718 metal spacing and others, spread
over the die). The script then wrote its database, since it checks that
every net has a wire and not the router's count; on extraction it had
+5.8 ps setup at SS and +1.5 ps hold at FF. The trial was stopped at the
finishing stage, and its change is not part of the project. Release 1.0's
timing ECO needs a repair that stays within the routing it starts from
(on extracted parasitics, on the few endpoints below 0) and a stop on a
router count above 0; either is a second change to release 1.0's
scripts.

Mirroring in a session of its own
---------------------------------

The fix is revised so that release 1.0's scripts keep their one change and
the routed layout keeps the mirrored cells' shorter wiring: placement and
the clock-tree repair write their databases before optimize_mirroring
(place_legal.odb, cts_legal.odb), and flow/mirror.tcl reads each from disk
in a session of its own, runs optimize_mirroring and check_placement, and
writes place.odb and cts.odb (commit e5e8354). Dropping the command had
cost 1.4% and 1.5% of the half-perimeter wire length, and release11, the
clean build without it, routed at -13.8 ps where the two earlier builds
with it routed at +3.0 ps and -1.8 ps.

flow/mirror.tcl was run at eight threads on release11's place.odb, which
is the placement stage's output before mirroring, three times (runs a, b,
e), and on release11's cts.odb, the tree repair's output before mirroring,
twice (runs c, d). The DEF digests were equal within each set:
01581032d6e0d3af for placement and 2c29d0a5348354e7 for the tree, so
mirroring on a database read from disk repeats on this machine. It took
about 24 s a run and shortened the half-perimeter wire length by 1.4% at
placement and 1.5% at the tree (DPL-0023).

Run release12 is ``make signoff release`` in a fresh clone of commit
3710789, which carries this fix, with an empty build folder and HOME, at
eight threads, started at 10:56. It was held twice with SIGSTOP while
development runs needed the memory (42 minutes in its detailed route, then
from the start of its timing ECO), which changes no result. Its figures on
the flow's estimates and extraction:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - stage
     - release12
     - release-2
   * - placement, after mirroring
     - DEF digest 01581032d6e0d3af
     - 01581032d6e0d3af
   * - clock-tree repair (cts.odb)
     - 3dc4bb648bd901bc
     - 121d99684329cbb2
   * - global route and repair
     - +16.8 ps setup, +15.0 ps hold, no overflow; 93041da3470c418a
     - +16.8 ps, +15.0 ps; 93041da3470c418a
   * - detailed route
     - 0 violations, +4.2 ps setup at SS, +7.0 ps hold at FF;
       98559cab317aa8c5
     - +3.0 ps, +6.8 ps; 89ba6c1061c51cc8

Placement now gives release-2's database byte for byte, the digest that
flow/mirror.tcl gave on release11's placement. The tree's repair differs
from release-2's, whose mirroring was one draw of the varying command, yet
the global-route databases' DEFs are equal again. The detailed routes
differ: a DEF holds no routing guides, so the guides may differ where the
DEFs agree, or the router may not repeat; a second detailed route from one
global-route database has not run, so which is not known.

Release 1.0's timing ECO (flow/eco.tcl, unchanged) then found no slack or
limit missed on extraction (+4.2 ps setup at SS, +7.0 ps hold at FF, 0 slew
and load violations), moved the early port register's clock as in
signoff-3 (the balancing load clkload69 removed from
``u_ingress.data_seen[20]``, its leaf buffer sized up), rerouted the two
nets whose pins changed, and wrote its database at 15:41 with 0 router
violations. The finishing stage reported +4.2 ps setup at SS and +7.7 ps
hold at FF in both modes on the flow's extraction, 100,015 cells and
12,396.1 um2 of cell area, and the views (GDS, LEF, Liberty at SS, TT and
FF, netlists, SPEF, SDC) were written by 15:50. So the repeatable flow
finishes release 1.0's layout from a clean build, where release11 stopped.

release12 was then ended at its ECO stage, whose committed form at
3710789 was the whole-database route that run eco8 showed stuck at 207
violations, so that the stage as it now stands could run on release12's
final database (run record Threshold ECO on the routed database). Its
``signoff run`` of msec_tx has not run, so release 1.0's layout under the
repeatable flow is finished but not signed off.

Not run
-------

No stage was run on a second machine, so repeatability across machines
rests on the finding above and is not shown. The ECO and finishing stages
were not run twice from one input in this record; a second clean build
compares every stage's digest with the first (run record Release 1.1
build and sign-off).
