Staging words written while busy
================================

While busy is set, writes to the staging registers (0x020 to 0x028, 0x040
to 0x078 and 0x080 to 0x094) get ERROR and have no effect (msec_tx
interface, Registers, Commands). The slave decides this from three address
ranges in rtl/ahb_regs.sv, lines 150, 153 and 156. Before this record the
sign-off bench wrote only SCI_LO, INJECT and THRESHOLD_LO while busy (run
``install``, commands while busy). A decode that left out KEY word 0
(``address_word > ADDR_KEY`` on line 153) therefore passed every test of
``make ci``. So did two other one-line mutants that move a range's last
word, SALT word 2 and PN_HI. No RTL changed with this record.


The case
--------

The run ``install`` ends with the case labelled ``staging busy``
(tb/gen/generate.py, ``staging_words_while_busy``):

1. Stage a new SA in every staging word: KEY words 0 to 7, HASH words 0
   to 3, SALT words 0 to 2, SCI_LO, SCI_HI, SSCI, ATTR, PN_LO and PN_HI.
   THRESHOLD_LO, THRESHOLD_HI and INJECT keep the values written before.
2. For each of the 24 staging words, in address order and three to a
   command: write COMMAND op 2 (PN read of SA 6), write each of the three
   words with the complement of its staged value and expect ERROR, then read
   STATUS and expect busy still set, so that every write fell inside the
   busy window. Poll until busy clears and the PN read is in.
3. Read PN_READ_LO and the nine staging words that can be read
   (THRESHOLD_LO, THRESHOLD_HI, INJECT, SCI_LO, SCI_HI, SSCI, ATTR, PN_LO,
   PN_HI), and expect the values staged before. The KEY, HASH and SALT
   words are write-only and are not read here.
4. Write COMMAND op 1 for SA 10 with no staging write since step 1, so
   that the install takes the words as they stand, and send a 60-byte and a
   93-byte protected frame on SA 10. The model expects the SA of step 1, so
   a key, hash, salt, SCI, SSCI, AN or PN word changed by a write in step 2
   shows in the SecTAG, the cipher text or the ICV. Then read SA 10's PN and
   EVENTS.

The run grows from 2,165 to 2,290 script lines and from 184 to 186
frames. The vectors of the other nine runs are unchanged. stimulus.py
gains ``stage=False`` on an install, which writes only COMMAND and refuses
an association other than the one staged last.


Runs
----

``signoff run signoff/msec_tx.toml --only bench -j 6`` on the new vectors,
with the RTL of this commit, passes (14 of 14 items, 13 s). With the
mutant of line 153 in a scratch copy, the install run fails with three
errors: the ERROR response to the KEY word 0 write is missing, and both
frames on SA 10 leave with a different cipher text from beat 3 on.

.. code-block:: text

   ERROR cycle 43218: script step 2194: write 040 answered  OKAY
   ERROR cycle 45717: frame 184 (60 bytes, protected, sa 10, t0 45682): beat 3 of 12 at edge 45718 differs: start 0 end 0 bytes 8 error 0 data a5f282fb4352b35b, expected start 0 end 0 bytes 8 error 0 data 9d5eb5634352b35b
   ERROR cycle 45759: frame 185 (93 bytes, protected, sa 10, t0 45724): beat 3 of 17 at edge 45760 differs: start 0 end 0 bytes 8 error 0 data 84706f064352b35b, expected start 0 end 0 bytes 8 error 0 data 0bcf21104352b35b
   3 errors
   BENCH FAIL

tests/staging/run.py applies each one-line mutant of tests/staging/mutants.txt
to a scratch copy of design.json, signoff/, rtl/ and tb/, runs the bench
under ``signoff`` and counts a mutant caught only where the install run
ends in BENCH FAIL with ERROR lines. The unchanged copy must pass first.
``make staging-mutants`` runs it, and ``make ci`` calls it. Its six
mutants move the first or the last word of each of the three ranges. It
was run on this commit's bench and on the bench of commit 2f4ca3f (a
worktree with tests/staging copied in):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - mutant of rtl/ahb_regs.sv
     - bench of 2f4ca3f
     - this bench
   * - line 153, ``>= ADDR_KEY`` to ``> ADDR_KEY``
     - passes (not caught)
     - 3 errors
   * - line 153, ``<= ADDR_SALT + 10'd2`` to ``<``
     - passes (not caught)
     - 3 errors, first: write 078 answered OKAY
   * - line 150, ``>= ADDR_THRESHOLD_LO`` to ``>``
     - 1 error
     - 3 errors
   * - line 150, ``<= ADDR_INJECT`` to ``<``
     - 6 errors
     - 13 errors
   * - line 156, ``>= ADDR_SCI_LO`` to ``>``
     - 2 errors
     - 6 errors
   * - line 156, ``<= ADDR_PN_HI`` to ``<``
     - passes (not caught)
     - 5 errors, first: write 094 answered OKAY

On this commit: ``STAGING MUTANTS PASS: 6 of 6 caught`` (88 s at six
jobs). On 2f4ca3f's bench: ``STAGING MUTANTS FAIL: 3 of 6 not caught``.

``make staging-mutants-negative`` gives the script tests/staging/negative.txt,
which rewrites line 153 as ``ADDR_KEY <= address_word``, the same
function. The bench passes it, the script reports ``STAGING MUTANTS FAIL:
1 of 1 not caught`` and exits 1, and the target requires that.

``signoff run signoff/msec_tx.toml --only lock,design,bench,coverage,mutants
-j 6`` on this commit's bench passes: lines 99.66% (1,167 of 1,171),
branches 98.78% (565 of 572), mutants 28 of 30 and 19 of 20, the same
survivors as in the run record Mutants and coverage on the first passing
bench.

Sign-off of this commit (run rel14)
-----------------------------------

``make views`` ran in a fresh clone of commit 2f4ca3f, whose flow inputs
are those of commit 08e332b, with an empty build folder and HOME, at 8
threads: 9,349 s. The clone then moved to commit a027f7e, which changes
the bench, its vectors, tests/staging, the Makefile's CI targets and
documents, and ``make signoff`` ran in the same build: every flow stage
was up to date, and the whole ``signoff run signoff/msec_tx.toml -j 8
--record``, the own checks and the integration report ran (1,891 s).

.. code-block:: text

   PASS  bench        14 of 14 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 99 s
   PASS  gatesim      20 of 20 items passed, 928 s
   PASS  mutants      2 of 2 items passed, 1489 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=85709 die_area_um2=30317 ... cell_area_um2=12240 ... power_mw=69.963 period_ns=0.889 setup_slack_ns=0.008492 hold_slack_ns=0.005778 ...
   SIGNOFF PASS msec_tx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The install run, case ``staging busy`` included, passes on the RTL and,
in gatesim, on the synthesized and the final netlist from each of the four
initial states. Flow figures: global route and repair +11.6 ps setup at SS
and +14.2 ps hold at FF, 0 overflow (rel13's figures); detailed route 0
violations at +7.4 / +6.8 ps, 61 minutes at up to 31.5 GB; timing ECO +8.5
/ +6.9 ps. Sign-off: +8.5 ps setup at SS, +5.8 ps hold at FF, clk port
registers within 20.95 ps of their mean, IR drop 1.18% (8.25 mV), 70.0 mW.
``lock`` is not applicable in the clone, which has no locked limits beside
it. runs/signoff.csv keeps rel13's row: rel14's setup slack is 6.5% above
it. The release bars were not run on rel14.

Not shown: the case writes each staging word once, in one order, in the
first busy cycles after op 2's COMMAND write. It does not write them in
the last cycles of a busy window, during an op 1, op 3 or op 4, or with a
size or alignment error. The mutants are those of the three range bounds;
a decode fault elsewhere on those lines, such as a range that also takes an
unmapped word, is not in the list.
