Release build and sign-off
==========================

Run release-2 is ``make signoff`` in a fresh clone of commit 7fd54c1, with
an empty build folder and an empty HOME, at eight threads: synthesis,
floorplan, power grid, scan, placement, both clock trees, routing, ECO,
finishing, GDS, LEF, Liberty at SS, TT and FF, the SDC of each mode, the
whole ``signoff run``, the block's own checks and the integration report.
It took 161 minutes (11:32 to 14:13), of which the routing stage took 86
(detailed routing 59 minutes, 32.4 GB at its peak). Run signoff-3 continues that build folder at commit fb0d2d9, whose only
change to a stage input is the ECO script: the ECO, finishing and view
stages ran again, then ``signoff run --record``, the own checks, the
integration report and the loop's exception report. Every stage up to
routing kept its input hashes in that build folder. That does not make
release-2's routed database the one a clean build of fb0d2d9 gives: the
clock-tree stage's optimize_mirroring varied from run to run, and clean
builds of the same flow routed differently (run record Repeatable
build). Under the fixed flow, the clean build release11 of f4bba2c
routed at -13.8 ps setup at SS and +1.1 ps hold at FF, and release 1.0's
timing ECO then stopped on global-route congestion, so release 1.0's
layout has not been rebuilt and signed off by a clean build.

Changes since release-1
-----------------------

* Synthesis keeps register arrays word by word, reads a word past an
  array's end as 0 and keeps every state encoding (run record RTL
  equivalence of the synthesized netlist). The netlist has 85,940 cells
  in place of 87,331, so the floorplan stage sized the die at 245.70 x
  122.85 um (30,184 um2) in place of 246.78 x 123.39 um.
* Each SRAM has a power grid of its own on M5 to M7, and the core's M8
  straps are twice as dense (run record SRAM power grid).
* The flow's hold repair keeps 20 ps more at every SRAM input and runs a
  second pass (specification, Budgets).
* The sustained workload is driven at the 0.32 ns byte time and prints
  its line rate to three decimals.
* The pending list was emptied before the build.

Flow figures
------------

Flow figures use the flow's own extraction (slack in ps, setup at SS, hold
at FF).

.. list-table::
   :header-rows: 1

   * - stage
     - release-1
     - release-2
   * - synthesis: cells
     - 87,331
     - 85,940
   * - placement: setup, hold
     - +3.1, +8.7
     - +2.6, +8.8
   * - clock tree and repair: setup, hold
     - -1.7, +12.6
     - -21.0, +12.9
   * - global route and repair: setup, hold, overflow
     - +11.2, +13.5, 0
     - +16.8, +15.0, 0
   * - detailed route: setup, hold, violations
     - +10.0, +1.4, 0
     - +3.0, +6.8, 0
   * - ECO
     - 1 cell sized, 5 nets rerouted (signoff-2)
     - nothing to repair
   * - hold buffers in the final database (at SRAM inputs)
     - 6,007 (534)
     - 7,436 (634)
   * - worst hold at an SRAM input at FF
     - +1.2 (149 of 775 inputs under 20 ps)
     - +26.8 (none under 20 ps)

The clock tree's setup miss ran from ``u_cmd_crossing.cmd_hash[122]``
through three hold buffers into ``u_sa_table.install_hash_top_parity``:
the hold repair at the SRAM inputs had buffered a register that also
starts the install parity tree. The repair after global routing met it.
The first hold pass after the tree again stopped early (``[WARNING
RSZ-0064] Unable to repair all hold checks within margin``) and the
second repaired the 29 endpoints left. The SRAM hold margin cost 1,429
hold buffers (104 um2, 0.8% of the standard-cell area) against release-1.
No net is over the flow's fanout limit of 32 (the ECO's report of slew,
load and fanout violators is empty), so the net of 34 loads of release-1
is gone with the new netlist.

Sign-off of release-2
---------------------

``SIGNOFF FAIL msec_tx (not signed off): 27 passed; failed: clocks,
record; not applicable: frozen, antenna, rebuilt, levels, faults``.

* ``clocks``: ``fail port_skew/func/SS/clk: 0.045493 ns (at most 0.04445),
  u_ingress.data_seen[20]$_DFF_P_/CLK at 0.316, mean 0.2705; 1 of 166 port
  registers over``. Its leaf buffer (``clkbuf_leaf_496_clk_regs``, BUFx8)
  drives six flip-flops and a balancing load (``clkload69``) placed by the
  tree, and takes 49.6 ps where its neighbours take about 34.
* ``record``: power, cell area and excepted endpoints moved with the new
  synthesis and grid (``power_mw: 70.111, recorded as 80.224``), as
  expected after a change that moves them.

``rtl`` passed 7 of 7 items (before: 5 of 107 outputs and 2,558 registers
different in signoff-2); 14 of 28,399 compare points, bits of
``u_egress.current_tag``, rest on the random runs (``note: not a full
proof``). ``ir`` passed: 1.12% (7.87 mV) on VDD at the cells just east of
``u_buffer_side.u_macro`` and 1.02% on VSS, against 3.64% and 3.60% in
signoff-2 (which counted each SRAM at its Liberty power plus 1.5 mW).
Setup at SS was +3.0 ps in func and +4,100 ps in shift. Hold at FF was
+1.4 ps in both modes, on ``scan_in[6]`` into ``u_egress.u_fcs.fcs[16]``
(a port path whose input delay is zero at the mean clock arrival).
The own checks passed: scan_flush (8 chains, 9,016 flip-flops), xstate,
layout_rules (SLVT 20.2%, nothing above M7) and clock_slew.

ECO of signoff-3
----------------

The ECO script takes a list of late port registers (``ECO_EARLY_CLOCK``,
here ``u_ingress.data_seen[20]``). For each it removes the balancing loads
on the register's leaf clock net and sizes the leaf buffer up two steps,
then the changed nets are routed again. On release-2's extraction the
timer put the change at 3.1 ps earlier at that register (336.4 to 333.3 ps
of arrival), 2.1 ps more than the miss, with no change to the worst setup
or hold slack.

The round ran 40 minutes at eight threads: ``balancing load clkload69
removed``, ``leaf buffer clkbuf_leaf_496_clk_regs sized from
BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L``, 2 nets rerouted with 0 router
violations. On the re-extracted wires the register's clock arrives 3.6 ps
earlier (336.4 to 332.8 ps), and the flow reads setup +3.5 ps at SS and
hold +7.5 ps at FF.

Sign-off of signoff-3
---------------------

``signoff run --record`` on that database: ``SIGNOFF PASS msec_tx: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
(record wrote runs/signoff.csv). ``clocks`` passed 16 of 16 items, with the
worst port register 42.1 ps from the mean against 44.45 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - release-2
     - signoff-3
   * - setup at SS, func (ps)
     - +9.5
     - +3.0
     - +3.5
   * - hold at FF, both modes (ps)
     - +1.2
     - +1.4
     - +2.6
   * - shift setup at SS (ps)
     - +4,163
     - +4,100
     - +4,101
   * - port registers' clock from their mean at SS (ps)
     - within 44.45
     - 45.5 (failed)
     - 42.1
   * - ``rtl``
     - 5 outputs, 2,558 registers differ
     - pass
     - pass
   * - ``ir``, VDD / VSS
     - 3.64% / 3.60%
     - 1.12% / 1.02%
     - 1.12% (7.87 mV) at worst
   * - power on the workload at TT (mW)
     - 80.2
     - 70.1
     - 70.1
   * - cell area (um2), placed logic cells
     - 12,575, 99,738
     - 12,300, 96,704
     - 12,300, 96,703
   * - GHASH loop at SS (ps)
     - +129.0
     - +106.1
     - +106.1

The own checks passed on the final database: scan_flush (8 chains, 9,016
flip-flops), xstate (no unknown control output after reset on RTL and
netlist), layout_rules (SLVT 20.2%, die 2:1, nothing above M7, supply pins
on M9) and clock_slew (neither SDC sets a clock-path slew limit). ``make
loop-exceptions`` found no GHASH loop pin whose slack moves without the
path exceptions, and its negative target failed as it must (``1 loop pins
are touched by a path exception``). runs/worst_paths.rpt,
runs/ghash_loop_route.rpt, runs/ghash_loop_exceptions.rpt,
runs/bench_workload.txt, runs/bench_errors.txt and runs/final.png come
from this run (``make excerpts RUN=signoff-3``).

Views
-----

``make views`` wrote the GDS, the LEF, Liberty at SS, TT and FF, the final
netlist, the SPEF and the SDC of each mode from the final database. The
LEF and GDS of release-2 were opened with KLayout's Python module as a top
would: one top cell ``msec_tx`` of 245.7 x 122.85 um in both, 271 pins
(269 signal pins on M4 to M7, VDD and VSS with 11 M9 shapes each), the
same pin boxes in both, obstructions over M1 to M9 and the
threshold-voltage layers of the whole outline, and the six SRAM cells
empty in the GDS because the kit has abstracts only. The GDS labels each
supply net once. signoff-3 changed no pin.

Not run
-------

The ``--release`` run on signoff-3 had not finished when this record was written. DRC ran on 65 of the
die's 325 windows, as the command draws them. The SRAM timing and power
rest on the kit's typical-only abstract views, so their figures are
estimates.
