Threshold event bench
=====================

Release 1.0 raises the threshold event only for the frame whose PN equals
the loaded threshold, so an SA that is already past it is never reported
(design review, finding T1). Release 1.1 changes the compare in
rtl/sa_table.sv through eco/rtl.patch. eco/model.patch makes the reference
model follow the new rule, with unit tests of each case, and eco/tb.patch
adds the bench run ``threshold``. Its vectors are not committed.
``make -f eco/Makefile eco-src`` writes them into build/eco/src/tb/vectors
with the patched copy's own generator (``generate.py threshold``), and the
bench reads the vectors that lie beside its own file, so the ECO's bench
reads the copy's.

The run checks EVENTS, THRESHOLD_SA and ``ahb_irq`` against the model
after every frame of its cases, and ``ahb_irq`` is also watched over whole
stretches of traffic in which it must stay low. Each failing line names
its case.

.. list-table:: Cases of the run threshold
   :header-rows: 1
   :widths: 20 80

   * - case
     - frames
   * - threshold 0
     - reset threshold, SAs at PN 0, across 0x40000 and across
       0xFFFF_FFFF_FFFF_0000, no event
   * - at threshold, crossing
     - an SA installed at T, and one sent from T - 2 to T + 2
   * - installed above
     - first PN two below a reminder above T
   * - reminder below, last reminder
     - a multiple of 65,536 below T (no event), and the last reminder,
       0xFFFF_FFFF_FFFF_0000
   * - loaded below
     - T loaded at 0x12_3456_789A (from 2^62) while the SA runs at
       0x12_345B_FFFE, event at 0x12_345C_0000
   * - on a reminder
     - a threshold whose low 16 bits are 0, one event
   * - burst
     - eight 24-byte frames on eight SAs, 28 and 29 cycles apart, each at T
       or at a reminder, with EVENTS, THRESHOLD_SA and ``ahb_irq`` read and
       EVENTS cleared between them, then the same SAs again with no event
   * - one low bit
     - sixteen SAs past T, each at a PN with one of its low 16 bits set, no
       event
   * - handler, next reminder, rekeyed
     - EVENTS bit 0 cleared while the SA goes on sending, no event for its
       next nine frames, then the same SA just below its next reminder
       (standing for the 65,523 frames up to it), one event there, and no
       event after a new key at a PN below T
   * - killed, late error, buffer error
     - lookup-killed frames at reminders raise none, a late ingress error
       and a planted buffer parity error do not stop the event
   * - threshold 0 set
     - loading 0 stops the reminders

In the burst and the handler case the handler starts 27 cycles after each
start beat, first looking at ``ahb_irq`` and then reading. With the
vectors copied under the seeds' names, the run passed with starts from 21
to 34 cycles at all eight ``hclk`` phases of the bench (``+seed=0`` to
``+seed=7``). A start at 20 cycles came before the event at each of the
three phases tried, and one at 35 cycles cleared the next frame's event at
two of the eight.


Runs
----

Both runs are on commit a353459, with the copy made by ``eco-src``.
threshold-release ran the ECO's bench on release 1.0's RTL. Its
configuration, outside the repository, includes the locked limits and names
a copy of build/eco/design.json whose ``rtl/`` paths point at the
repository's rtl/, the RTL frozen at 6d55ac1 (``signoff run ... --only
design,bench -j 4``). threshold-eco is ``signoff run
signoff/msec_tx_eco.toml --only lock,design,bench,coverage,mutants -j 4``.

These lines come from the log of run threshold-release on release 1.0's
RTL, the first failing line of each of its first two cases among them. The
bench prints 40 of its 75 errors.

.. code-block:: text

   ERROR cycle 1367: script step 82 (threshold 0), ahb_irq seen: read 00000001, expected value/mask 00000000/00000001
   ERROR cycle 5017: script step 320 (installed above), ahb_irq: read 00000000, expected value/mask 00000001/00000001
   ERROR cycle 5020: script step 322 (installed above), register 00c: read 00000000, expected value/mask 00000001/ffffffff
   75 errors
   BENCH FAIL

   FAIL  bench        13 of 14 items passed, 14 s
           fail run/test=threshold: BENCH FAIL, after: run build/eco/src/tb/vectors/threshold: 95 frames expected, L = 30

The printed errors fall in the cases threshold 0 (3), installed above (4),
reminder below (3, THRESHOLD_SA still holding SA 5 where the model has
SA 6), last reminder (5), loaded below (8), on a reminder (1) and burst
(16). The other nine runs pass on release 1.0's RTL. On the patched RTL (run threshold-eco):

.. code-block:: text

   frames checked 95, cut by a core reset 0, started in a core reset 0
   BENCH PASS

   PASS  bench        14 of 14 items passed, 57 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  mutants      2 of 2 items passed, 769 s
   SIGNOFF PARTIAL msec_tx_eco (not signed off): 5 passed

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.0 RTL (threshold-release)
     - patched RTL (threshold-eco)
   * - run threshold, 95 frames
     - BENCH FAIL, 75 errors
     - BENCH PASS, 25,715 cycles
   * - the other nine runs
     - pass
     - pass
   * - lines, branches
     - not run
     - 99.6% (1,120 of 1,124), 98.7% (551 of 558)
   * - mutants, all and control
     - not run
     - 28 of 30 (bar 26), 19 of 20 (bar 14)

The three survivors are those of release 1.0, traced in the run record
Mutants and coverage on the first passing bench (``cmd_crossing.sv:231``,
``keystream.sv:125``, ``keystream.sv:314``). No mutant of the draw falls in
the changed compare. The run was therefore also built against seven hand
edits of that line in a scratch copy, on the vectors of commit a353459. Each failed the run except
``pn_word >= threshold``, which is equal to the patched line because the
equality already covers PN = T.

.. list-table:: Hand edits of the compare
   :header-rows: 1
   :widths: 40 60

   * - edit
     - first failing case
   * - no ``|threshold`` term
     - threshold 0
   * - no ``pn_word > threshold`` term
     - reminder below
   * - no equality term
     - at threshold
   * - low bits 15:1 only
     - installed above
   * - low bits 14:0 only
     - one low bit
   * - low bits 16:0
     - last reminder
   * - ``>=`` in place of ``>``
     - none (equal logic)

The patched model passes its self test (26 vectors) and all 38 unit tests.
Five of the new tests fail on the release 1.0 model. With the patched
model the generator writes the nine earlier runs' vectors unchanged, so
``make -C tb check-vectors`` passes in the copy as it does on the release
tree.

Not run here: gate-level simulation of the ECO's netlists, and the bench
under Icarus. The copy holds no tests/fixtures, so the self test and the
copy's check-vectors were run with the release tree's fixtures linked in
by hand. No SA was driven through 65,536 real frames, because an install
just below the next reminder stands in for them.
