Runs
====

One row a run. Slack figures are in ps, setup at SS and hold at FF, with
5% OCV and 27 ps (setup) or 8 ps (hold) of uncertainty. Placement figures
use ideal clocks and placement parasitics; the SRAM timing rests on the
macros' typical-only Liberty with a 10% derate. Rows up to route-2 give the
flow's own figures; release-1, signoff-2, release-2, signoff-3, rel13 and rel14 give those of the whole
``signoff run``, with its own extraction. Area is standard-cell area without
macros.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 9 9 9 9 9 10 9

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - sbox-1
     - 30420f2
     - synthesis of aes_unit
     - -82
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,328
     - sbox
   * - synth-1
     - dc63e07
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,583
     - first-synthesis
   * - place-1
     - dc63e07
     - detailed placement
     - +2.7
     - 0
     - +8.8
     - n/a
     - n/a
     - 11,812
     - first-placement
   * - tree-1
     - 8c22dc4
     - clock tree
     - +0.2
     - 0
     - +6.6
     - n/a
     - n/a
     - 12,628
     - first-tree-and-route
   * - groute-1
     - 8c22dc4
     - global route
     - -35.2
     - -35.2
     - +14.7
     - 0
     - n/a
     - 12,652
     - first-tree-and-route
   * - route-1
     - 8c22dc4
     - detailed route, stopped in fill
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 12,652
     - first-tree-and-route
   * - route-2
     - c423bc1, ECO 9ef630f
     - routed, ECO, signoff timing groups
     - -5.6
     - -16.6
     - +1.8
     - 0
     - 0
     - 12,661
     - first-routed-timing
   * - release-1
     - f9597b1
     - clean build, routed, whole sign-off run
     - +10.0
     - 0
     - +1.4
     - 0
     - 0
     - 12,671
     - first-signoff
   * - signoff-2
     - 01f259b (ECO on release-1's route)
     - ECO, whole sign-off run with --record
     - +9.5
     - 0
     - +1.2
     - 0
     - 0
     - 12,672
     - first-signoff
   * - rtl-3
     - 2a2e8d6
     - synthesis, rtl check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,498
     - rtl-equivalence
   * - grid-1
     - 367807d (SRAM grids, M8 at 21.6 um)
     - clock tree and first global route, no detailed route
     - -56.8
     - -4,726
     - -6.6
     - 0
     - n/a
     - 12,658
     - sram-grid
   * - release-2
     - 7fd54c1
     - clean build, routed, whole sign-off run
     - +3.0
     - 0
     - +1.4
     - 0
     - 0
     - 12,300
     - release-build
   * - signoff-3
     - fb0d2d9 (ECO on release-2's route)
     - ECO, whole sign-off run, SIGNOFF PASS
     - +3.5
     - 0
     - +2.6
     - 0
     - 0
     - 12,300
     - release-build
   * - rebuild1
     - f17486f
     - clean build, stopped in routing once its clock tree differed from release-2's
     - -21.0
     - -30.3
     - +12.9
     - n/a
     - n/a
     - 12,340
     - repeatable-build
   * - rebuild2
     - 31d219b (no optimize_mirroring)
     - clean build through global route and repair; detailed route not finished
     - -14.7
     - -60.9
     - +13.5
     - 0
     - n/a
     - 12,431
     - repeatable-build
   * - eco-dev
     - 4fc39a9 and later (ECO on signoff-3's database)
     - release 1.1 ECO through cone transplant, placement and held-net route
     - +113.8 at the new register, estimated
     - n/a
     - +53.8 at the new register, estimated
     - n/a
     - 0 after four rounds
     - n/a
     - threshold-eco
   * - eco-dev-4
     - e6b7e2e (ECO on signoff-3's database)
     - release 1.1 ECO stage to its end, flow's extraction
     - +5.0
     - 0
     - +7.7
     - n/a
     - 0 after four rounds
     - 12,414
     - threshold-eco
   * - signoff-eco-dev
     - f4bba2c ([frozen] except; eco-dev-4's database)
     - whole ``signoff run`` of msec_tx_eco: FAIL on routing and drc (corner spacing of changed nets against held ones) and record
     - +5.0
     - 0
     - +2.9
     - n/a
     - 92 corner-spacing pairs in the checked tiles
     - 12,317
     - threshold-eco
   * - eco-dev-5
     - f4bba2c and the corner check (ECO on signoff-3's database)
     - ECO stage with held nets released for corner spacing; stopped after round 6, not converging (275 then 327 held nets flagged)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 router violations in rounds 4 and 6
     - n/a
     - threshold-eco
   * - release11
     - f4bba2c (clean clone)
     - clean build through detailed route; the timing ECO stopped on GRT-0116 congestion
     - -13.8
     - -51.6
     - +1.1
     - 0
     - 0
     - 12,431
     - repeatable-build
   * - eco7
     - fc817fc (ECO on signoff-3's database, whole-database route, fill in place)
     - ECO stage; the route stopped on DRT-1231 in its third iteration
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,086 then 230 router violations
     - n/a
     - threshold-eco
   * - eco8
     - f415b3e (ECO on signoff-3's database, whole-database route, fill out)
     - ECO stage; the route stayed at 207 violations to its 64th iteration and the stage stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 207 router violations
     - n/a
     - threshold-eco
   * - release12
     - 3710789 (clean clone)
     - clean build through release 1.0's views (flow's extraction); ended at its ECO stage, before its sign-off run
     - +4.2
     - 0
     - +7.7
     - 0
     - 0
     - 12,396
     - repeatable-build
   * - eco12
     - 85067c0 (ECO on release12's final database, held wiring FIXED)
     - ECO stage; route round 1 stopped on DRT-1231, round 2 not ended when stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,304 then 191 router violations in round 1
     - n/a
     - threshold-eco
   * - rel13
     - 08e332b (views); 2ffc28b (sign-off, same flow inputs)
     - whole sign-off run of release 1.1, SIGNOFF PASS; release bars at cb8a3f3, SIGNOFF PASS
     - +8.0
     - 0.0
     - +5.9
     - 0
     - 0
     - 12,240
     - release-1.1-build
   * - rel14
     - 2f4ca3f (views); a027f7e (sign-off, same flow inputs)
     - whole sign-off run of a027f7e's bench, SIGNOFF PASS; release bars not run
     - +8.5
     - 0.0
     - +5.8
     - 0
     - 0
     - 12,240
     - staging-busy-bench
