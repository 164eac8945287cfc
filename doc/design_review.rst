msec_tx design review
=====================

The plan of msec_tx was checked against the block's targets before design
work by working concrete cases through it (frame timing at full and line
pace, limits, errors and resets, and the area, pin and timing budgets).
Each fault in the table was shown with a failing case, and the plan carries
its fix. The last column names the testbench run, CI check or flow step
that covers the fix, and the run records keep the results.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - checked by
   * - O1
     - The egress, fixed only at its first beat, catches up with the delay
       buffer on a line-paced frame. On a 1,500-byte frame at 2.88 cycles a
       beat, the beat carrying ICV bytes 0 to 3 can leave at cycle 541 while
       the ICV is ready at 549. Frames from about 400 bytes up fail.
     - high
     - The delay buffer is a fixed delay line. Every data beat leaves L + 5
       (protected) or L (bypass) after its ingress beat, and inserted beats
       take free cycles. The scheduler contract requires beats no slower
       than the line rate.
     - workload (line-paced and jittered frames of 400 to 9,000 bytes, every
       ICV and latency checked)
   * - O2
     - The keystream run-ahead has no bound. A 9,000-byte frame at line pace
       leaves 111 blocks made and unused, against a store of about ten.
     - medium
     - A counter block is dispatched only while the store has a free slot.
       The specification derives the depth.
     - workload (full-pace and line-paced 9,000-byte frames, assertions on
       store depth and on every block ahead of its GHASH and egress slot)
   * - O3
     - L depended on a unit count chosen after synthesis. Four units move the
       worst case from 93 bytes (about 28 cycles) to 61 bytes (about 24)
       after the specification, testbench and hand-off value are fixed.
     - medium
     - AES_UNITS is set to 3 before L is derived and does not change.
     - workload (latency on every frame, with 60, 61, 93, 95, 100 and
       9,000-byte frames)
   * - E1
     - A frame killed at lookup still went out encrypted. Two frames on an SA
       at PN 2^64 - 1 leave under one J0, so C1 XOR C2 = P1 XOR P2, and the
       two inverted ICVs give an equation in H alone. A PN parity error that
       reads an old PN does the same, and its write-back repeats PNs for
       good.
     - high
     - A frame that fails its lookup uses no key material (zero secure data,
       ICV all ones, FCS inverted, ``out_error``) and never advances the PN.
       A PN parity error writes nothing back.
     - errors (two and three frames at the maximum PN, a parity error on a
       high PN bit followed by three frames, no (SA, PN) pair sent twice with
       key-derived bytes, stored PN unchanged)
   * - E2
     - A reset of one domain cleared only its own end of the handshake. After
       an odd number of commands both toggles are 1, so a core reset alone
       replays "install SA 5, PN 1" and PNs repeat. A fabric reset alone
       installs all-zero words. A core reset during an AHB read hangs the
       bus.
     - high
     - Both ends of the crossing are cleared while either domain is in
       reset. The slave answers ERROR to commands while the core is in
       reset, and EVENTS bit 3 records a lost command. The minimum reset
       lengths cover the other side's synchronizer and one handshake.
     - resets and handshake (each reset alone after odd and even command
       counts, asserted in each cycle of an install and of a PN read, SA
       contents unchanged, AHB waits bounded)
   * - E3
     - Clock gates stayed closed during a synchronous reset. An idle AES unit
       holding a finished block keeps ``done`` through the reset and hands a
       stale block to the next frame.
     - medium
     - Each gate's enable is ORed with its domain's reset, and the minimum
       reset length gives two gated edges.
     - resets (gate-level runs from random and all-ones starts, a reset
       while each unit holds a finished block and while GHASH is mid-frame)
   * - E4
     - The first transfer after a reset was taken while the logic was still
       in reset. With a two-stage synchronizer on the fabric reset, a write
       in the first cycle after release completes OKAY with no effect. A
       start beat in the first two core cycles after ``rst_n`` rises loses
       its frame.
     - medium
     - Fabric registers take ``ahb_hresetn`` directly, timed as an AHB
       input. The specification states the first core edge at which a start
       beat is taken.
     - resets (an AHB write and read-back in the first cycle after reset, a
       start beat in each of the first four core cycles after ``rst_n``
       rises)
   * - E5
     - A delay-buffer parity error did not kill the frame. An upset in a
       buffered beat of a bypass frame goes out under a good FCS.
     - medium
     - A parity error in any delay-buffer word read for a frame kills it.
       Command op 3 can plant one.
     - errors (buffer parity errors planted on the first, a middle and the
       last beat, bypass and protected)
   * - B1
     - The southern half could not hold the data path. 49,400 cells
       (5,330 um2) in a 190 x 48 um band are 62% full before scan and 71 to
       81% after growth, while the north-east holds only the AHB slave. The
       macro row also needs 108 um, not the west half.
     - medium
     - The data path uses the full height east of the macro row. The AHB
       logic keeps to a 25 x 25 um corner. No region is above 65% after
       global placement.
     - CI placement check (cell density per region), zero global-route
       overflow in the first placement run
   * - B2
     - The western delay-buffer macro's pins faced its neighbour. Side by
       side and both in MY, one macro's 208 pins and about 390 hold buffers
       face 2 um of halo.
     - medium
     - The two macros sit back to back, pins facing outward. Every macro
       pin edge faces at least 10 um of free rows.
     - CI floorplan check (pin-edge clearance), global route and pin access
       in the first placement run
   * - B3
     - The cell total, utilization and outline were wrong. The unit table
       adds to 53,200, not 51,000, and the planned core gave 55.7% before
       scan and a 1.96:1 die.
     - medium
     - The outline is the die at 2:1, sized for 54% on the synthesized
       netlist with scan flip-flops, and re-derived from the first
       synthesis. About 59,000 placed cells are expected.
     - CI floorplan check (die width twice its height, utilization
       54 +/- 0.5%)
   * - B4
     - The flow never repaired shift-mode hold. With ``scan_mode`` held at 1
       on every gate's test enable, the timer passes no edge, so about 2,300
       flip-flops behind gates are unclocked in the flow's shift analysis
       and their scan hops are never hold-repaired, while sign-off times
       them at FF.
     - medium
     - The flow's constraints leave ``scan_en`` and ``scan_mode`` free, case
       analysis stays in the sign-off modes, and about 1,250 shift hold
       buffers are budgeted.
     - the flow's ``check_setup`` (zero unclocked registers), sign-off shift
       timing (hold at FF)

The review found these sound: the line-rate and capacity figures, macro
area, parity layout, macro pin layers against the orientations, pin counts
per edge, the keys and hash-subkey channel, SRAM read paths, port budgets
with registered outputs, delay-buffer depth, the GHASH loop estimate, IR
drop with an M9-fed mesh (which did not reach the SRAMs, finding S2), and L
within 36 with three units.

Five further cases were found by reading the plan after the review.

.. list-table:: Further findings
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - id
     - failing case
     - severity
     - fix
     - checked by
     - status
   * - F1
     - SL is hashed before the frame length is known. SL is the last byte of
       the first AAD block, and the plan hashed the AAD from cycle 5. A
       54-byte frame (SL = 0x2A) ends at cycle 15 at the earliest, so its
       ICV is wrong, as is that of every frame under 60 bytes.
     - high
     - The AAD is hashed only once the end beat or the 48th secure data
       byte has arrived. L is derived from that start.
     - vectors (the 54-byte cases of IEEE Std 802.1AE, Annex C), workload
       and random (24 to 59-byte frames at full pace)
     - fixed; the runs pass
   * - F2
     - An asynchronously asserted core reset can corrupt another SA's PN. The
       synchronizer's output falls asynchronously into the data inputs of
       thousands of synchronous-reset registers. A PN write-back in progress
       can see the reset in its address registers but not in its write
       enable, and write SA 5's PN into SA 0's word.
     - high
     - The synchronizer's plain flip-flops synchronize assertion as well as
       release, so the core reset changes only after a ``clk`` edge and all
       its paths are timed.
     - resets (``rst_n`` asserted in each cycle of a PN write-back, every
       stored PN checked), sign-off timing of the reset paths
     - fixed; the runs pass. A wrong PN written during a core reset would not
       be used, because the reset also clears every installed flag
   * - F3
     - A reset during an install leaves a mixed SA that passes parity. The
       install writes in two cycles, and a reset can lose the second, so
       frames then use new words with old ones, each with good parity.
     - high
     - An installed flip-flop per SA is cleared by the core reset and before
       the first write, and set after the last write once a fabric reset
       raised during the command would have been seen. Lookup kills frames
       while it is clear.
     - resets (each reset in each cycle of an install, the SA killed until
       installed again), install
     - fixed; the runs pass
   * - F4
     - Clearing the toggle handshake in a reset can look like an acknowledge
       or a new request, because the toggle and the reset level reach the
       other side through separate synchronizers.
     - high
     - Each side delays its synchronized toggle by at least two
       receiving-clock cycles more than the synchronized reset level, and
       ignores the toggle once the reset is seen.
     - handshake (each reset alone and both, at the minimum length, in each
       cycle of a command's handshake, no command replayed or invented)
     - fixed; the runs pass
   * - F5
     - A bit error in the delay buffer's end flag loses the end of the frame.
       No ICV, FCS, ``out_end`` or ``out_error`` is sent, and the next start
       beat arrives inside an open frame.
     - medium
     - The end position, byte count and protect bit of each frame in flight
       are kept in flip-flops written by the ingress, and the egress takes
       its framing from them. The sideband parity only kills the frame.
     - errors (sideband parity errors planted on the end beat, bypass and
       protected, the frame ends in place and is killed)
     - fixed; the runs pass. The injection inverts parity bits only, and the
       egress never reads the stored end flag, so an inverted end flag shows
       as the same parity error

The layout's sign-off and its benches brought up six more.

.. list-table:: Findings of the layout sign-off
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - id
     - failing case
     - severity
     - fix
     - checked by
     - status
   * - S1
     - The final netlist was not proved equal to the RTL. Synthesis widened
       register arrays under other names, left a read past an array's last
       word to the optimizer and recoded the keystream feed state one-hot
       under the RTL's bit names, so 5 outputs and 2,558 registers were
       reported different. Nothing differed from reset.
     - medium
     - Synthesis maps register arrays to flip-flops before it can widen
       them, reads a missing word as 0 and keeps every state encoding.
     - sign-off ``rtl`` on the final netlist
     - fixed; ``rtl`` passes in release-2 and signoff-3
   * - S2
     - The SRAMs were fed only where a core M5 strap crossed their M4
       supply bars, so the static drop reached 3.64% at a delay-buffer
       macro against 2%.
     - medium
     - Each SRAM has straps of its own on M5 to M7, tied to every M4 supply
       bar, and the core's M8 straps are twice as dense.
     - sign-off ``ir``
     - fixed; 1.12% (VDD) and 1.02% (VSS) in release-2, 1.12% at worst in signoff-3
   * - S3
     - The SRAM models have a typical timing view only, and hold into the
       delay-buffer macro's write data was met by 1.2 ps at FF.
     - medium
     - The flow's hold repair keeps 20 ps more at every SRAM input,
       derived in the specification's Budgets section.
     - sign-off timing, hold at SS, TT and FF
     - fixed; the SRAM inputs keep at least 26.8 ps at FF in release-2
   * - S4
     - The sustained run offered 24.996 Gb/s, because the contract's 0.36
       cycles a byte holds only at 1.125 GHz and the bench runs at 889 ps,
       and its figure was rounded to 25.00.
     - low
     - The workload spaces frames by the 0.32 ns byte time and prints the
       figure truncated to three decimals.
     - workload (``FIGURE line_rate_gbps``)
     - fixed; 25.000 Gb/s in signoff-3
   * - S5
     - Protected frames were taken to start at least 29 cycles apart, but a
       24-byte frame lasts 28.8 cycles, so the next can start 28 cycles
       later. The SecTAG copy then bounds L by 33, not 34.
     - low
     - The specification gives 28 cycles and L <= 33. L = 30 is unchanged.
     - workload and random (28-cycle spacings of 24-byte frames)
     - fixed; the runs pass
   * - S6
     - The bench could end in BENCH PASS after failing to read a vector
       file, because one initial block cleared the error count after the
       file reader had counted the failure.
     - medium
     - The error count is cleared at its declaration.
     - a corrupted evidence record, which now fails the errors run
     - fixed; seen to fail once

The threshold event change after release 1.0 was reviewed in the same
way.

.. list-table:: Findings of the threshold event change
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - id
     - failing case
     - severity
     - fix
     - checked by
     - status
   * - T1
     - Release 1.0 raised the threshold event only for the frame whose PN
       equals the threshold, so an SA that was past it when it was loaded,
       or installed above it, was never reported and was lookup-killed at
       PN 2^64 - 1 without warning. The plain remedy, PN >= T, never lets
       the interrupt settle. SA 3 at PN 2^62 + 5 under a threshold of
       2^62, sending 24-byte frames 28 cycles apart, sets EVENTS bit 0 again
       about ten ``hclk`` cycles after each clear, ``ahb_irq`` stays high and
       THRESHOLD_SA shows whichever SA sent last. The only ways out
       (IRQ_ENABLE bit 0, a new threshold) are global and hide every other
       SA.
     - high
     - Under a threshold T other than 0, a frame that is not lookup-killed
       raises the event when its PN equals T, or is above T with its low 16
       bits all 0. An SA past T raises one event in 65,536 of its frames.
       No register is added, and the change stays within the compare's
       cone.
     - threshold (a handler clears the bit while the SA sends on, and the
       bit returns only at its next reminder PN; events on eight consecutive
       frames of different SAs 28 and 29 cycles apart; SAs installed above
       T, T loaded below a running PN, threshold 0)
     - fixed in the RTL; the run fails on release 1.0's RTL and passes
       with the change (run record Threshold event bench)

The review found these sound: the 64-bit compare beside the existing PN
increment in the same stage, kills keeping the event off, threshold loads
only with no frame in flight, a clear racing a new event, the event
crossing at one event per 28 cycles, resets, and scan (no flip-flop
added).
