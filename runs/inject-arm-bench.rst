Buffer injection arm replaced in flight
=======================================

Command op 3 arms the next frame whose start beat is taken after the core
accepts it. A frame already started keeps the arm that its start beat took,
and a new op 3 replaces only an arm that is still pending (msec_tx
interface, Registers, Commands, and Where requests meet, op 3 against frames
in flight). The ingress of commit ebbfee7 kept both arms in one set of
registers. An op 3 taken while an armed frame was in flight cleared the
bound flag and loaded the new arm as pending. The frame lost its planted
beat and left as a good frame, with ``out_error`` 0 and no EVENTS bit 2,
and the next frame took the new arm. Commit 45c2d7e keeps the bound arm in
registers of its own. No earlier run of the bench wrote an op 3 while a
frame was in flight, and the bench passed on both commits.


The case
--------

Four cases are appended to the run ``errors``. Their failing lines are
labelled ``rearm beat 0`` and ``rearm beat 20``, the beat of the second
arm. The first pair sends protected frames and the second sends bypass
frames. Each case arms beat 8 (arm A), waits for busy to clear, and stages
INJECT for arm B. A plants in the data word and B in the sideband word
when B is at beat 0, and the other way round when B is at beat 20. It then sends frame F, 200 bytes at line pace on SA 2,
whose beat 8 comes 23 cycles after its start beat. COMMAND op 3 is written
in the cycle after F's start beat. EVENTS is read once F's event must have
reached it, 9 ``hclk`` cycles after F's last egress beat, and before the
next frame's event can. Frame G follows F at its token-bucket instant, at
line pace. With B at beat 0, behind F's position when B is taken, G has
64 bytes. With B at beat 20, still ahead inside F, G has 200 bytes.
Expected: F leaves killed (its FCS complemented, and its ICV too when
protected, with ``out_error`` 1), EVENTS bit 2 is set before G's event
can come, and G carries B's injection.

The generator refuses the case unless its bound on the accept (the write's
end plus 10 cycles) falls before F's beat 8. With the vectors copied under
the seeds' names, the op 3 was taken 13 to 15 cycles after F's start beat
at all eight ``hclk`` phases of the bench. F's event reached EVENTS 114 to
121 cycles after its start beat, and the read ended 135 to 143 cycles
after it. G's event came 9 cycles or more after the read. A sweep of
the COMMAND write from 1 to 44 cycles after F's start beat failed all four
cases on ebbfee7 at every phase from 1 to 8 cycles, at some phases at 9
and 10, and at none from 11. On 45c2d7e it passed at all 44. The model is
unchanged. The generator holds the pending arm and binds it to the next
frame that it plans, as before.


Runs
----

Both runs are ``signoff run signoff/msec_tx.toml --only design,bench``,
with the generator and vectors of this record. The failing run is on a
worktree of commit ebbfee7 with those files copied in. It fails the same
way on a copy of the current tree with only rtl/ingress.sv taken from
ebbfee7. All eight errors are in the new cases.

.. code-block:: text

   ERROR cycle 22638: frame 78 (200 bytes, protected, sa 2, t0 22533): beat 27 of 30 at edge 22639 differs: start 0 end 0 bytes 8 error 0 data 7d1ffb7adc0d27e9, expected start 0 end 0 bytes 8 error 0 data 82e0048523f2d816
   ERROR cycle 22675: script step 938 (rearm beat 0), register 00c: read 00000000, expected value/mask 00000004/ffffffff
   ERROR cycle 23270: frame 80 (200 bytes, protected, sa 2, t0 23165): beat 27 of 30 at edge 23271 differs: start 0 end 0 bytes 8 error 0 data 2b228c6864ef191b, expected start 0 end 0 bytes 8 error 0 data d4dd73979b10e6e4
   ERROR cycle 23308: script step 960 (rearm beat 20), register 00c: read 00000000, expected value/mask 00000004/ffffffff
   ERROR cycle 23897: frame 82 (200 bytes,    bypass, sa 2, t0 23797): beat 25 of 26 at edge 23898 differs: start 0 end 1 bytes 4 error 0 data 00000000a425d003, expected start 0 end 1 bytes 4 error 1 data 000000005bda2ffc
   ERROR cycle 23935: script step 982 (rearm beat 0), register 00c: read 00000000, expected value/mask 00000004/ffffffff
   ERROR cycle 24524: frame 84 (200 bytes,    bypass, sa 2, t0 24424): beat 25 of 26 at edge 24525 differs: start 0 end 1 bytes 4 error 0 data 0000000028c89466, expected start 0 end 1 bytes 4 error 1 data 00000000d7376b99
   ERROR cycle 24562: script step 1004 (rearm beat 20), register 00c: read 00000000, expected value/mask 00000004/ffffffff
   frames checked 82, cut by a core reset 0, started in a core reset 0
   8 errors
   BENCH FAIL

   FAIL  bench        13 of 14 items passed, 16 s
           fail run/test=errors: BENCH FAIL, after: run tb/vectors/errors: 86 frames expected, L = 30

The protected frames differ first at beat 27, the first beat that carries
ICV bytes. G passes in each case. On the RTL of commit 45c2d7e the same
bench passes, and coverage and mutants were run with it
(``--only design,bench,coverage,mutants -j 6``):

.. code-block:: text

   frames checked 86, cut by a core reset 0, started in a core reset 0
   FIGURE cycles 24995
   BENCH PASS

   PASS  bench        14 of 14 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  mutants      2 of 2 items passed, 634 s
   SIGNOFF PARTIAL msec_tx (not signed off): 4 passed

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - ebbfee7
     - 45c2d7e
   * - run errors, 86 frames
     - BENCH FAIL, 8 errors
     - BENCH PASS, 24,995 cycles
   * - the other nine runs
     - pass
     - pass
   * - lines, branches
     - not run
     - 99.66% (1,167 of 1,171), 98.78% (565 of 572)
   * - mutants, all and control
     - not run
     - 28 of 30 (bar 26), 19 of 20 (bar 14)

The three survivors are those traced in the run record Mutants and
coverage on the first passing bench. Two mutants of the draw lie in the arm
logic of rtl/ingress.sv (lines 236 and 258), and the earlier vectors catch
them as well. Two hand edits of the mended ingress were therefore built in
a scratch copy. Taking the bound frame's beat from the pending arm fails
the two ``rearm beat 0`` cases and passes the run's earlier vectors.
Taking its word from the pending arm passes, because a planted error in the
data word and one in the sideband word kill a frame alike.

With ``AES_UNITS`` set to 4 in a scratch copy, a plain Verilator build of
the bench passes the run ``errors`` on 45c2d7e and fails it on ebbfee7
with the same eight errors. The bench itself sets no parameter, so sign-off
runs the design's three units only.

Not run: gate-level simulation, and every sign-off check other than
design, bench, coverage and mutants. The ``hclk`` phases other than the
bench's own, the COMMAND sweep and the hand edits ran only in local
builds, not under ``signoff``. The interface document does not say what
an op 3 with INJECT bits 9:8 both 0 does to a pending arm. The RTL then
arms an empty injection, which replaces the pending arm. No case tests it.
