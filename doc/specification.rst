msec_tx specification
=====================

msec_tx is the MACsec egress engine of one 25GbE switch port. It takes the
port scheduler's 64-bit frame stream, looks up the frame's secure association
(SA), advances the SA's 64-bit packet number (PN), inserts a 16-byte SecTAG,
encrypts the user data with GCM-AES-256-XPN, appends the 16-byte ICV and the
CRC-32 FCS, and hands the frame to the MAC at a fixed latency of L cycles.
Bypass frames pass unchanged with an FCS appended. The switch carries 48
engines, one per port.

The block is hardened flat in ASAP7. The core clock ``clk`` runs at
1.125 GHz (889 ps) and the fabric clock ``hclk`` at 400 MHz, asynchronous to
``clk``. Software installs SAs over an AHB-Lite slave on ``hclk``. The ports,
registers, frame formats and output timing are specified in the interface
document. The cipher suite is GCM-AES-XPN-256 of IEEE Std 802.1AE, Clause 14,
with GCM as defined in NIST SP 800-38D, Section 7.

The design has one parameter, ``AES_UNITS``, the number of AES round units.
It is 3. Four units would also meet the line rate at the same latency, but
the count is fixed and does not change afterwards.


Data path
---------

A frame enters on the west edge, is written into the delay buffer, and leaves
on the east edge L cycles after its first beat. Beside the delay buffer the
SA table fetches the frame's key material, the SecTAG unit builds the SecTAG
and the counter blocks, the AES units produce keystream, and GHASH
authenticates the frame while it passes. The egress inserts the SecTAG,
XORs the keystream into the user data and appends the ICV and the FCS.

.. list-table:: Units (cells are first estimates for ASAP7, before scan and repair, see Size)
   :header-rows: 1
   :widths: 16 58 8 18

   * - unit
     - function
     - clock
     - cells
   * - ``ingress``
     - input flip-flops, frame tracking, descriptor capture, delay-buffer
       writes, framing table, plaintext queue for GHASH
     - clk
     - 800
   * - ``sa_table``
     - SA lookup in four memories, parity checks, PN advance and write-back,
       threshold compare, installs from the fabric side, installed flags
     - clk
     - 1,500
   * - ``sectag``
     - SecTAG bytes and IV from the lookup response
     - clk
     - 1,000
   * - ``aes_dispatch``
     - hands (key, counter block) to the next unit in ring order, J0 and
       J0 + 1 onward, while the keystream store has a free slot, cancels
       blocks past a frame's end
     - clk
     - 600
   * - ``aes_unit`` x 3
     - iterative AES-256, one round a cycle, key schedule expanded on the fly
       beside the block, 14 cycles a block
     - clk
     - 11,000 each
   * - ``keystream``
     - keystream store in counter order, tag masks E(K, J0), GHASH feed
       (AAD, ciphertext, length block), ICV
     - clk
     - 2,500
   * - ``ghash``
     - GHASH over AAD, ciphertext and length block, one 128 x 32-bit digit
       multiply a cycle, 4 cycles a block
     - clk
     - 8,000
   * - ``egress``
     - delay-buffer reads and parity checks, SecTAG insertion, keystream
       XOR, ICV and FCS append, pacing, output flip-flops
     - clk
     - 2,000
   * - ``fcs_crc32``
     - CRC-32 over 8 bytes a cycle with a partial last beat, inside the
       egress
     - clk
     - 1,500
   * - ``ahb_regs``
     - AHB-Lite slave, SA staging words, commands, status, events, interrupt,
       parity injection
     - hclk
     - 2,000
   * - ``cmd_crossing``
     - toggle handshake for commands, event and status crossings, reset
       level synchronizers
     - both
     - 300

SRAMs, clock gates and synchronizers stand behind wrappers (``ram_*``,
``clock_gate``, ``sync_cell``, ``reset_sync``).


Line rate and capacities
------------------------

A line byte at 25 Gb/s lasts 0.32 ns, which is 0.36 ``clk`` cycles. A
protected frame of N bytes (without FCS) occupies N + 56 bytes of line time
(SecTAG 16, ICV 16, FCS 4, preamble and inter-frame gap 20), and a bypass
frame N + 24. N runs from 24 to 9,216 bytes.

.. list-table:: Line time of one frame
   :header-rows: 1

   * - N (bytes)
     - protected (cycles)
     - bypass (cycles)
   * - 24
     - 28.8
     - 17.3
   * - 60
     - 41.8
     - 30.2
   * - 1,500
     - 560.2
     - 548.6
   * - 9,216
     - 3,337.9
     - 3,326.4

.. list-table:: Capacities against the 25 Gb/s line
   :header-rows: 1

   * - resource
     - capacity
     - worst load
   * - AES units, 3 x 128 bits per 14 cycles
     - 30.9 Gb/s
     - 81% (9,213-byte frames, data blocks and J0)
   * - GHASH, 128 bits per 4 cycles
     - 36.0 Gb/s
     - 69% (9,213-byte frames, AAD, data and length blocks)
   * - ingress and egress, two beats in five cycles
     - 28.8 Gb/s
     - 25 Gb/s

The load figures count all blocks of a frame against its line time, so the
units and GHASH keep up at any frame size. The ingress may run faster than
the line for the length of one frame, and the scheduler makes up the
difference in the gap before the next frame (interface document, Scheduler
contract).


Pipeline of a protected frame
-----------------------------

Cycle 0 is the cycle in which the start beat stands in the input
flip-flops, and an event in cycle c is in its register during cycle c. At
full pace beat m arrives in cycle 5 floor(m/2) + (m mod 2). The table follows
a 93-byte frame at full pace, one of the two worst cases for the ICV. Its end
beat (beat 11) stands in the input flip-flops in cycle 26.

.. list-table:: Schedule of a 93-byte frame at full pace
   :header-rows: 1
   :widths: 18 82

   * - cycle
     - event
   * - 0
     - start beat in the input flip-flops, lookup issued, SA words read in
       cycles 0 and 1
   * - 4
     - lookup response (``LOOKUP_LATENCY`` = 4), SecTAG and IV formed,
       dispatch chooses block 1, PN written back in cycles 4 and 5
   * - 5, 6, 7
     - data blocks 1, 2 and 3 start on the three units in ring order
   * - 16
     - beat 7 in the input flip-flops, so SL is known (registered in 17)
   * - 18
     - GHASH takes AAD block 1
   * - 19
     - J0 starts, fourth in the ring. Blocks 1 to 3 are done in cycles 19,
       20 and 21.
   * - 20, 21
     - data blocks 4 and 5 start
   * - 22 to 42
     - GHASH takes AAD block 2 and ciphertext blocks 1 to 5, one every 4
       cycles
   * - 30
     - egress beat 0 leaves (L), beats 1, 2 and 3 in cycles 31, 35 and 36
   * - 33
     - J0 done, tag mask stored, data block 6 starts
   * - 47
     - data block 6 done
   * - 48
     - GHASH takes ciphertext block 6, straight from the unit
   * - 52
     - GHASH takes the length block
   * - 57
     - GHASH result, and the egress takes ICV = result XOR tag mask in the
       same cycle (end beat + 31)
   * - 61
     - egress end beat (5 data bytes and ICV bytes 0 to 2) leaves, end beat
       + L + 5

An AES unit started in cycle s is done in s + 14 and can start again in
s + 14. GHASH takes a block every 4 cycles and gives its result 5 cycles
after it takes the length block. The CRC-32 is fed from the assembled egress
beat and gives its result in the next cycle.

The AAD is DA, SA and the SecTAG, 28 bytes in two blocks. The last byte of
the first AAD block is SL, which depends on the frame length (N - 12 when
that is below 48, else 0). The AAD is therefore hashed only once the end
beat or the 48th secure data byte (frame byte 59, in beat 7) has arrived,
whichever comes first. Before that, SL is not known.

J0 is the fourth block dispatched for a frame, so that the first three data
blocks start at once, or earlier once all data blocks of a frame whose end is
known have been dispatched. The tag mask is computed early and held, because
a unit that started it after the last beat would finish 14 cycles too late.
The units do not know a frame's length until its end beat, so they run ahead
on counter blocks as far as the keystream store allows. Blocks past the end
are cancelled and their store slots given back. Since a protected frame's
end beat comes at least 20 cycles before the next start beat, all units are
free before the next frame's first block, and an assertion checks this.

.. list-table:: Egress stages of a protected ingress beat in the input flip-flops in cycle t
   :header-rows: 1
   :widths: 18 82

   * - cycle
     - stage
   * - t + 1
     - delay-buffer write registers, macro written at edge t + 2
   * - t + L - 1
     - read address register
   * - t + L
     - macro output, keystream fetched from the store, frame context copied
       for beat 0
   * - t + L + 1
     - read register, parity check, keystream XOR, SecTAG and ICV merge
   * - t + L + 2
     - assembled beat, fed to the CRC-32
   * - t + L + 3
     - CRC-32 result, FCS merged
   * - t + L + 4
     - output flip-flops, seen at edge t + L + 5

Bypass beats and protected beat 0 take the same stages 5 cycles earlier.


Latency
-------

Each frame, protected or bypass, leaves its first egress beat L cycles after
its start beat. Each later egress beat that carries ingress data leaves a
fixed time after that ingress beat (L + 5 protected, L bypass), so the ICV is
due a fixed time after the end beat, whatever the pace. L must not exceed 36
cycles.

The ICV is merged in the read-register stage of the end beat, so it must be
available in cycle t_e + L + 1, where t_e is the end beat's cycle. The rule
is applied at the end beat even when that beat is full and the ICV starts
one beat later, which is one cycle conservative for those sizes. Full pace
is the worst arrival, because keystream production does not depend on the
arrival pattern while the ICV deadline comes earliest. L is the smallest
value for which every frame size meets the rule.

.. list-table:: ICV availability at full pace, three units
   :header-rows: 1
   :widths: 26 14 60

   * - N (bytes)
     - cycle
     - limited by
   * - 61 to 64
     - t_e + 31
     - The AAD waits for beat 7, which is the end beat (cycle 16). GHASH
       then has two AAD blocks, four ciphertext blocks and the length block
       queued, 7 blocks of 4 cycles.
   * - 93 to 96
     - t_e + 31
     - Data block 6 takes the seventh ring slot, after J0, and starts in
       cycle 33.
   * - 77 to 80, 109 to 112, 141 to 144
     - t_e + 30
     - the same two effects
   * - 125 to 128, 157 to 160, 189 to 192
     - t_e + 29
     -
   * - 24
     - t_e + 28
     - tag mask (J0 done in cycle 33)
   * - 500
     - t_e + 18
     -
   * - 9,216 at full, line and slow-then-fast pace
     - t_e + 21, 16, 21
     - run-ahead limited by the store

The worst case is t_e + 31, so L + 1 >= 31 and **L = 30 cycles**. The 61 to
64-byte case does not depend on the unit count, so four units would also
need L = 30. Two hazards bound L from the other side. The egress copies the
SecTAG and frame bytes 8 to 15 in cycle t0 + L - 5, before the next protected
frame (at least 28 cycles later) replaces them, so L <= 33. SL is final by
cycle t0 + 22 at line pace, so L >= 27.

The figures above come from the data path's sweep bench
(``tests/unit/datapath/run.sh sweep``): every N from 24 to 699 at full pace,
300 random sizes up to 2,000 bytes at full, line, jittered and
slow-then-fast pace, 9,216-byte frames at each pace, and bypass frames mixed
in, 1,011 frames in all. Egress beat 0 left at t0 + 30 on every frame. The
bench also passes with four units at L = 30 and fails at L = 29. The CONFIG
register reads L.


Keystream store, plaintext queue and delay buffer
-------------------------------------------------

A keystream block takes a store slot at dispatch and frees it when the
egress fetches its last bytes, in cycle t + L for the ingress beat 2k + 1
that ends data block k. A slot freed in cycle x is dispatched again in
x + 1, the block starts in x + 2, is done in x + 16 and goes to GHASH in
x + 17, and if it is a frame's last block the length block follows in
x + 21 and the ICV in x + 26 = t + L + 26. With D data slots the freed slot
serves block k + D. If that block's first byte is in the end beat, at cycle
t', the ICV is due at t' + L + 1, so t' - t >= 25. Two beats in five cycles
give t' - t >= 5 (D - 1), so D >= 6. The sweep bench passes with 6 slots and
fails with 5. **The store holds 7 data blocks**, one above the minimum, and
two tag masks (one for each of two protected frames in flight, selected by
the frame's parity).

GHASH takes plaintext from a queue of flip-flops filled at the ingress, so
that ciphertext blocks can enter GHASH as their keystream arrives. At full
pace the AAD waits for beat 7 and the first keystream comes in cycle 19, so
up to 4 plaintext blocks wait. **The queue holds 5 blocks.** Assertions hold
the store and the queue within their depths, and the keystream and ICV ahead
of their egress slots.

The delay buffer is a fixed delay line. The ingress writes one data word
and one sideband word in every cycle, beat or not, at a free-running 6-bit
address. The egress reads each word back L - 8 cycles after its write for
bypass beats and protected beat 0, and L - 3 cycles after for protected
beats 1 onward, so at most L - 1 = 29 of the 64 words are in use. The
framing travels in flip-flops beside the buffer, in a delay line of L - 2
stages carrying valid, start, end and read-late for each cycle, and in a
four-entry table with the protect bit, lookup kill, ``in_error``, end-beat
byte count and secure length of each frame in flight. The egress takes its
framing from these, and uses the sideband word only for its parity checks,
so a bit error in a stored end flag cannot lose the end of a frame. Egress
beats 1 and 3 take frame bytes 8 to 15 from flip-flops captured at the
ingress, because ingress beat 1 may arrive later than egress beat 1 could
read it.


Kill rules
----------

A frame is killed, not dropped, because it is already leaving when the
cause is found. Killed frames carry ``out_error`` = 1 on their end beat.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - cause
     - frame as sent
     - PN
   * - lookup kill on a protected frame: SA not installed, parity error in any
       SA word read (key, hash subkey and salt, SCI, attribute, PN number, PN
       parity), or stored PN = 2^64 - 1
     - SecTAG 0x88 0xE5 0x2C SL and 12 zero bytes, secure data as zeros, ICV
       all ones, FCS complemented
     - unchanged, nothing written back
   * - ``in_error`` on the end beat of a protected frame
     - ICV and FCS complemented
     - advanced
   * - parity error in any delay-buffer word (data or sideband) read for a
       protected frame
     - ICV and FCS complemented
     - advanced
   * - ``in_error`` or a delay-buffer parity error on a bypass frame
     - FCS complemented
     - none
   * - several causes
     - the lookup-kill form if a lookup kill applies, else ICV and FCS
       complemented
     - as the lookup kill, else advanced

A complemented ICV is the bitwise complement of the correct ICV. A
complemented FCS is the bitwise complement of the CRC-32 computed over the
output bytes exactly as sent, including a complemented or all-ones ICV and
zeroed secure data.

A lookup-killed frame uses no key material, because its IV may repeat an
earlier frame's. After a PN parity error nothing is written back, so later
frames on that SA are killed until it is installed again. A lookup parity
error on an installed SA sets EVENTS bit 1 and records the SA in ERROR_SA.
A frame on an SA that is not installed is killed without an event. A
delay-buffer parity error sets EVENTS bit 2, on a lookup-killed frame too.

The threshold event tells software that an SA must be rekeyed before its
PN runs out. Command op 4 loads the threshold T. A frame that is not
lookup-killed raises the event when T is not 0 and the frame's PN equals
T, or is above T with its low 16 bits all 0 (a reminder PN). The event sets
EVENTS bit 0 and records the frame's SA in THRESHOLD_SA. A late ingress
error or a delay-buffer parity error does not stop it, because the frame
uses its PN.

An SA whose PN crosses T is reported at T. An SA that is already past T,
because it was installed with a first PN above T or because T was loaded
below its PN, is reported within 65,536 of its frames. From then on the SA
is reported again every 65,536 PNs, until it is installed again with a PN
below T or T is loaded above its PN. Apart from its event at T, each SA
therefore raises at most one event in 65,536 of its frames, and in the long
run the port raises at most one in 65,536 protected frames, however many
SAs are past T. A threshold of 0, the reset value, raises no event, and
loading 0 stops the reminders. A plain PN >= T was not taken, because
every frame of an SA past T would set the bit again about ten ``hclk``
cycles after software clears it, and the interrupt would never settle
(design review, finding T1).


Memories and parity
-------------------

There are 64 SAs. Six macros of the kit hold them and the delay buffer, with
behavioural models written for the project, because the kit ships none with
matching pins. Each word carries one even parity bit for each 32-bit lane.
A word with no spare bits keeps its parity in its companion word. An install
writes fresh parity, with the bits selected in INJECT inverted.

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 10 36

   * - memory
     - macro
     - words x bits
     - ports
     - content
   * - keys
     - ``fakeram7_64x256``
     - 64 x 256
     - 1RW
     - key of SA i at word i
   * - hash subkey and salt
     - ``fakeram7_64x256``
     - 64 x 256
     - 1RW
     - H, salt, parity of key word i, own parity
   * - SCI and attributes
     - ``fakeram7_128x64``
     - 128 x 64
     - 1RW
     - SCI at word 2i, SSCI, AN, SCI parity and own parity at word 2i + 1
   * - packet numbers
     - ``fakeregfile_128x64``
     - 128 x 64
     - 1R1W
     - next PN at word 2i, its parity at word 2i + 1
   * - delay buffer data
     - ``fakeregfile_64x64``
     - 64 x 64
     - 1R1W
     - ingress beats
   * - delay buffer sideband
     - ``fakeregfile_64x64``
     - 64 x 64
     - 1R1W
     - start, end, bytes, error, protect, data parity, own parity

Byte b of a key, H, salt, SCI or SSCI field lies in bits 8b + 7:8b of the
field, in the byte order of the staging registers. Lane k of a word is bits 32k + 31:32k. The
SA words are laid out as follows, with unused bits 0.

.. list-table:: SA word layout
   :header-rows: 1
   :widths: 22 10 14 54

   * - memory
     - word
     - bits
     - content
   * - keys
     - i
     - 255:0
     - key
   * - hash subkey and salt
     - i
     - 127:0
     - H
   * -
     -
     - 223:128
     - salt
   * -
     -
     - 231:224
     - parity of key lane k at bit 224 + k
   * -
     -
     - 238:232
     - parity of lane k of this word (k = 0 to 6) at bit 232 + k
   * -
     -
     - 239
     - parity of bits 238:224, which makes lane 7 even
   * - SCI and attributes
     - 2i
     - 63:0
     - SCI
   * -
     - 2i + 1
     - 31:0
     - SSCI
   * -
     -
     - 33:32
     - AN
   * -
     -
     - 35:34
     - parity of SCI lane k at bit 34 + k
   * -
     -
     - 36
     - parity of lane 0 (SSCI)
   * -
     -
     - 37
     - parity of bits 36:32, which makes lane 1 even
   * - packet numbers
     - 2i
     - 63:0
     - next PN
   * -
     - 2i + 1
     - 1:0
     - parity of PN lane k at bit k
   * -
     -
     - 2
     - parity of bits 1:0, which makes lane 0 even (lane 1 is all 0)

A lookup checks every lane of the six words it reads. Each INJECT bit 5:0
inverts one parity bit of the install and adjusts the parity that covers
that bit, so exactly one lane check fails on lookup.

.. list-table:: Parity bit inverted by INJECT
   :header-rows: 1

   * - INJECT bit
     - bit inverted
     - lane that fails
   * - 0, key word
     - hash word bit 224
     - key lane 0
   * - 1, hash-subkey word
     - hash word bit 232
     - hash word lane 0
   * - 2, SCI word
     - attribute word bit 34
     - SCI lane 0
   * - 3, attribute word
     - attribute word bit 36
     - attribute lane 0
   * - 4, PN number word
     - PN parity word bit 0
     - PN lane 0
   * - 5, PN parity word
     - PN parity word bit 2
     - PN parity word lane 0

A frame write-back stores the next PN with fresh parity in both PN words.

.. list-table:: Delay-buffer word layout
   :header-rows: 1
   :widths: 22 14 64

   * - memory
     - bits
     - content
   * - delay buffer data
     - 63:0
     - ingress bytes, bytes past the end of the frame and idle cycles 0
   * - delay buffer sideband
     - 0
     - beat valid
   * -
     - 1
     - start
   * -
     - 2
     - end
   * -
     - 6:3
     - bytes in the beat (8 except on the end beat)
   * -
     - 7
     - ``in_error`` on the end beat
   * -
     - 8
     - protect
   * -
     - 10:9
     - parity of data lane k at bit 9 + k
   * -
     - 31
     - parity of bits 30:0, which makes lane 0 even (lane 1 is all 0)

Command op 3 inverts sideband bit 9, the data word's lane-0 parity (INJECT
bit 8), or sideband bit 31, the sideband word's own parity (INJECT bit 9), as
the chosen beat is written.

The macros' Liberty is typical-only, so timing figures on their paths are
estimates, taken with a 10% derate.

Frame lookups own fixed cycles and never wait. A lookup issued in cycle c
reads the keys, hash-subkey, SCI and PN number words in cycle c and the
attribute and PN parity words in cycle c + 1, and its response is ready in
cycle c + 4 (``LOOKUP_LATENCY`` = 4). The PN number and parity words are
written back in cycles c + 4 and c + 5. The table needs lookups at least 6
cycles apart, and protected frames start at least 28 cycles apart (the
shortest has a line time of 28.8 cycles, and its successor starts at the
first edge after its instant).

Each SA has an installed flip-flop. An install clears it, then writes in two
cycles (keys, hash-subkey, SCI and PN number words, then the attribute and PN
parity words), each in a cycle with no lookup and no frame between its
lookup and its write-back. It sets the flag 5 cycles after its last write,
which is long enough for the core to see a fabric reset raised during the
command, and drops the command without setting the flag if it does. The
outcomes for a frame that meets an install are listed in the interface
document.


Clocks
------

``clk`` drives everything but the fabric slave and the fabric end of the
command crossing, which run on ``hclk``. The two clocks are asynchronous.
Crossings are limited to the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - crossing
     - scheme
   * - commands (op, SA, staged words)
     - request toggle (fabric) and acknowledge toggle (core), each through a
       four-stage synchronizer. The fabric side holds the staged words from
       the accept until the acknowledge, through a fabric reset too, because
       they have no reset. The core captures them when it sees the request.
   * - PN read result
     - held in core flip-flops at the acknowledge, sampled by the fabric side
       when it sees the acknowledge
   * - events (threshold, lookup parity, buffer parity)
     - one toggle each through a four-stage synchronizer, SA index held in
       core flip-flops from the event on. Threshold events of consecutive
       protected frames come 28 cycles (about 10 ``hclk`` cycles) apart at
       the least, and each toggle reaches EVENTS and THRESHOLD_SA before
       the next.
   * - each domain's reset level to the other
     - two-stage synchronizer (the core reset level is registered on
       ``clk`` first)
   * - ``rst_n``
     - three plain flip-flops on ``clk``, for assertion and release

Clock gates of the project's ``clock_gate`` wrapper (an ICG cell) stop each
AES unit, GHASH, the core's captured command words and the SA table's first
read registers when idle. All gates are on ``clk``. The fabric staging
registers are not gated. The enable of each gate is ORed with the core
reset, so gated registers see the reset, and ``scan_mode`` opens all gates.

Every path between the two clocks ends at a synchronizer input or starts at
a word held stable until the handshake completes. Each is bounded to one
core period (889 ps) by a maximum delay and has no hold check.
``ahb_hresetn`` also enters the core's synchronizer, so that path starts at
the port up to 1,250 ps after the ``hclk`` edge and is bounded to 2,139 ps
(1,250 + 889).

The GHASH accumulate is a true one-cycle loop. The 128-bit accumulator,
XORed with the next block where one starts, is multiplied by a 32-bit subkey
digit, reduced and folded back. It has no multicycle exception and sets the
clock. About ten XOR levels and the fan-out of 32 digit bits to 128 AND terms
must fit in about 820 ps (889 ps less 27 ps of uncertainty and 5% OCV on the
clock paths). The estimate is 750 to 800 ps in LVT at SS. Each run files its
path report.


Resets
------

Both resets are active low. Control registers (state machines, counters,
valid flags, enables, toggles and outputs) have a synchronous reset. Data
registers that are always loaded before use and qualified by a valid flag
have none. These are the AES and key state, the GHASH operands and hash
value, the fabric staging and command words and the core's captured copy,
the lookup data, the held PN read value and event SA indexes, and the
synchronizer stages. No register has an asynchronous reset, because the
kit's scan flip-flops have none.

``rst_n`` is asynchronous at the port. Three plain flip-flops on ``clk``
synchronize both its assertion and its release, so the core reset changes
only after a ``clk`` edge and all paths from it are timed. An asynchronous
fall of the core reset would reach the data inputs of thousands of
synchronous-reset registers at different times, so that a PN write-back in
progress could see it in its address registers but not in its write enable.

``ahb_hresetn`` is asserted and released on ``hclk`` edges by the system.
Fabric registers take it directly as a synchronous reset, and it is timed as
an AHB input, so a transfer in the first ``hclk`` cycle after its release is
taken.

Each side receives the other side's reset level through its own
synchronizer. Both ends of the command handshake are cleared while either
side is in reset. Each side delays its synchronized toggle by at least two
receiving-clock cycles more than the synchronized reset level, and ignores
the toggle once it sees the reset, because the toggle and the reset level
take separate synchronizers and a cleared toggle could otherwise look like a
new request or an acknowledge.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - core alone
     - ``out_valid`` is 0 and ingress beats are ignored from the fourth
       ``clk`` edge after ``rst_n`` falls. A frame in flight is cut with no
       ``out_end``. All installed flags are cleared, so protected frames
       are lookup-killed until their SA is installed again. The core
       threshold is 0, an armed buffer injection is dropped, and no event is
       raised. Memory contents are kept but unusable. The fabric side sets
       STATUS bit 1 while it sees the core in reset, answers ERROR to COMMAND
       writes, and drops a command in progress (busy clears, EVENTS bit 3 is
       set). Other fabric registers keep their values.
   * - fabric alone
     - Fabric registers return to their reset values as read (0, except ID
       and CONFIG) and ``ahb_irq`` is 0. The staging words themselves are
       cleared at the next command accept, except those written since the
       reset. Traffic, SA contents, installed flags, the core threshold and
       an armed buffer injection are untouched. A command in progress is
       abandoned by both sides and takes effect whole or not at all. An
       install in progress leaves its SA all old, all new or not installed
       (interface document, Where requests meet). Events raised in the core
       while the fabric side is in reset are not recorded.
   * - both
     - both of the above. Either may be released first.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 14 70

   * - reset
     - minimum low
     - what it must cover (worst case)
   * - ``rst_n``
     - 32 ``clk`` cycles
     - The fabric side sees the core reset (1 ``clk`` to register it and 3
       ``hclk`` through its synchronizer, 9.4 ``clk``) and clears its request
       toggle (1 ``hclk``, 2.8 ``clk``). The core's four-stage request
       synchronizer then takes the cleared value (5 ``clk``). That is about
       18 ``clk`` in all. The event toggles, cleared at the start, reach the
       fabric side within 5 ``hclk`` while the reset level still masks them.
       Two gated clock edges pass within that time.
   * - ``ahb_hresetn``
     - 8 ``hclk`` cycles
     - The core sees the fabric reset (3 ``clk``) and clears its acknowledge
       and event toggles (1 ``clk``), 1.4 ``hclk`` together. The fabric
       side's four-stage synchronizers then take the cleared values (5
       ``hclk``). That is about 7 ``hclk`` in all. No ``hclk`` register is
       behind a clock gate.

The synchronizers themselves have no reset and keep sampling through either
reset.

When ``rst_n`` rises between two ``clk`` edges, the first start beat taken
is one sampled at the fourth edge after the rise or later. The
synchronizer's three flip-flops take three edges, and the input valid
flip-flop is held in reset until then. Start beats at the first three edges
are ignored, with the rest of their frames. The core's release reaches
STATUS bit 1 within 1 ``clk`` and 3 ``hclk`` cycles, and software waits for
that bit to clear before writing COMMAND.


Scan and test
-------------

Scan is full. All flip-flops except the three of the ``rst_n`` synchronizer
are scan flip-flops on chains. There are eight chains, none mixing clocks.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops
   * - 0 to 6
     - ``clk``
     - core flip-flops except the reset synchronizer, balanced across the
       seven chains
   * - 7
     - ``hclk``
     - fabric flip-flops

The stitch of the first placed run, on the first synthesis of the whole
block, gives 1,156 flip-flops on each ``clk`` chain and 937 on the ``hclk``
chain, so a full shift takes 1,156 cycles (11.6 us at 100 MHz).

In ``scan_mode`` the clock gates are open and the core reset comes straight
from ``rst_n``, bypassing the synchronizer, so that test controls it.
``scan_en`` selects shift. In the ``shift`` mode both clocks run at 100 MHz
(10 ns) and ``scan_en`` and ``scan_mode`` are held at 1 by case analysis in
the sign-off constraints only. The flow's constraints leave them free,
because the timer passes no clock edge through a gate whose test enable is
held at 1, and the flow must see and repair hold on the shift paths behind
the gates. A shift simulation through each chain checks the stitch.


Floorplan
---------

The outline is the die, a rectangle twice as wide (west to east) as it is
high, with the core 2.16 um inside it. It is sized a row (0.27 um) at a time
so that utilization at the floorplan is 54%, counting cells, taps and macros
over the core on the synthesized netlist with the area of scan flip-flops. The six macros cover 4,222 um2 (2 x 1,556.1, 361.2, 280.9 and
2 x 234.1). With the first estimate of 5,900 um2 of cells this gave a core of about
195 x 95.5 um in a die of about 199 x 99.5 um. The first synthesis of the
whole block has 10,583 um2 of cells and 658 um2 more for scan flip-flops,
and the floorplan stage then sizes the die at 246.78 x 123.39 um (core
242.46 x 119.07 um) for 53.90% (run record First placement). A CI script
holds the die to 2:1 and the starting utilization to 54 +/- 0.5%.

The macro row and the data path follow the data flow from west to east.

* The SCI macro sits in the north-west corner with the PN macro below it,
  both with pins facing east. East of them, past a halo, 10 um of free rows
  and a halo, the keys and hash-subkey macros sit on the north edge, pins
  facing each other across a channel of 25 um that holds the SA lookup, the
  parity checks, the install write registers and about five hold buffers
  for each SRAM input. The row ends near x = 124 um (16.7 + 14 + 33.3 + 25 +
  33.3 um from the core edge).
* The ingress and the delay-buffer write side lie along the west edge,
  south of the macros. The two delay-buffer macros sit at the middle of the
  south edge, back to back, pins facing outward, west to the write side and
  east to the read side.
* ``sectag`` and ``aes_dispatch`` lie under the macro row. The AES units,
  ``keystream``, ``ghash``, ``egress`` and ``fcs_crc32`` use the full height
  east of the macro row and end at the east edge. The 128-bit keystream and
  the S-box logic cross the block beside the delay buffer. A pipeline stage
  is allowed on any long west-to-east bus, and is counted in L.
* The AHB slave and the staging registers keep to a corner of about
  25 x 25 um under the AHB pins in the north-east.

Macros are flush with the core edge or 2 um clear of it, with halos for the
tap rows, in orientation R0 or MY only, because their pins are on M4 along
one vertical edge. Each macro pin edge faces at least 10 um of free rows.
No region is planned above 65% cell density after global placement.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``in_*``
     - 88
     - M4, M6
   * - east
     - ``out_*``
     - 72
     - M4, M6
   * - north
     - ``ahb_*``, ``hclk``
     - 89
     - M5, M7
   * - south
     - ``clk``, ``rst_n``, ``scan_*``
     - 20
     - M5, M7

Ingress pins lie on the west edge south of the SCI and PN macros, and the
AHB pins and ``hclk`` within 45 um of the north-east corner. ``clk`` is at
the middle of the south edge, with ``rst_n`` and the scan pins within 30 um
of it.

Signal nets route on M2 to M7 and the clock trees on M5 to M7. The power grid
uses M1 and M2 rails, M5 and M6 straps, M7, and M8 and M9 straps that carry
power only, with the block's supply pins on M9. The static drop is held to
2% per rail (Power grid below). That limit assumes 1.5 mW per SRAM, while
the sign-off counts each SRAM at its Liberty power on the workload, which is
higher. The ``clk`` tree is built in LVT from the south-centre pin. Each SRAM
clock pin has a buffer of its own beside the macro, driven from two levels
above the nearest leaf of the
register tree, so the SRAM clocks arrive close to those of the flip-flops
around them. ``hclk`` enters on the north edge beside the AHB slave. Flip-flops and
clock buffers are LVT, and SLVT is at most 32% of cells.


Power grid
~~~~~~~~~~

The standard cells take their supply from M1 and M2 rails on every row, tied
to M5 straps (0.12 um wide, a VSS and VDD pair every 5.4 um) and M6 straps
(0.288 um, every 5.4 um). M7 straps (0.544 um, every 10.8 um), M8 straps
(1.6 um, every 10.8 um) and M9 straps (1.6 um, every 21.6 um) bring the
supply from the block pins, which are the M9 straps. The static drop is
held to 2% of the 0.7 V supply, 14 mV, on each rail, with every instance at
its power on the sustained workload at the typical corner and every SRAM at
its Liberty power there.

.. list-table:: Supply current on the sustained workload (sign-off run signoff-2)
   :header-rows: 1

   * - load
     - macro
     - power
     - current at 0.7 V
     - size
     - current density
   * - delay buffer data and sideband
     - ``fakeregfile_64x64``
     - 6.2 mW each
     - 8.9 mA each
     - 8.36 x 28.0 um
     - 38.0 uA/um2
   * - packet numbers
     - ``fakeregfile_128x64``
     - 6.2 mW
     - 8.8 mA
     - 8.36 x 33.6 um
     - 31.4 uA/um2
   * - SCI and attributes
     - ``fakeram7_128x64``
     - 3.2 mW
     - 4.5 mA
     - 16.72 x 21.6 um
     - 12.5 uA/um2
   * - keys, hash subkey and salt
     - ``fakeram7_64x256``
     - 3.2 mW each
     - 4.5 mA each
     - 33.25 x 46.8 um
     - 2.9 uA/um2
   * - standard cells
     -
     - 43.2 mW
     - 61.7 mA
     - 24,650 um2
     - 2.5 uA/um2

An SRAM draws up to 15 times the current density of the logic around it,
and its supply pins are M4 bars across the macro, 0.096 um wide, one for
each net every 1.536 um in ``fakeregfile_64x64`` and every 0.768 um in the
others. Each SRAM therefore has a grid of its own: M5 straps (0.12 um) tied
to every M4 bar they cross, M6 straps (0.288 um) across them, and M7 straps
(0.544 um) that reach the M8 straps above. The M7 straps are the macro's
own because the core's 10.8 um M7 pitch can miss an 8.36 um macro. The core
grid keeps 2 um clear of a macro's pin edge and 0.5 um clear of its other
edges, and the macro's straps stay 1 um inside the pin edge, so that the M4
signal pins can be reached on M4 and through M5.

The straps are sized for the delay-buffer macro, which has the highest
current density J. A strap of width w on a layer of sheet resistance Rs that
collects the current of a band p wide and is fed at both ends, L apart,
drops J p L\ :sup:`2` Rs / (8 w) at its middle. The sheet resistances are
the kit's: 0.487 (M4), 0.463 (M5), 0.380 (M6) and 0.401 (M7) ohm per square.

.. list-table:: Drop in the delay-buffer macro's grid
   :header-rows: 1

   * - layer
     - width
     - band p
     - fed from
     - span L
     - drop
   * - M4 bar
     - 0.096 um
     - 1.536 um
     - M5
     - 2.16 um
     - 0.17 mV
   * - M5
     - 0.12 um
     - 2.16 um
     - M6
     - 2.16 um
     - 0.18 mV
   * - M6
     - 0.288 um
     - 2.16 um
     - M7
     - 5.4 um
     - 0.39 mV
   * - M7
     - 0.544 um
     - 4.18 um
     - M8
     - 9.2 um
     - 1.24 mV

M7 and M8 decide the design. With M8 straps at the M9 pitch of 21.6 um,
two M7 pairs over the 8.36 um macro would drop 5.9 mV and one pair
11.7 mV. M8 carries power only, so its straps are placed every 10.8 um at
no cost in routing tracks, which leaves 9.2 um between the edges of one
net's straps. Two M7 pairs, 5.4 um apart, then drop 1.2 mV. M5 and M6 at a
2.16 um pitch hold the layers below M7 to 0.74 mV together. The macro's
grid drops 2.0 mV (0.28%) below the M8 straps, which leaves 12 mV for M8,
M9 and the cell rails.

The PN and SCI macros take the same pitches, for estimates of 1.6 and
0.8 mV. The keys and hash-subkey macros draw a thirteenth of the delay
buffer's current density and take 2.5 times the pitches (M5 and M6 5.4 um,
M7 13.5 um), for an estimate of 1.0 mV, which leaves more routing tracks
free over their 3,112 um2.

Static analysis of the whole grid, with every instance at its workload
power and each net fed at its M9 block pins, gives 1.04% (VDD) and 1.03%
(VSS) at the delay-buffer macro ``u_buffer_side.u_macro`` and at most 1.02%
on the cell rails beside the delay-buffer macros (run record SRAM power
grid).


RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6d55ac1, the RTL of the first whole sign-off
run (run record First whole sign-off run). The floorplan stage measured on
its synthesized netlist a die of 246.78 x 123.39 um, a core of 242.46 x
119.07 um and a utilization of 53.90% at the floorplan (cells with the area
of scan flip-flops, taps and the six macros over the core). The die area
is held to at most 30,451 um2, the area of that outline. A later change
to the RTL needs a reason from a report, a review or a failing test,
recorded in a run record with the change.

The floorplan stage sizes the die from the synthesized area at 54%
utilization, so a change in synthesis alone can move the outline within
that bound. The synthesis that keeps register arrays and state encodings
as the RTL has them (run record RTL equivalence of the synthesized netlist)
gives 85,940 cells in place of 87,331 and a die of 245.70 x 122.85 um
(30,184 um2), with a core of 241.38 x 118.53 um and 54.08% utilization. The
RTL is unchanged.

Reads past an array's last word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register arrays below have fewer words than their index can address.
Synthesis ties a read past the last word to 0, as the sign-off's rtl check
reads it (run record RTL equivalence of the synthesized netlist).
No other net that is read may be left undriven. The flow lists every
undriven net of the synthesis before they are tied to 0, and stops on a
read one outside this table.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - array
     - words
     - index bits
   * - ``u_aes_dispatch.timer``
     - 3
     - 2
   * - ``u_aes_dispatch.job_index``
     - 3
     - 2
   * - ``u_aes_dispatch.job_slot_held``
     - 3
     - 2
   * - ``u_aes_dispatch.done_slot``
     - 3
     - 2
   * - ``u_ingress.line``
     - 28
     - 5
   * - ``u_ingress.queue_data``
     - 5
     - 3
   * - ``u_ingress.queue_count``
     - 5
     - 3
   * - ``u_ingress.queue_last``
     - 5
     - 3
   * - ``u_keystream.store``
     - 7
     - 3

Size
----

The planned size is stated as measured at ``AES_UNITS`` = 3, the smallest
setting, where the whole block synthesizes to about 87,000 cells. The first
synthesis of the whole block (the flow's synthesis stage, table S-box,
macros as black boxes, before scan) has 87,331 cells, 9,032 of them
flip-flops (run record First whole-block synthesis). The sign-off limits
set the planned size at 100,000 cells, and the synthesized netlist may hold
at most 1.5 times that, 150,000 cells.

The first estimate was about 50,000 placed cells. The unit table adds to
about 53,200 cells with three units (64,200 with four), about 4,500 of them
flip-flops, and placement was expected to add hold buffers at the SRAM
inputs (about 3,000), hold buffers on shift paths (about 1,250), the clock
tree and repair, for about 59,000 placed cells. That size cannot be reached
without cutting function. An AES unit has 12,430 cells, and the keystream
store, ingress, egress, SA table, AHB slave and command crossing account for
most of the rest of the growth. No function is cut and no cell is added for
the size.

Placement with scan flip-flops and repair gives 91,610 cells (run record
First placement), and the clock tree with its hold repair about 102,100
before routing.


Budgets
-------

Port budgets count from the mean clock arrival at the registers. Each output
is driven straight from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 18 12 16 16 38

   * - ports
     - mode
     - period
     - outside
     - inside (period less outside and 27 ps uncertainty)
   * - ``in_*``
     - func
     - 889 ps
     - 400 ps
     - 462 ps to the input flip-flops
   * - ``out_*``
     - func
     - 889 ps
     - 445 ps
     - 417 ps from the output flip-flops
   * - ``ahb_*``
     - func
     - 2,500 ps
     - 1,250 ps each way
     - 1,223 ps each way
   * - ``scan_*``, chains 0 to 6
     - func
     - 889 ps
     - 267 ps each way (30%)
     - 595 ps each way
   * - ``scan_*``, chain 7
     - func
     - 2,500 ps
     - 750 ps each way (30%)
     - 1,723 ps each way
   * - ``scan_*``
     - shift
     - 10,000 ps
     - 3,000 ps each way (30%)
     - 6,973 ps each way
   * - ``in_*``
     - shift
     - 10,000 ps
     - 4,500 ps (45%)
     - 5,473 ps
   * - ``out_*``, ``ahb_*``
     - shift
     - 10,000 ps
     - 5,000 ps each way (50%)
     - 4,973 ps each way

``rst_n`` is asynchronous. In ``func`` it reaches only the synchronizer and
is bounded to one core period (889 ps). In ``shift`` it reaches the reset of
every core register directly and is bounded to 7,000 ps. Neither mode checks
hold on it. Hold is checked at FF with 8 ps of uncertainty, in both modes.

The SRAM models have a typical timing view only, with a hold time of 50 ps
at every input, which the sign-off reads at every corner. The kit's
flip-flops need up to 1.39 times their typical hold time at the slow corner
(49.9 ps typical and 69.2 ps at SS for the largest entry of DFFHQNx1), so
the hold time of a macro may be 20 ps above its model there. The flow's
hold repair therefore times the data, address and enable inputs of every
SRAM with 28 ps of hold uncertainty, 20 ps above the sign-off's 8 ps, while
the sign-off checks the model's 50 ps with 8 ps.
