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

**Status: release 1.1 is signed off (SIGNOFF PASS, run rel13), and its
release bars pass: `signoff run --release` at commit cb8a3f3 on rel13's
build gave `SIGNOFF PASS msec_tx: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults`.**

* The sign-off bench has one more case since rel13: every staging word
  written while busy must get ERROR and change nothing (commit a027f7e;
  run record Staging words written while busy). Run rel14 signed off
  that commit: `make views` in a fresh clone of commit 2f4ca3f, whose flow
  inputs are those of 08e332b, with an empty build folder and HOME, at 8
  threads (156 minutes); then the clone moved to a027f7e and `make
  signoff` ran in the same build (32 minutes): `SIGNOFF PASS msec_tx: 27
  passed`, at +8.5 ps setup at SS and +5.8 ps hold at FF, with the own
  checks and the integration report passing. The figures below stay
  rel13's, and runs/signoff.csv holds rel13's row; the release bars were
  not run on rel14.

* Release 1.1 carries three RTL changes, each with a test that fails on
  the RTL before it and passes after it:
  * the threshold event past the threshold as well as at it (run record
    Threshold event bench);
  * an op 3 accepted while an armed frame is in flight no longer takes that
    frame's injection away (run record Buffer injection arm replaced in
    flight; the errors run of the sign-off bench);
  * a fabric reset no longer changes the staging and command words while
    the core may capture them, so a command met by it takes effect whole
    or not at all (run record Fabric reset against a command capture;
    tests/unit/crossing).
* Release 1.1 is laid out by the whole flow, not as an ECO on release
  1.0's database. Run rel13 is `make views` in a fresh clone of commit
  08e332b, with an empty build folder and HOME, at 8 threads (152
  minutes). The clone was then moved to commit 2ffc28b, which adds the
  tests, documents and the sign-off configuration's comments but no flow
  input, and `make signoff` ran in the same build folder: every stage kept
  its input hashes, and the whole `signoff run --record`, the own checks
  and the integration report ran (29 minutes). Every figure below comes
  from rel13.
* Release 1.0 was signed off (SIGNOFF PASS, run signoff-3; run record
  Release build and sign-off). The ECO that was to carry the threshold
  change onto its database did not reach a clean route (run record
  Threshold ECO on the routed database). Its scripts, patches and
  sign-off configuration stay in eco/, outside the build and CI. They run
  at commit 2d39aff, the last commit whose Makefile drives them.

## Targets and results

These are release 1.1's figures from run rel13 (run record Release 1.1
build and sign-off): `SIGNOFF PASS msec_tx: 27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record`.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps, no negative slack | +8.0 ps func; +230.0 ps at TT, +305.9 ps at FF | signoff timing, func |
| hold | no negative slack | +5.9 ps at FF, +8.0 ps at SS, +8.1 ps at TT, in both modes | signoff timing, func and shift |
| shift mode | no negative slack | setup +4,028.0 ps at SS | signoff timing, shift |
| GHASH accumulate loop | met at SS with 5% OCV and no exception | +127.3 ps at SS after routing; no path exception moves the slack of any of its 768 pins | runs/ghash_loop_route.rpt, runs/ghash_loop_exceptions.rpt |
| latency, first beat in to first beat out | at most 36 cycles, the same for every frame | 30 cycles, spread 0, for 60-byte and jumbo frames alike | signoff bench, runs/bench_workload.txt |
| line rate, sustained | at least 25 Gb/s | 25.000 Gb/s (printed truncated to three decimals) | signoff bench, runs/bench_workload.txt |
| size | about 87,000 synthesized cells at three AES units, the smallest setting; at most 150,000 synthesized (1.5 times the planned 100,000). The first estimate of 50,000 is not reachable without cutting function | 85,709 synthesized; 95,347 placed standard cells (taps and fill aside) | signoff size, layout_rules |
| outline | 2:1, west to east | 246.24 x 123.12 um (core 241.92 x 118.80 um) | signoff figures |
| die area | at most 30,451 um2, the outline at RTL freeze | 30,317 um2 | signoff goals |
| utilization at the floorplan | 54% | 53.98% | floorplan stage |
| SLVT share | at most 32% of cells | 20.7% | layout_rules |
| signal routing | M1 to M7 | M2 to M7, 0 global-route overflow, 0 router violations, no wire above M7 | signoff routing, layout_rules |
| slew, load | 320 ps (Liberty) | pass | signoff electrical |
| port registers' clock arrival | within 5% of the period (44.45 ps) of their mean | 20.7 ps at worst | signoff clocks |
| static IR drop | 2% per rail, assuming 1.5 mW per SRAM; sign-off counts each SRAM at its Liberty power | 1.18% (8.25 mV) at worst | signoff ir |
| power on the workload | estimate | 70.0 mW at TT, of which the SRAMs 28.0 mW | signoff power |
| DRC, LVS | clean | pass | signoff drc, lvs |
| equivalence | final netlist equal to the RTL | pass; 14 of 28,507 compare points rest on random runs | signoff rtl, equiv |
| testbench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | pass; lines 99.66%, branches 98.78%; 28 of 30 and 19 of 20 mutants caught | signoff bench, coverage, mutants |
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

### Release 1.1

Release 1.1's flow inputs are those of commit 08e332b, which run rel13
built; later commits change tests, documents, run records and the
sign-off configuration's comments and pending list.

* Threshold event: EVENTS bit 0 is set, and THRESHOLD_SA records the SA,
  for a frame that is not lookup-killed whose PN equals a non-zero
  threshold, or lies above it with its low 16 bits all 0. Release 1.0
  reported only the PN equal to the threshold, so an SA already past it
  was never reported. Software's handling is in the integration notes
  (Threshold event).
* Buffer injection: an op 3 accepted while an armed frame is in flight
  replaces only the pending arm. In release 1.0 it took the injection away
  from the frame in flight.
* Fabric reset: the staging and command words have no reset, and a word
  not written since the reset reads 0 and is cleared at the next command
  accept. A command met by a fabric reset takes effect whole, as written,
  or not at all. In release 1.0 the core could capture words half cleared
  by the reset and load a threshold, an arm or an install that nobody
  wrote.
* Software: after `ahb_hresetn`, repeat every command not seen to finish;
  the integration notes (Resets) say what to do after a core reset.
* Layout: a new run of the whole flow from the release 1.1 RTL (run
  rel13). The die is 246.24 x 123.12 um, against release 1.0's 245.70 x
  122.85 um, so the LEF and the pin positions differ; every pin keeps its
  edge and layer (integration notes, Pins).
* Latency: unchanged, 30 `clk` cycles for every frame.

### Release 1.0

Release 1.0 is commit 1a8e024. Its flow inputs are those of commit
fb0d2d9, whose build (release-2 through its routed database, then the ECO
round of signoff-3) gave its figures.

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

Release 1.0's RTL was frozen at commit 6d55ac1. The outline at the freeze
was 246.78 x 123.39 um, which the die-area goal keeps as its bound. A
change to rtl/ needs a reason from a report, a review or a failing test,
recorded under runs/ with the change. Release 1.1's RTL is that of commit
45c2d7e: the threshold event and two faults of the command path, each with
the test that fails without it.

## Open items

Nothing is on the pending list. These stand as written notes.

| item | state |
|---|---|
| surviving mutants | three, each traced through the RTL in the run record Mutants and coverage on the first passing bench |
| SRAM figures | timing, power and drop of the SRAMs rest on the kit's typical-only abstracts, so they are estimates |
| lock in the clean clone | `lock` is not applicable in rel13's clone, which has no locked limits beside it; `signoff lock` in the working repository passes |
| repeatability | placement and the tree's repair with mirroring in a session of its own repeat on one machine (run record Repeatable build). rel14, a second clean build of rel13's flow inputs on a later machine, gave rel13's figures through global route and repair (+11.6 ps setup, +14.2 ps hold), but its detailed route gave +7.4 / +6.8 ps where rel13's gave +6.8 / +7.8 ps, and its sign-off +8.5 / +5.8 ps where rel13's gave +8.0 / +5.9 ps. No digests were compared, so whether the machine or the router's run differs is not known; detailed routing was not run twice from one input |
| release 1.0's timing ECO | on release11's layout (the first repeatability fix) it repaired 508 endpoints and stopped on congestion, and a trial that allowed the congestion wrote a database with 8,473 router violations, since the script checks for wires and not for the router's count; that weakness of the script stands |
| op 3 with no word selected | with INJECT bits 9:8 both 0, an op 3 arms nothing and replaces a pending arm, so it cancels it; the interface document does not state this and no bench case covers it |
| abandoned install | an install abandoned by a reset still writes its first words one cycle after `cmd_valid` falls, after its installed flag was cleared, so the SA is left not installed as the interface allows (seen in the crossing unit bench) |
| crossing unit bench | one fixed assignment of skews, no metastability, nominal clock periods only (run record Fabric reset against a command capture) |
| four AES units | the sign-off bench runs three; the op 3 cases also passed with four units in a Verilator build outside `signoff` (run record Buffer injection arm replaced in flight) |
| drt::check_drc markers on release 1.0 | on signoff-3's final database, drt::check_drc over one box of the die reported 208 markers between nets (20 corner spacing, 32 metal spacing, 135 EOL keep-out, 13 EOL spacing, 8 minimum width) that sign-off's routing check did not report in the tiles it ran; not investigated |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches (the command crossing under a fabric reset among them), bench, coverage and mutants through `signoff`, the undriven-net guard's negative case, the flow through placement, `signoff --early` on the placed database, the floorplan check, and the staging-decode mutants with their negative case |
| `make place` | synthesis, floorplan, power grid, scan flop swap, placement with scan stitching |
| `make signoff` | every stage to GDS and the views, then the whole `signoff run` with `--record` (it rewrites runs/signoff.csv), the own checks and the integration report; fails where one fails |
| `make views` | GDS, LEF, Liberty at SS, TT and FF (one corner a session), final netlist, SPEF and the SDC of each mode, in build/flow/ |
| `make integration` | clock insertion delay at SS, TT and FF, die, pins by edge and layer, supply pins and obstructions of the final database, in build/flow/integration.rpt |
| `make -C signoff/checks negative` | each own check on a broken input, where it must fail |
| `make loop-exceptions` | the slack of every GHASH loop pin with the func constraints and with their path exceptions dropped, in build/flow/ghash_loop_exceptions.rpt; fails if one moves (`make loop-exceptions-negative` must fail) |
| `make excerpts RUN=name` | after a whole sign-off run and `make loop-exceptions`: runs/worst_paths.rpt, the loop reports, the bench lines of the exit criteria and runs/final.png |
| `make undriven`, `make undriven-negative` | the undriven-net guard on the synthesis (flow/undriven.py), and the guard on an RTL that reads a net nothing drives, where it must fail |
| `make staging-mutants`, `make staging-mutants-negative` | one-line mutants of the staging-address decode in rtl/ahb_regs.sv (tests/staging/mutants.txt), each of which the sign-off bench must fail, and an equivalent rewrite, on which the script must fail (run record Staging words written while busy) |
| `make release` | the release bars, in build/release/msec_tx |
| `make digests` | a DEF digest of each stage's database, to compare two builds |
| `make -C tests/unit` | unit benches of the AES unit, S-box, GHASH and CRC-32; tests/unit/control, crossing and datapath have run.sh scripts of their own |
| `python3 -m model.msec --selftest` | the reference model against the IEEE 802.1AE XPN-256 vectors |

Tools the project needs: the `signoff` command (version 1.6d), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and Python 3 with the
`cryptography` package. `.ci/run` installs the Debian and PyPI packages.
Only SIGNOFF PASS from `signoff` is a sign-off. runs/signoff.csv is written
by `signoff run signoff/msec_tx.toml --record` (run rel13).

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
| signoff/ | sign-off configuration, locked limits, pending list, own checks |
| eco/ | the threshold ECO on release 1.0's database, which did not reach a clean route: patches, the stage, its checks and sign-off configuration; not built or tested, and run at commit 2d39aff |
| runs/ | table of runs and records of the runs that decided something |
