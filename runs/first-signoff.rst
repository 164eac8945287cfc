First whole sign-off run
========================

Two runs on the full-size msec_tx, both from the RTL of commit 6d55ac1.

* release-1: ``make signoff`` in a fresh clone of commit f9597b1, with an
  empty build folder and an empty HOME: every stage from synthesis to GDS
  and the hand-off views (8 threads), then ``signoff run
  signoff/msec_tx.toml -j 8`` and the block's own checks. 181 minutes in
  all, of which detailed routing took 74 minutes (peak 31.9 GB).
* signoff-2: the ECO stage of commit 01f259b on the routed database of
  release-1 (copied into the build folder of a checkout of that commit),
  then the finishing stage, the views at SS, TT and FF, ``signoff run
  signoff/msec_tx.toml -j 8 --record`` (17 minutes) and the own checks.

Stages of release-1
-------------------

Figures from the stage reports in the build folder. Setup is at SS and hold
at FF; the flow's figures use its own parasitics (placement and global-route
estimates, then OpenRCX extraction).

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 87,331 cells, 10,583 um2 (bus ports kept whole)
   * - floorplan
     - die 246.78 x 123.39 um, core 242.46 x 119.07 um, 53.90% with the
       area of scan flip-flops and the six macros
   * - scan
     - 9,029 scan flip-flops in 8 chains by location: 7 on clk of 1,156
       flip-flops, 1 on hclk of 937; the three reset-synchronizer
       flip-flops stay out
   * - placement
     - setup +3.1 ps, hold +8.7 ps, peak bin density 60.0% (20 um bins)
   * - clock tree and repair
     - before repair -45.5 ps / -45.1 ps; after +-1.7 ps (one endpoint) /
       +12.6 ps; 102,782 cells; clk latency 276 to 342 ps (65.7 ps spread),
       hclk 264 to 282 ps; ``check_setup`` empty with scan_en free
   * - global route
     - 0 overflow (M2 52.2%, M3 45.9% of resources); -32.8 ps before
       repair, +11.2 ps and +13.5 ps after
   * - detailed route
     - 0 violations after the 4th optimization iteration; extracted
       +10.0 ps / +1.4 ps
   * - ECO (commit f9597b1)
     - setup and hold met on the extracted wires, so the database was
       written unchanged: that script repaired only on a missed slack
   * - finish
     - 103,063 cells, 12,671.5 um2 of cells; 3 pins over the 320 ps slew
       limit at SS (see below)

Sign-off of release-1
---------------------

``SIGNOFF FAIL``: 11 checks passed and 4 were not applicable. 14 checks
failed only because their rows in signoff/pending, written before any
routed layout, no longer had anything to hold (``nothing fails under the
pending row``): gatesim, equiv, structure, crossings, macros, grid, power,
corners, parasitics, slack, clocks, sdc, constrained and exceptions. Every
other item of those checks passed. Four checks stayed open:

.. list-table::
   :header-rows: 1

   * - check
     - what the tool printed
   * - electrical
     - ``slew/func/SS: 3 pins over; worst _143622_/A 0.341 ns (at most
       0.32), u_ingress.buffer_data_write[28]$_DFF_P_/SI 0.3345 ns``, the
       same in shift
   * - ir
     - ``drop/VDD: 3.6436 % (at most 2), 25.5 mV at u_buffer_side.u_macro
       (127.54, 16.08)``; VSS 3.6021%
   * - rtl
     - ``5 of 107 outputs differ from the RTL: out_valid, out_bytes[0]...``;
       ``2558 of 9115 registers' next states differ``; ``4 of 1038 macro
       inputs differ``
   * - record
     - ``runs/signoff.csv has no row for msec_tx``

Timing, both modes, with the command's own extraction (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +10.0
     - +218.5
     - +324.3
     - +22.4
     - +18.1
     - +1.4
   * - shift
     - +4,162.9
     - +4,392.9
     - +4,503.6
     - +22.4
     - +18.1
     - +1.4

The worst setup path at SS runs from the round key held by the dispatcher
(``u_aes_dispatch.unit_key[177]``) through the AES unit's round logic into
``g_aes[0].u_aes_unit.state[83]``, behind the unit's clock gate; the worst
hold path at FF runs from
``u_ingress.buffer_data_write[45]`` into the write data of the delay-buffer
macro, whose Liberty asks 50 ps of hold. The GHASH accumulate loop's routed
path at SS has +129.0 ps (runs/ghash_loop_route.rpt, from the flow's own
extraction).

Own checks: scan_flush passed (8 chains, 9,029 flip-flops, 145 bits each),
xstate passed on the RTL and the final netlist, clock_slew passed (neither
mode's SDC sets a clock-path slew limit), and layout_rules stopped with
``double free or corruption`` in OpenROAD after its cell counts, in the
first routed database it was run on.

Diagnosis and changes
---------------------

* Slew. All three pins are on one net: the flip-flop
  ``u_ingress.buffer_data_write[15]`` (SDFHx1) drives 68 um of wire to an
  INVx1 at the delay-buffer macro and the scan input of the next flip-flop
  in its chain. Global-route estimates kept it under 288 ps (the 10%
  margin of the route stage's repair); extraction read 334 to 341 ps. The
  ECO now counts slew, load and fanout violations on the extracted wires
  and repairs whenever one is left, not only on a missed slack. Before the
  global-route repair it sizes up, one step in its own flavour, the driver
  of every pin over its slew or load limit on the extracted wires (here
  SDFHx1 to SDFHx2). Hold repair in the ECO now runs only where extraction
  misses hold, so a met design is not given buffers on estimates.
* layout_rules. The script made and deleted a wire decoder for each routed
  net; with wires present that corrupted OpenROAD's heap. One decoder now
  serves every net, and the check passes on the release-1 database: no
  signal or clock wire and no signal pin above M7, supply pins only on M9,
  SLVT 17.9% of cells, die 2:1 within 0.00%.
* ir. The drop lies at the macros: each is fed as one point, and the run
  counts each SRAM at its Liberty power on the workload plus the 1.5 mW of
  ``power.macro_mw`` in the limits, 7.7 mW for each delay-buffer macro and
  4.7 mW for the SA-table macros. The specification's 2% assumes 1.5 mW per
  SRAM. The standard cells' worst drop is 1.3% (9.2 mV at x = 134 um, y =
  28 um, beside the delay-buffer macros). No change was made; the row stands
  in signoff/pending.
* rtl. 73 registers of the RTL, among them ``u_egress.stage_pre[1:0]``,
  ``u_egress.final_pre[1:0]`` and ``out_bytes[2]``, and 69 of the netlist
  found no partner. The synthesized netlist has no flip-flop for bits 0 and
  1 of ``stage_pre`` and ``final_pre``: synthesis merged them with
  ``stage_fcs_position[1:0]`` and ``final_fcs_position[1:0]``, whose next
  states are the same (both take ``current_bytes`` or the ICV byte count).
  ``u_aes_dispatch.issued[2]`` to ``[8]`` are listed as unpaired on both
  sides though both netlists have them, and the RTL side names the start
  register of AES unit 1 by the unit's input (``g_aes[1].u_aes_unit.start``)
  where the netlist names it ``u_aes_dispatch.unit_start[1]``; the done
  registers that the proof finds different follow those start registers
  through busy and the round count. equiv proves the final netlist equal
  to the synthesized one and gatesim passes the whole bench on both
  netlists, so the difference lies between the RTL and synthesis. Its cause
  was not found in this run; the row stands in signoff/pending.

ECO rounds on the routed database of release-1
----------------------------------------------

Three rounds of the ECO script were run in this build; only the last
reached the finishing stage.

* Commit f0f7b56: the three pins over the slew limit started the repair.
  Sizing ``u_ingress.buffer_data_write[15]`` to SDFHx2 cleared them on the
  extracted wires (0 violations on a re-read), but the global-route repair
  that followed also mended the flow's own fanout limit of 32 on a net with
  34 loads by one BUFx2 in front of 32 of them; no setup repair ran, since
  extraction had met setup. Extracted after the round: setup -120.9 ps at
  SS (TNS -17.0 ns), on paths through that buffer (``fanout27874``, 291 ps
  of slew).
* Commit 951f867: setup repair whenever the estimate after the electrical
  repair is negative. The estimate read -128.5 ps on 197 endpoints; the
  repair reached +20.0 ps (810 cells resized, 706 of them to another
  threshold voltage, 62 buffers), which left 2,011 routed nets without
  wires, and ``global_route -end_incremental`` stopped: ``[ERROR GRT-0116]
  Global routing finished with congestion``.
* Commit 01f259b: the ECO reports fanout and no longer repairs it on a
  routed design, and repairs on estimates only where extraction still
  shows a missed slack or a slew or load limit after sizing. The round
  sized the one driver, rerouted 5 nets in 35 minutes (8 threads) and
  wrote the database: setup +9.5 ps at SS and hold +1.2 ps at FF on the
  flow's extraction, no slew or load violation. The net of 34 loads
  (``net27588``, a BUFx12f) stays over the flow's fanout limit of 32; the
  sign-off limits set none.

Sign-off of signoff-2
---------------------

``SIGNOFF OPEN msec_tx (not signed off): 26 passed; open: rtl, ir``, with
frozen, antenna, rebuilt, levels, faults and record not applicable (record
wrote runs/signoff.csv). The pending list holds only the rows of rtl and
ir; electrical passed 13 of 13 items.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +9.5
     - +218.2
     - +323.9
     - +22.1
     - +17.9
     - +1.2
   * - shift
     - +4,163.3
     - +4,393.3
     - +4,503.8
     - +22.1
     - +17.9
     - +1.2

runs/worst_paths.rpt holds the worst path of each mode, at SS and FF, for
setup and hold, written by flow/excerpts.py (``make excerpts``). Power on
the workload is 80.2 mW; wire length 660,591 um. The ir and rtl figures are
those of release-1, unchanged.

Own checks on the signoff-2 database (``make signoff-checks``): scan_flush
passed (8 chains, 9,029 flip-flops), xstate passed on the RTL and the final
netlist, layout_rules passed (SLVT 17.9%, no wire above M7, supply pins on
M9 only, die 2:1), clock_slew passed with no clock-path slew limit in
either mode's SDC. ``make -C signoff/checks negative`` on the release-1
database (6 minutes): each check failed on its broken input, for the
reason expected: a scan chain cut (1 of 8 chains fails), two scan inputs
swapped (2 of 8), the output out_valid left floating (X after both
resets), a layout with every second LVT or RVT cell made SLVT, the die 3%
narrower, a clk wire on M8 and a supply pin shape on M8 (4 rules missed),
a clock-path slew limit of 5 ps (70,649 pin slews over it) and a limit
hidden in an ``if`` block that the SDC reader cannot read.
