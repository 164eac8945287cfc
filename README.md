# Sanjo-MSEC (msec_tx)

msec_tx is the MACsec egress engine of one 25GbE switch port. It takes the
port scheduler's 64-bit frame stream, looks up the frame's secure
association, advances its 64-bit packet number, inserts a 16-byte SecTAG,
encrypts the user data with GCM-AES-256-XPN, appends the ICV and the CRC-32
FCS, and hands the frame to the MAC a fixed 30 cycles after its first beat.
Software installs secure associations over an AHB-Lite slave on a 400 MHz
fabric clock. The block is hardened flat in ASAP7 at 1.125 GHz with six SRAM
macros.

![routed msec_tx: SRAM macros along the north edge and at the south centre, standard cells elsewhere](runs/final.png)

**Status: release 1.0 was signed off (SIGNOFF PASS, run signoff-3). The
repeatable flow's clean build of it, run release12, finished its layout
and views but has not been signed off; release 1.1, the threshold event
change made as an ECO, is not signed off.**

* Release 1.0: run signoff-3 gave `SIGNOFF PASS msec_tx: 28 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults, record`, and the own
  checks passed (run record Release build and sign-off). Its layout came
  from run release-2, a clean `make signoff` of commit 7fd54c1, followed by
  the ECO round of commit fb0d2d9 in the same build folder. Every figure in
  the targets table comes from signoff-3.
* Repeatable base: optimize_mirroring flipped a different set of cells on
  each run in the session that made a repair, so a clean build did not
  repeat the layout. It now runs in a session of its own on the database
  read from disk (flow/mirror.tcl, commit e5e8354), where it repeated in
  three runs on a placement and two on a tree. This is the one change to
  release 1.0's scripts; it replaces the first fix (31d219b), which
  dropped the command and whose clean build release11 routed at -13.8 ps,
  after which release 1.0's timing ECO stopped on congestion (run record
  Repeatable build).
* release12 is `make signoff release` in a fresh clone of commit 3710789,
  with an empty build folder and HOME, at 8 threads. Its placement equals
  release-2's database byte for byte, global route and repair gave
  release-2's figures (+16.8 ps setup, +15.0 ps hold) and DEF digest, and
  the detailed route ended with 0 violations at +4.2 ps setup (SS) and
  +7.0 ps hold (FF) on the flow's extraction, where release-2 had +3.0 ps
  and +6.8 ps; the routed databases differ. Release 1.0's timing ECO then
  changed only the early port register's clock, as in signoff-3, and the
  finished layout has +4.2 ps setup and +7.7 ps hold on the flow's
  extraction, with its views written. release12 was ended at its ECO
  stage, whose form at that commit was superseded, before its `signoff
  run`, so release 1.0 under the repeatable flow is rebuilt but not yet
  signed off.
* Release 1.1 raises the threshold event past the threshold as well as at
  it (interface document, Registers). The RTL, model and bench changes are
  patches in eco/, applied to a copy. The new bench run fails on release
  1.0's RTL and passes on the patched RTL, and coverage and mutants hold
  their bars (run record Threshold event bench). The ECO stage's cone
  transplant, sweep and placement work (run eco-dev-4 on signoff-3's
  database: 316 cells added, 80 removed, none resized or moved). Its
  routing of the changed nets is open. Held as special nets in a scratch
  route, the held wiring was not judged for corner spacing, and the
  sign-off of that database failed routing and drc on 92 such pairs. The
  router on the whole routed database, as release 1.0's own timing ECO
  routes, stayed at 207 violations (run eco8). Held as FIXED regular
  wiring, it reached 102 violations in two iterations and then stopped on
  a pin without access point on a release flop that two new cells abut.
  The stage now keeps new cells one site clear of the release's cells and
  routes with the held wiring FIXED (commit 85067c0). On release12's
  database (run eco12) its first round stopped on the same pin although
  no release cell abuts a new one; its second round, with that pin's net
  released, had not ended when the session stopped (run record Threshold
  ECO on the routed database).
* One clean `make signoff` of a release 1.1 commit that builds and signs
  off both blocks, followed by `make release`, is still the open step.

## Targets and results

These are release 1.0's figures from run signoff-3 (run record Release
build and sign-off), unless the last column says otherwise. A clean build
of the current flow gives a different routed layout (release12 above),
whose sign-off figures are not in yet.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps, no negative slack | +3.5 ps func; +220.9 ps at TT, +332.9 ps at FF | signoff timing, func |
| hold | no negative slack | +2.6 ps at FF, +11.2 ps at SS, +7.3 ps at TT, in both modes; SRAM inputs at least +26.8 ps at FF on the flow's extraction (release-2) | signoff timing, func and shift |
| shift mode | no negative slack | setup +4,100.7 ps at SS | signoff timing, shift |
| GHASH accumulate loop | met at SS with 5% OCV and no exception | +106.1 ps at SS after routing; no path exception moves the slack of any of its 768 pins | runs/ghash_loop_route.rpt, runs/ghash_loop_exceptions.rpt |
| latency, first beat in to first beat out | at most 36 cycles, the same for every frame | 30 cycles, spread 0, for 60-byte and jumbo frames alike | signoff bench, runs/bench_workload.txt |
| line rate, sustained | at least 25 Gb/s | 25.000 Gb/s (printed truncated to three decimals) | signoff bench, runs/bench_workload.txt |
| size | about 87,000 synthesized cells at three AES units, the smallest setting; at most 150,000 synthesized (1.5 times the planned 100,000). The first estimate of 50,000 is not reachable without cutting function | 85,934 synthesized; 96,703 placed logic cells (taps and fill aside) | signoff size, layout_rules |
| outline | 2:1, west to east | 245.70 x 122.85 um (core 241.38 x 118.53 um) | signoff figures |
| die area | at most 30,451 um2, the outline at RTL freeze | 30,184 um2 | signoff goals |
| utilization at the floorplan | 54% | 54.08% | floorplan stage |
| SLVT share | at most 32% of cells | 20.2% | layout_rules |
| signal routing | M1 to M7 | M2 to M7, 0 global-route overflow, 0 router violations, no wire above M7 | signoff routing, layout_rules |
| slew, load | 320 ps (Liberty) | pass | signoff electrical |
| port registers' clock arrival | within 5% of the period (44.45 ps) of their mean | 42.1 ps at worst | signoff clocks |
| static IR drop | 2% per rail, assuming 1.5 mW per SRAM; sign-off counts each SRAM at its Liberty power | 1.12% (7.87 mV) at worst | signoff ir |
| power on the workload | estimate | 70.1 mW at TT, of which the SRAMs 28.1 mW | signoff power |
| DRC, LVS | clean | pass | signoff drc, lvs |
| equivalence | final netlist equal to the RTL | pass; 14 of 28,399 compare points rest on random runs | signoff rtl, equiv |
| testbench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | pass; lines 99.6%, branches 98.7%; 28 of 30 and 19 of 20 mutants caught | signoff bench, coverage, mutants |
| gate-level simulation | whole bench on both netlists | pass | signoff gatesim |

## Exit criteria

* The GHASH accumulate loop meets timing at SS with 5% OCV and no
  exception. runs/ghash_loop_route.rpt is its worst routed path from the
  final database, and runs/ghash_loop_exceptions.rpt shows that dropping
  every path exception of func mode moves the slack of none of its pins
  (`make loop-exceptions`, which fails if one moves).
* The sustained run shows the line rate and the same latency for 60-byte
  and jumbo frames. runs/bench_workload.txt holds the workload's FIGURE lines
  and its latency by frame size.
* A frame with a late ingress error and a frame with an injected key parity
  error leave with a bad ICV and FCS. runs/bench_errors.txt holds the errors
  run's line for each, with the ICV and FCS of a good frame, those sent and
  out_error. The bench fails if either leaves with a good ICV or FCS.

## Hand-off views

`make views` writes them to build/flow/ from the final database, one
corner a session. The integration notes give pins, clocks, resets, budgets,
scan chains, power and the static drop.

| view | file |
|---|---|
| layout | final.gds (the SRAM cells are empty: the kit has abstracts only) |
| abstract | msec_tx.lef |
| timing | msec_tx_ss.lib, msec_tx_tt.lib, msec_tx_ff.lib |
| netlist | final.v (final_pg.v with supplies) |
| parasitics | final_ss.spef, final_tt.spef, final_ff.spef (one extraction, the kit has one rule set) |
| constraints | msec_tx.func.sdc, msec_tx.shift.sdc |

## Release notes

### Release 1.1 (in progress)

* Change: EVENTS bit 0 is set, and THRESHOLD_SA records the SA, for a frame
  that is not lookup-killed whose PN equals a non-zero threshold, or lies
  above it with its low 16 bits all 0. Release 1.0 reported only the PN
  equal to the threshold, so an SA already past it when the threshold was
  loaded, or installed above it, was never reported and ran on to a PN of
  2^64 - 1, after which its frames are lookup-killed. A plain PN >= T was
  rejected, because the level interrupt would never settle (design review,
  finding T1). Software's handling is in the integration notes (Threshold
  event).
* Made as an ECO: release 1.0's RTL, model, bench and scripts stay as they
  are, eco/ holds the patches and the ECO stage, and
  signoff/msec_tx_eco.toml is the ECO's sign-off with a [frozen] table on
  release 1.0's final database.
* Latency: unchanged, 30 `clk` cycles for every frame.
* Open: the ECO's figures (cells added, removed and rerouted, slack
  before and after) are the development run's on signoff-3's database, in
  the run record Threshold ECO on the routed database. Its sign-off there
  failed routing and drc on corner spacing between the new and the held
  wiring, and the route of the changed nets has not yet reached a clean
  result another way. Neither block has a clean sign-off of this commit.

### Release 1.0

Release 1.0 is the commit that carries these notes. Its flow inputs are those of commit fb0d2d9,
whose build (release-2 through its routed database, then the ECO round of
signoff-3) gave every figure above; later commits change only documents,
run records, runs/signoff.csv and the pending list.

* Contents: the RTL frozen at 6d55ac1, the testbench and reference model,
  the SDC of the func and shift modes, the flow from synthesis to GDS with
  its ECO, the sign-off configuration and the own checks, and the
  documents (specification, interface, design review, integration notes).
* Latency: 30 `clk` cycles from a frame's first beat in to its first beat
  out, the same for every frame (CONFIG bits 15:8).
* Since the first whole sign-off run: synthesis keeps register arrays and
  state encodings as the RTL has them (the final netlist is now proved
  equal to the RTL), each SRAM has its own power grid (static drop 1.12%),
  the flow keeps 20 ps of hold margin at the SRAM inputs, the sustained
  workload runs at exactly 25 Gb/s, and the ECO brings one late port
  register's clock earlier.
* Open: nothing on the pending list. The SRAM timing, power and drop are
  estimates on the kit's typical-only abstracts, and three mutants survive,
  each traced in its run record.

## RTL freeze

The RTL is frozen at commit 6d55ac1, the RTL of every layout above. The
outline at the freeze was 246.78 x 123.39 um, which the die-area goal
keeps as its bound. The synthesis that keeps register arrays and state
encodings as the RTL has them gives a smaller netlist and a die of
245.70 x 122.85 um. A later change to rtl/ needs a reason from a report,
a review or a failing test, recorded under runs/ with the change. After
release, rtl/ stays as released: release 1.1's change is eco/rtl.patch,
applied to a copy, with the bench run that fails without it as its reason.

## Open items

Nothing is on the pending list. These stand as written notes.

| item | state |
|---|---|
| surviving mutants | three, each traced through the RTL in the run record Mutants and coverage on the first passing bench |
| SRAM figures | timing, power and drop of the SRAMs rest on the kit's typical-only abstracts, so they are estimates |
| `--release` bars | not run on a build of the current flow; on the clean build of 1a8e024 on another machine it gave SIGNOFF PASS with 29 passed |
| repeatability | placement and the tree's repair with mirroring in a session of its own repeat on this machine, and release12's placement and global route equal release-2's; detailed routing, the timing ECO and finishing were not run twice from one input, and no stage was run on a second machine (run record Repeatable build) |
| ECO stage | cone transplant, sweep and placement run on signoff-3's database; the route of the changed nets has not yet reached a clean result: held as special nets it misses corner spacing, on the whole database it stays at 207 violations, and with the held wiring FIXED it stops on a pin of u_sa_table.pn_next[1] without access point (DRT-1231), with or without new cells beside it; the stage as committed releases that net, and that second round has not run to its end (run eco12; run record Threshold ECO on the routed database) |
| clean build of the release 1.1 commit | not done: release12 (clean clone of 3710789) rebuilt release 1.0 through its views with the repeatable flow and was ended at its ECO stage, whose committed form there was the whole-database route; `make release` has not run on a build of the current flow |
| release 1.0's timing ECO | on release11's layout (the first fix) it repaired 508 endpoints and stopped on congestion, and a trial that allowed the congestion wrote a database with 8,473 router violations, since the script checks for wires and not for the router's count; that weakness of the script stands |
| drt::check_drc markers on release 1.0 | on signoff-3's final database, drt::check_drc over one box of the die reported 208 markers between nets (20 corner spacing, 32 metal spacing, 135 EOL keep-out, 13 EOL spacing, 8 minimum width) that sign-off's routing check did not report in the tiles it ran; not investigated |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff` for both configurations (release 1.1's on the patched copy, with its model tests, the undriven-net guard's negative case and the rerouted-net count's test), the flow through placement, `signoff --early` on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan flop swap, placement with scan stitching |
| `make signoff` | release 1.0 through every stage to GDS and its views, then release 1.1's ECO stage, then release 1.0's whole `signoff run`, own checks and integration report, then release 1.1's views and the same checks, one at a time for memory, each `signoff run` with `--record`, so that it rewrites its own rows of runs/signoff.csv; fails where one fails |
| `make views` | GDS, LEF, Liberty at SS, TT and FF (one corner a session), final netlist, SPEF and the SDC of each mode, in build/flow/ |
| `make integration` | clock insertion delay at SS, TT and FF, die, pins by edge and layer, supply pins and obstructions of the final database, in build/flow/integration.rpt |
| `make -C signoff/checks negative` | each own check on a broken input, where it must fail |
| `make loop-exceptions` | the slack of every GHASH loop pin with the func constraints and with their path exceptions dropped, in build/flow/ghash_loop_exceptions.rpt; fails if one moves (`make loop-exceptions-negative` must fail) |
| `make excerpts RUN=name` | after a whole sign-off run and `make loop-exceptions`: runs/worst_paths.rpt, the loop reports, the bench lines of the exit criteria and runs/final.png |
| `make eco-synth`, `make eco-layout` | release 1.1: the patched copy in build/eco/src and its synthesis with the undriven-net guard, then the ECO stage on release 1.0's final database, in build/eco/flow/ |
| `make eco-views`, `make eco-compare-views` | the ECO's views, and their outline and pins compared with release 1.0's (a LEF with one pin moved must fail) |
| `make eco-excerpts RUN=name` | after a whole sign-off run of release 1.1: runs/worst_paths_eco.rpt, runs/final_eco.png and runs/threshold_compare.rpt (the paths into the changed register before and after the ECO) |
| `make eco-rerouted-test` | the count of nets whose wiring differs from the release's, on DEFs written for it: it must name the one net moved, none for a DEF against itself, and stop on a DEF cut short |
| `make eco-undriven-negative` | the guard on an RTL that reads a net nobody drives, where synthesis must stop |
| `make release` | the release bars of both configurations, one after the other, in build/release/ |
| `make digests` | a DEF digest of each stage's database, to compare two builds |
| `make -C tests/unit` | unit benches of the AES unit, S-box, GHASH, CRC-32, control plane and data path |
| `python3 -m model.msec --selftest` | the reference model against the IEEE 802.1AE XPN-256 vectors |

Tools the project needs: the `signoff` command (version 1.6d), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and Python 3 with the
`cryptography` package. `.ci/run` installs the Debian and PyPI packages.
Only SIGNOFF PASS from `signoff` is a sign-off. runs/signoff.csv is written
by `signoff run signoff/msec_tx.toml --record` (run signoff-3).

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| model/ | Python reference model |
| rtl/ | SystemVerilog, one module per file; rtl/macros/ holds the SRAM models |
| tb/ | self-checking testbench and its vector generator |
| tests/ | unit benches, model tests, fixtures typed in from the standards |
| constraints/ | SDC for the func and shift modes and for the flow's own repair |
| flow/ | Yosys and OpenROAD scripts, one per stage, driven by make |
| signoff/ | sign-off configurations of release 1.0 (msec_tx) and release 1.1 (msec_tx_eco), locked limits, pending list, own checks |
| eco/ | release 1.1: patches to the RTL, model, bench and synthesis script, the ECO stage and its checks |
| runs/ | table of runs and records of the runs that decided something |
