Release 1.1 build and sign-off
==============================

Release 1.1 changes the RTL in three places: the threshold event past the
threshold (run record Threshold event bench), the buffer-injection arm of
a frame in flight (run record Buffer injection arm replaced in flight) and
the staging words under a fabric reset (run record Fabric reset against a
command capture). It is laid out by a new run of the whole flow. The ECO
on release 1.0's routed database that was to carry the threshold change
did not reach a clean route of the changed nets (run record Threshold ECO
on the routed database), and two more RTL changes would have widened its
cone.

Run rel13 is ``make views`` in a fresh clone of commit 08e332b, with an
empty build folder and an empty HOME, at eight threads. It took 152
minutes, of which detailed routing took 58 (31.4 GB at its peak). The
clone was then moved to commit 2ffc28b, which adds the two new tests, the
documents and the sign-off configuration's comments and crossing reason,
and ``make signoff`` ran in the same build folder. No stage input of the
flow differs between the two commits, so every stage from synthesis to the
views kept its input hashes and only the undriven-net guard ran again, on
the changed specification. ``make signoff`` then ran the whole ``signoff
run --record``, the own checks and the integration report. The release
bars ran after it at commit cb8a3f3, which empties the pending list.

Flow figures
------------

Slack in ps on the flow's own extraction, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - release-2 (release 1.0)
     - rel13 (release 1.1)
   * - synthesis: cells
     - 85,940
     - 85,715
   * - floorplan: die
     - 245.70 x 122.85 um
     - 246.24 x 123.12 um
   * - placement: setup, hold
     - +2.6, +8.8
     - +0.2, +9.8
   * - clock tree and repair: setup, hold
     - -21.0, +12.9
     - -17.3, +14.6
   * - global route and repair: setup, hold, overflow
     - +16.8, +15.0, 0
     - +11.6, +14.2, 0
   * - detailed route: setup, hold, violations
     - +3.0, +6.8, 0
     - +6.8, +7.8, 0
   * - timing ECO and finishing: setup, hold
     - +4.2, +7.7 (release12)
     - +8.0, +7.1

The floorplan stage sizes the die from the synthesized area at 54%
utilization. With 225 fewer cells, the die still grew by 0.54 um in width
and 0.27 um in height; the synthesized area was not compared cell type by
cell type. The timing ECO changed only the early port
register's clock (``u_ingress.data_seen[20]``, its balancing load removed
and its leaf buffer sized from x8 to x12) and sized one driver for three
slew and load violations on the extracted wires. Its incremental route
ended with 0 violations.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS msec_tx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked limits beside
it. ``record`` wrote its 17 figures to runs/signoff.csv, committed with
this record. The own checks passed (scan_flush, xstate, layout_rules with
SLVT at 20.7% of 95,347 cells, clock_slew).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (release 1.0)
     - rel13 (release 1.1)
   * - setup, func, SS
     - +3.5 ps
     - +8.0 ps
   * - hold, FF
     - +2.6 ps
     - +5.9 ps
   * - worst port register from the mean, SS
     - 42.1 ps
     - 20.7 ps
   * - static IR drop
     - 1.12%
     - 1.18% (8.25 mV)
   * - power on the workload, TT
     - 70.1 mW
     - 70.0 mW
   * - cell area
     - 12,299.5 um2
     - 12,239.5 um2
   * - die
     - 30,184 um2
     - 30,317 um2 (goal at most 30,451)
   * - coverage, lines and branches
     - 99.6%, 98.7%
     - 99.66%, 98.78%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - compare points on random runs
     - 14 of 28,399
     - 14 of 28,507

Release bars
------------

``make release`` ran on the same build folder at commit cb8a3f3, which
empties the pending list, with the figures that ``--record`` had written:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS msec_tx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Not run or not shown
--------------------

Detailed routing was not run twice from one input, so whether a second
clean build gives the same routed database is not shown. The sign-off
bench runs three AES units. The four-unit setting ran only in the bench
of the op 3 record, outside ``signoff``. ``lock`` was not applicable in
the clone; ``signoff lock`` in the working repository passes.
