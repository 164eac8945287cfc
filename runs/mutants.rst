Mutants and coverage on the first passing bench
===============================================

``signoff run signoff/msec_tx.toml --only lock,design,bench,coverage,mutants``
on commit 13733cd (the RTL of commit 6d55ac1), six cores, 10.5 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 13 of 13 items, nine runs, 38 s with the build
   * - coverage
     - pass, 90% of lines and branches or more
   * - mutants over all modules
     - 28 of 30 caught (bar 26)
   * - mutants in control logic
     - 19 of 20 caught (bar 14)

Three mutants survived. Each was traced through the RTL, and none can be caught by
a run that keeps to the scheduler contract, so they stay listed here.

- ``rtl/cmd_crossing.sv:231``, the reset inverted in the enable of the clock
  gate in front of the captured command words. With the mutant the gate is
  open in every cycle outside reset and the words are loaded from the
  staging registers in every cycle. The staging registers are held still
  from the COMMAND write until busy clears (writes to them get ERROR), so the
  core sees the same words. The difference is one of sampling a word while
  it changes, which a zero-delay simulation cannot show. The crossings
  check of the full sign-off judges the structure.
- ``rtl/keystream.sv:125``, bit 3 of the count of discarded blocks stuck at
  0. The count never exceeds the store depth of 7, so bit 3 is never set.
- ``rtl/keystream.sv:314``, the start of a frame's AAD while GHASH still
  works on the previous frame (``aad_pending``). A frame's length block is
  taken by GHASH at most 26 cycles after its end beat, because the ICV is
  due 31 cycles after it, and the next frame's AAD can start at the
  earliest 26 cycles after that end beat (20 cycles of gap and the next
  frame's end beat at least 5 cycles after its start beat, then one cycle to
  register it). In the tightest legal case, a 61-byte frame at full pace
  followed by a 24-byte frame, the margin is 7 cycles. The branch is
  therefore not reached under the scheduler contract. It is also the only
  branch that coverage reports in keystream.
