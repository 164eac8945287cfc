Threshold ECO on the routed database
====================================

Release 1.1 changes one register's next state, ``u_sa_table.threshold_match``
(run record Threshold event bench). The change is made on release 1.0's
final database by ``make eco-layout``, which runs eco/eco.tcl after
``make eco-synth`` has synthesized the patched RTL with the release's own
synthesis script and the undriven-net guard.

The stage
---------

eco/cone.py traces the register's fan-in cone in the patched netlist back
to register outputs, macro outputs and ports, and stops on an unknown
master, a missing driver, a constant or an empty cone. eco/eco.tcl then

* copies the cone into the database under the prefix ``eco_``, each leaf
  joined to the net at the same register's output pin (scan replacement
  keeps the QN polarity, which the stage checks),
* moves the register's data pin onto the new cone and sweeps back through
  the old cone every cell that no longer drives a load,
* takes out the fill in small windows around the new cells' targets (the
  centroid of the pins they join), places each new cell in the nearest free
  stretch of a row on the site grid, one site clear of every cell of the
  release, leaving every other cell where it is, and checks the instance
  count against the edits,
* routes the changed nets in a scratch session from the DEF, in which every
  other routed net keeps its wiring as FIXED and has no guide, so that the
  router judges every rule against it and does not take it; held nets
  named in a remaining violation, or whose pin the router finds without an
  access point, are released for the next round, and the new wiring is
  copied back net by net (eco/hold.py, eco/route.tcl),
* fills the gaps that the edits left with fillers of the neighbouring
  cell's threshold flavour (eco/fill.tcl), extracts the layout and reports
  setup and hold of each mode before and after (eco/report.tcl).

A detailed route of the whole routed design takes every wire again: it
was stopped at 60% of its first iteration after 8.5 minutes at 32 GB with
715 violations, and release 1.0's own timing ECO took 59 minutes and
32.3 GB that way. The held-net route touches no other wire.

Development run on signoff-3's database
---------------------------------------

The stage was developed on the final database of run signoff-3.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - new cone
     - 316 cells, 130 leaves, one register data pin
   * - old cone removed
     - 80 cells
   * - fill taken out for placement
     - 2,720 fillers
   * - largest move of a new cell from its target
     - 2.02 um
   * - router rounds, violations left
     - 36, 9, 2, 0 (3 held nets released)
   * - nets wired by the router
     - 611 (588 changed by the ECO, 23 released)
   * - route time, memory
     - 2,057 s in four rounds, 9.3 GB in the scratch session
   * - setup at the register's data pin, SS
     - +310.6 ps before (extracted), +113.8 ps after on global-route
       estimates
   * - hold at the register's data pin, FF
     - +35.9 ps before (extracted), +53.8 ps after on global-route
       estimates

The release's worst slacks with the flow's constraints are +3.5 ps setup
at SS and +6.7 ps hold at FF, so the new paths on these estimates take none
of that margin. No repair was needed, so the stage's repair branch has not
run.

Faults found and fixed
----------------------

* The sweep kept the old cone's nets as database handles. A net reached
  from two removed cells was destroyed at the first and read again at the
  second, which corrupted the instance table: the placer's filler
  placement then hung in its name lookup, and of 2,000 instances created
  on the saved placement database only 1,999 could be found. The sweep now
  keeps nets by name and looks each one up again, and the stage compares
  the instance count with its edits after placement.
* filler_placement on a database whose rows are already filled places a
  second layer over the whole die, because it does not see the existing
  fill. The stage fills only the gaps, with eco/fill.tcl, which was tried
  on release 1.0's database with 6,330 fillers removed: it placed 6,330,
  left no gap, and check_placement passed.

* The stage's last run (commit 14c63e8, on signoff-3's database) got
  through the transplant, the sweep, placement and the held-net route (0
  violations after four rounds, 611 nets, 3,042 s), and then stopped with
  "705 rows have gaps left after the fill": eco/fill.tcl reported 2,126
  fillers placed, but most of them were not in the database afterwards.
  Instances created after the stage's placement are lost: of 2,000 test
  instances created on the saved placement database, 1,999 could be
  found, and of 38 fillers created on the saved routed database, 5. The
  same test in copies of the stage cut short found all 2,000 after the
  sweep and after the fill removal, and 1,999 after legalization, so the
  loss follows the stage's detailed_placement. The same kinds of edit on
  release 1.0's database in isolation (316 cells created, 80 cells and
  their nets destroyed, 2,720 fillers destroyed, an incremental global
  route opened, a detailed placement with every cell locked, the Liberty
  loaded) lost no instance. The cause inside the placer was not found.
  The stage now places the new cells itself (eco/fill.tcl): each goes, on
  the site grid, to the free stretch of a row nearest its target, after
  the fill in windows around the targets is taken out. In a copy of the
  stage cut short after placement it placed the 316 cells at most 3.90 um
  from their targets, check_placement passed, and all 2,000 test instances
  created afterwards were found.

Run to its end
--------------

With all three fixes the stage ran to its end on signoff-3's database
(run eco-dev-4, commit e6b7e2e, 8 threads, 41 minutes to eco.odb and 10
more for the four reports). Figures are the flow's own extraction, with
the sign-off SDC of each mode:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (signoff-3)
     - after the ECO
   * - func setup WNS at SS
     - +3.5 ps
     - +5.0 ps
   * - func hold worst at FF
     - +7.5 ps
     - +7.7 ps
   * - shift setup WNS at SS
     - +4,103.1 ps
     - +4,101.4 ps
   * - shift hold worst at FF
     - +4.9 ps
     - +5.3 ps
   * - threshold_match data pin, setup at SS (func)
     - +310.6 ps
     - +101.0 ps
   * - threshold_match data pin, hold at FF (func)
     - +38.9 ps
     - +48.0 ps

The stage's own counts: 316 cells added, 80 removed, none resized or
moved, 2,720 fillers taken out and 2,135 placed, 615 nets rerouted
(routing 2,176 s in four rounds with 62, 4, 7 and 0 violations left). The
new cells were placed at most 3.90 um from their targets, and no repair
was needed. The 80 removed cells are all gates of the synthesized netlist
(names ``_156649_`` and the like), listed with the 316 new ones in
build/eco/flow/eco_cones.rpt. The new compare's worst setup path at SS
has 101.0 ps of slack, so the ECO's paths take none of the release's
margin.

The finishing stage (flow/finish.tcl with the ECO's folder) then wrote
the final database, and ``signoff run signoff/msec_tx_eco.toml --only
frozen`` against signoff-3's final database gave ``FAIL frozen 5 of 6
items passed``: ports, pins, pin order, outline and clock tree are
unchanged, and placement fails only on ``80 changes: _156649_ (removed),
_156650_ (removed) ... and 75 more``, the old cone's cells, which
[frozen] except is to list. No start cell moved, and the fill taken out
and put back is not counted.

Sign-off of the development database
------------------------------------

With [frozen] except listing the 80 removed cells (commit f4bba2c),
``signoff run signoff/msec_tx_eco.toml --only frozen`` on eco-dev-4's
finished database gave ``PASS frozen 7 of 7 items passed`` ("placement:
frozen.except allows 80 changes"). The ECO's views were then written
from that database (GDS, LEF, Liberty at SS, TT and FF, one corner a
session), the integration report at the three corners ran, and
eco/compare_views.py gave "outline and every pin unchanged" (245.7 x
122.85 um, 271 LEF pins, 283 Liberty pins and buses at each corner). The
own checks (``make -C signoff/checks all`` with the ECO's folders) passed.
These steps ran by hand in the development worktree, not through make,
since its release stages carry the flow before the repeatability fix.

The whole ``signoff run signoff/msec_tx_eco.toml -j 4`` on it gave
``SIGNOFF FAIL msec_tx_eco (not signed off): 27 passed; failed: routing,
drc, record``. Equiv, rtl (the patched RTL against the final netlist),
gatesim, bench, coverage, mutants, frozen, slack (func setup +5.0 ps at
SS, hold +2.9 ps at FF), clocks, ir and the goals passed. record failed
because runs/signoff.csv had no row for msec_tx_eco, which ``make
signoff`` now writes with ``--record``. routing and drc failed on one
cause:

* routing: "rules/Corner_Spacing/M2: 30" and "rules/Corner_Spacing/M3:
  62" in the tiles that the check routed, the first ``_040563_ and
  eco__080726_ at 23.250 55.017 um``.
* drc: "rule/M2.S.6: 8 of 'Min. corner-to-corner spacing between two M2
  : 20nm'" and "rule/M3.S.6: 14", in the 65 of 325 windows that the deck
  ran on.

All 92 routing pairs join a changed net to a held one. In the first,
the new net's M2 segment ends 18 nm left of and 18 nm below the corner of
the held net's M2 wire, against the LEF's convex-corner spacing of 20 nm
on M2 and M3. The router keeps its normal spacing to the special nets
that stand for the held wiring in the scratch session, but does not
judge corner spacing against them, so each round ended with 0
violations.

The check (eco/hold.py corners, in commits 3031de2 to 1fceff3) measured the changed nets' new rectangles,
vias included, against the held nets' rectangles on every layer whose
LEF58_CORNERSPACING rule is CONVEXCORNER without CORNERONLY (M2 and M3).
A pair that overlaps in neither direction and lies closer than the
spacing in both was a miss. Any rectangle corner counted, even one inside
its own net's shape, so the check could name more nets than the rule
needs, never fewer, for the rule it covers. On eco-dev-4's last round it
named 275 held nets (882 pairs, 20 of the nets clock nets) and found all
92 of sign-off's pairs. The rules with CORNERONLY (M1, M4 to M7) are left
to sign-off's routing check and the deck. ``make eco-corners-test`` (in
CI then) ran it on inputs written for the test: it had to name the held
net that a changed net meets 18 nm by 18 nm from its corner, and neither a
held net 20 nm away nor a supply net. The check and its test went with the
special-net route (commit fc817fc).

Three ways to keep the new wiring clear of the held corners were tried on
eco-dev-4's inputs:

* Release and route again (run eco-dev-5, the whole stage on signoff-3's
  database, 4 threads beside a clean build): each held net that the check
  named was released and routed with the changed nets, as a held net
  named in a router violation already is. Round 4 left 0 router
  violations and 275 held nets named; round 5, with them released, left
  4 router violations; round 6 left 0 and 327 held nets named, 736 of the
  1,064 pairs on nets released in round 4. The released nets meet other
  held corners in turn, so this does not converge, and the run was
  stopped.
* A non-default rule on the changed nets with twice the spacing on M2 and
  M3 (36 nm, which keeps any diagonal neighbour at least 25 nm away in
  one direction): the router's first iteration had reached 70% after 25
  minutes with 2,730 violations, against 1 minute 41 seconds and 505 in
  eco-dev-4's first round, and was stopped.
* Held nets near the changed nets' guides (13,437 of them, within 0.6 um
  of a guide) kept as regular routed nets without guides, the rest
  special: the router took 17.3 GB and the kernel ended it for lack of
  memory beside a clean build's detailed route. Run again alone (4
  threads), its first iteration took 25 minutes at up to 20.8 GB and
  ended with 2,878 violations, against 597 in eco-dev-4's first round.
  It was stopped in its second iteration at the end of the session, so
  whether the router keeps those nets' wiring and clears the corners is
  not known.

The stage then kept the check as a guard, which stopped it with the
number of held nets too close instead of handing a layout to sign-off that
its routing check and deck would fail. On eco-dev-4's last round the guard
would have named 275 held nets; the whole stage never ran with the guard.

Before the check, ``drt::check_drc`` was tried on the spliced database.
Over a box of 173 x 85 um it peaked at 42 GB, which the stage cannot
afford beside a sign-off run. On release 1.0's own final database
(signoff-3) the same call over another box of the die reported 208
markers (20 corner spacing, 135 EOL keep-out, 32 metal spacing, 13 EOL
spacing and 8 minimum width) between nets that the ECO does not touch.
Sign-off's routing check passed signoff-3 on the tiles that it routed,
so those markers are listed here as seen and not judged.

Route on the whole database
---------------------------

The stage was then changed to route as release 1.0's own timing ECO does:
the router on the whole database, keeping the wiring it finds and routing
the nets left without wires (commit fc817fc), so that every rule is judged
against every net. Two runs on signoff-3's database, at eight threads:

* eco7 (fc817fc, the release's fill in place): the router's pin access
  took 5 minutes, its first two iterations 15 minutes each at up to 33.6
  GB with 1,086 and 230 violations, and in the third it stopped with
  ``[ERROR DRT-1231] Pin u_sa_table.pn_next\[1\]$_DFFE_PP_/SE does not
  have access point``. That flop abuts two new cells (eco__157682_ and
  eco__157696_). 202 cells of the release abut a new cell, with 410
  signal nets among them.
* eco8 (f415b3e): the release's fill taken out before the route (the
  router chooses access points for each run of abutting cells, and the
  release was routed before it was filled), and a net whose pin the router
  names in DRT-1231 unwired and routed again. The first round stopped on
  the same pin after two iterations (1,086 and 230 violations); the stage
  unwired its scan-enable net (net25730) and routed again: 1,283, 431,
  395, 215 and then 207 violations in every iteration to the 64th, where
  iterations 5 to 64 took no time. The route took 4,316 s in all, and the
  stage stopped on the 207 violations (35 shorts, 68 metal spacing, 76
  EOL keep-out, 21 EOL spacing, 6 cut spacing, 1 cut short). 163 of them
  name a net that the ECO made or unwired; 54 lie outside the region of
  the new cells (x 10 to 40 um, y 48 to 62 um), some between untouched
  nets, as around clock nets at 73.6 56.8 um and 82.0 40.5 um.

So the router on the whole routed database does not reach a clean result
for this change on signoff-3's database, where the scratch route with the
other nets held as special nets reached 0 violations but left corner
spacing unjudged. A third form was tried on eco-dev-4's scratch inputs:
every held net kept as a regular net whose wiring is FIXED, with guides for
the changed nets only, so that the router judges every rule against the
held wiring without taking it. Its first try was ended by the kernel for
lack of memory beside release12's detailed route. Run again alone at eight
threads, its first two iterations took 10 minutes each at up to 33.8 GB
(the held wiring costs the router as much memory as the whole database)
and left 1,325 and 102 violations, and in the third it stopped on the same
pin, u_sa_table.pn_next\[1\]$_DFFE_PP_/SE, whose net was held.

The pin lies on a flop of the release that two new cells abut. The router
chooses pin access points for each run of abutting cells, so a new cell
that abuts a release cell changes the access of that cell's pins; with
the release's wiring held as special nets those pins were not routed and
the question did not arise. The stage therefore now keeps every new cell
one site clear of the release's cells (new cells may abut each other),
releases a held net whose pin the router still names in DRT-1231, and
routes with the held wiring FIXED (commit 85067c0). A copy of the stage cut
short after placement, on signoff-3's database, placed the 316 cells at
most 5.06 um from their targets (3.90 um before), passed check_placement
and the instance count, and left no release cell abutting a new one.

Run eco12 is the stage of commit 85067c0 on release12's final database
(run record Repeatable build), at eight threads. Its cone, sweep and
placement gave the same counts as on signoff-3's database (316 cells, 130
leaves, 80 removed, at most 5.06 um from the targets), with the changed
register at +113.3 ps setup and +56.0 ps hold on global-route estimates.
Its first route round left 1,304 and 191 violations in two iterations and
then stopped on the same pin, u_sa_table.pn_next\[1\]$_DFFE_PP_/SE,
although no release cell abuts a new one. So the abutment is not the
cause of DRT-1231 here, and the cause was not found. The stage released
that pin's held net and started its second round, which had not ended
when the run was stopped at the end of the session; the ECO stage has
therefore still not routed the changed nets to a clean result.

Not run
-------

The stage has run on the repeatable flow's release database (eco12) only
to its second route round, which was stopped unfinished. No form of the
route has given the changed nets a clean result that sign-off's routing
check and deck pass, so no ECO'd database of this commit has finished,
its views have not been written from one, and its sign-off has not run.
The cause of DRT-1231 on u_sa_table.pn_next\[1\]$_DFFE_PP_/SE, which
the router raises with the held wiring regular (whole database or FIXED)
and not with it special, was not found; the router's source was read
for its corner-spacing check and its grouping of abutting cells for pin
access, no further.
