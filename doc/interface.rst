msec_tx interface
=================

msec_tx takes frames from the port scheduler on its west edge and hands
them to the MAC on its east edge L cycles later. Software reaches it through
an AHB-Lite slave on ``hclk`` at its north edge. What is seen at its ports
and registers is given here, fully enough to verify the block. The latency
derivation and the reset lengths are in the specification.

Cycle numbers count rising ``clk`` edges. A beat is presented at edge t when
``in_valid`` is sampled 1 at t, and an egress beat leaves at edge t when
``out_valid`` is seen 1 at t. L is the fixed latency stated in the
specification and read from CONFIG.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 8 52

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - north
     - fabric reset, active low, asserted and released on ``hclk`` edges
   * - ``in_valid``
     - in
     - 1
     - clk
     - west
     - beat valid, no backpressure
   * - ``in_start``
     - in
     - 1
     - clk
     - west
     - first beat of a frame
   * - ``in_end``
     - in
     - 1
     - clk
     - west
     - last beat of a frame
   * - ``in_bytes``
     - in
     - 4
     - clk
     - west
     - valid bytes in the end beat, 1 to 8; any value on other beats,
       ignored there
   * - ``in_error``
     - in
     - 1
     - clk
     - west
     - frame error, read with the end beat only
   * - ``in_data``
     - in
     - 64
     - clk
     - west
     - frame bytes, first byte on the wire in bits 7:0
   * - ``in_desc``
     - in
     - 16
     - clk
     - west
     - read with the start beat, bits 5:0 SA index, bit 6 protect (1) or
       bypass (0), bits 15:7 reserved and ignored. A bypass frame does no
       lookup, so it changes no PN and raises no threshold or lookup parity
       event.
   * - ``out_valid``
     - out
     - 1
     - clk
     - east
     - beat valid
   * - ``out_start``, ``out_end``
     - out
     - 1 each
     - clk
     - east
     - first and last beat of a frame, 0 while ``out_valid`` is 0
   * - ``out_bytes``
     - out
     - 4
     - clk
     - east
     - valid bytes in the end beat (8 on other beats, 0 while
       ``out_valid`` is 0)
   * - ``out_error``
     - out
     - 1
     - clk
     - east
     - 1 on the end beat of a killed frame, else 0
   * - ``out_data``
     - out
     - 64
     - clk
     - east
     - frame bytes, first byte in bits 7:0. Bytes beyond ``out_bytes`` in
       the end beat are 0, and the whole bus is 0 while ``out_valid`` is 0.
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - north
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - north
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - north
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - north
     - write (1) or read (0)
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - north
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - north
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - north
     - previous transfer complete
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - north
     - transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - north
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - north
     - read data
   * - ``ahb_irq``
     - out
     - 1
     - hclk
     - north
     - interrupt, level
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - test mode, clock gates open and core reset straight from ``rst_n``
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - chain outputs, chains 0 to 6 on ``clk``, chain 7 on ``hclk``

Each output is driven straight from a flip-flop. The flow stitches the scan
chains. In the RTL, ``scan_in`` and ``scan_en`` drive nothing and
``scan_out`` is 0.


Frame formats
-------------

An ingress frame has N bytes (24 <= N <= 9,216) without FCS. They are DA
(6 bytes), SA (6 bytes) and the user bytes. It comes in beats of 8 bytes, and its end
beat carries ``in_bytes`` = N - 8 (beats - 1).

.. list-table:: Output frames
   :header-rows: 1
   :widths: 20 60 20

   * - frame
     - bytes
     - length
   * - protected (``in_desc`` bit 6 = 1)
     - DA, SA, SecTAG (16), secure data (frame bytes 12 to N - 1, encrypted),
       ICV (16), FCS (4)
     - N + 36
   * - bypass (``in_desc`` bit 6 = 0)
     - the N frame bytes unchanged, FCS (4)
     - N + 4

.. list-table:: SecTAG (IEEE Std 802.1AE, Clause 9)
   :header-rows: 1

   * - bytes
     - content
   * - 0, 1
     - 0x88, 0xE5
   * - 2
     - TCI and AN, 0x2C OR AN (V 0, ES 0, SC 1, SCB 0, E 1, C 1)
   * - 3
     - SL, N - 12 when N - 12 < 48, else 0
   * - 4 to 7
     - PN bits 31:0, most significant byte first
   * - 8 to 15
     - SCI bytes 0 to 7

The cipher suite is GCM-AES-XPN-256 (IEEE Std 802.1AE, Clause 14), with GCM
as in NIST SP 800-38D, Sections 6 and 7.

* IV (12 bytes) = salt XOR (SSCI bytes 0 to 3, then PN as 8 bytes, most
  significant first).
* J0 = IV followed by 0x00000001. Data block i (i = 1, 2, ...) is encrypted
  with E(K, IV followed by the 32-bit big-endian value i + 1).
* The AAD is DA, SA and the SecTAG, 28 bytes. The plaintext is frame bytes 12
  to N - 1.
* ICV = GHASH_H(AAD, C) XOR E(K, J0), with the usual length block (AAD and
  ciphertext lengths in bits, 64 bits each, big-endian).
* H = E(K, 0^128) is installed by software, not computed in the block.

The FCS is the CRC-32 of IEEE Std 802.3, Clause 3.2.9, over every output byte
before it (DA to the ICV, or DA to the last frame byte for bypass), sent as
that clause sends it. The kill rules of the specification say which bytes
change for a killed frame.


Scheduler contract
------------------

The port scheduler must keep to these rules. Beats are counted from the
frame's start beat at edge t0.

* Within a frame, at most two beats come in any five consecutive cycles.
* Beat m of a frame comes no later than t0 + floor(72 m / 25), which is the
  line rate.
* The next frame's start beat comes no earlier than t0 plus the frame's line
  time, (N + 56) x 0.32 ns for a protected frame and (N + 24) x 0.32 ns for a
  bypass frame (0.36 cycles a byte at 1.125 GHz). The instants are accumulated exactly, in fractions, and each
  start comes at the first edge at or after its instant (a token-bucket
  scheduler).
* While ``in_valid`` is 0 the other ingress signals carry no meaning.

These rules leave at least 20 cycles between a protected frame's end beat
and the next start beat.


Output timing
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - egress beat
     - content
     - leaves at
   * - 0, every frame
     - ingress beat 0 (DA, SA bytes 0 and 1)
     - t0 + L
   * - bypass beat k
     - ingress beat k
     - t_k + L
   * - protected beat 1
     - frame bytes 8 to 11, SecTAG bytes 0 to 3
     - t0 + L + 1
   * - protected beat 2
     - SecTAG bytes 4 to 11
     - t0 + L + 5
   * - protected beat 3
     - SecTAG bytes 12 to 15, ciphertext of frame bytes 12 to 15
     - t0 + L + 6
   * - protected beat b >= 4
     - ciphertext of ingress beat b - 2
     - t_(b-2) + L + 5

In a protected frame the ICV follows the last data byte directly, then the
FCS. In a bypass frame the FCS follows the last frame byte. They fill the end
beat, and the bytes left over leave in later beats, each in the earliest
cycle that carries no frame beat and keeps the egress to at most two beats
in any five consecutive cycles. ``out_valid`` is 0 in every other
cycle.


Registers
---------

The slave decodes 12-bit byte addresses of 32-bit registers. It takes only
word transfers (``ahb_hsize`` = 2, address bits 1:0 = 0). ERROR responses
take two cycles (AMBA 3 AHB-Lite Protocol Specification, Chapter 5). Any
other size or alignment, at any address and COMMAND included, gets the
two-cycle ERROR with no wait state and has no effect. Unmapped addresses
answer OKAY, read 0 and ignore writes. Bits that a register does not define
read 0, and writes to them are ignored. IDLE and BUSY transfers get OKAY and
have no effect.

Reads and writes have no wait states, except word writes to COMMAND, which
take one. The slave checks the op in the write data before it answers, and
its response comes from flip-flops. A refused COMMAND write therefore
answers with one wait state and then the two-cycle ERROR. A read returns
the value after any write in the data phase just before it.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 60

   * - address
     - name
     - access
     - content
   * - 0x000
     - ID
     - RO
     - 0x4D534543
   * - 0x004
     - CONFIG
     - RO
     - bits 3:0 AES_UNITS, bits 15:8 L, bits 22:16 number of SAs (64)
   * - 0x008
     - STATUS
     - RO
     - bit 0 busy (a command is in progress), bit 1 core_reset (the core
       side is seen in reset)
   * - 0x00C
     - EVENTS
     - W1C
     - bit 0 threshold (a frame at the threshold or at a reminder PN past
       it), bit 1 lookup parity error, bit 2 buffer parity error, bit 3
       command lost to a reset
   * - 0x010
     - IRQ_ENABLE
     - RW
     - the bits of EVENTS
   * - 0x014
     - COMMAND
     - WO, read 0
     - bits 2:0 op, bits 13:8 SA index. Op 1 install SA, 2 read PN of SA,
       3 arm buffer injection, 4 load PN threshold. Other ops get ERROR.
   * - 0x018
     - THRESHOLD_SA
     - RO
     - bits 5:0 SA of the frame that raised the latest threshold event
   * - 0x01C
     - ERROR_SA
     - RO
     - bits 5:0 SA of the latest lookup parity event
   * - 0x020
     - THRESHOLD_LO
     - RW
     - staging for op 4, bits 31:0
   * - 0x024
     - THRESHOLD_HI
     - RW
     - staging for op 4, bits 63:32
   * - 0x028
     - INJECT
     - RW
     - bits 5:0 invert the parity of the next install's key word (0),
       hash-subkey word (1), SCI word (2), attribute word (3), PN number word
       (4), PN parity word (5), lane 0's bit. Bits 9:8 arm the buffer data
       word (8) or sideband word (9) for op 3. Bits 26:16 beat index for op
       3. Bits 5:0 clear when an install command is accepted, bits 9:8 when
       an op-3 command is accepted.
   * - 0x030
     - PN_READ_LO
     - RO
     - result of op 2, bits 31:0 (the stored next PN of an installed SA,
       even with a parity fault, and 0 if the SA is not installed)
   * - 0x034
     - PN_READ_HI
     - RO
     - result of op 2, bits 63:32
   * - 0x040 to 0x05C
     - KEY0 to KEY7
     - WO, read 0
     - key bytes, KEYi bits 8j + 7:8j = key byte 4i + j
   * - 0x060 to 0x06C
     - HASH0 to HASH3
     - WO, read 0
     - H bytes, same order
   * - 0x070 to 0x078
     - SALT0 to SALT2
     - WO, read 0
     - salt bytes, same order
   * - 0x080 to 0x084
     - SCI0, SCI1
     - RW
     - SCI bytes, same order
   * - 0x088
     - SSCI
     - RW
     - SSCI bytes, same order
   * - 0x08C
     - ATTR
     - RW
     - bits 1:0 AN
   * - 0x090
     - PN_LO
     - RW
     - initial next PN, bits 31:0
   * - 0x094
     - PN_HI
     - RW
     - initial next PN, bits 63:32

Writes to read-only registers are ignored with OKAY. Registers reset to 0,
except ID and CONFIG.

**Commands.** An accepted COMMAND write sets busy, and busy clears when the
core's acknowledge has been seen. Busy clears within 24 ``hclk`` cycles
after the COMMAND write, unless a reset meets the command. PN_READ_LO and
PN_READ_HI take the result of op 2 in the same cycle. While busy is set,
writes to COMMAND and to the staging registers (0x020 to 0x028, 0x040 to
0x078 and 0x080 to 0x094) get ERROR and have no effect. While STATUS bit 1
is set, COMMAND writes get ERROR. The staging registers keep their values
after a command.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - op
     - effect in the core
   * - 1
     - Clears the installed flag of SA i, writes its words with fresh parity
       (the parity bits selected by INJECT bits 5:0 inverted, as listed in
       the specification) and sets the flag again.
   * - 2
     - Reads the next PN of SA i into PN_READ_HI and PN_READ_LO, after the
       write-back of every frame looked up before the read.
   * - 3
     - Arms the buffer injection. The next frame whose start beat is taken
       after the core has accepted the command gets the selected parity bit
       inverted on its beat number INJECT[26:16] (0 is the start beat) as it
       is written into the delay buffer. If the frame is shorter, nothing is
       planted and the arm is dropped.
   * - 4
     - The core threshold takes THRESHOLD_HI:THRESHOLD_LO, at a time when no
       frame is between its lookup and its PN write-back.

**Events and interrupt.** The core raises the events listed under the kill
rules of the specification. They reach EVENTS, together with THRESHOLD_SA
or ERROR_SA, within 9 ``hclk`` cycles after the frame's start beat (bits 0
and 1) or after its last egress beat (bit 2). With the threshold T loaded
by op 4, a frame that is not lookup-killed sets EVENTS bit 0 when T is not
0 and its PN equals T, or is above T with bits 15:0 all 0 (a reminder PN).
A threshold of 0 raises no event. EVENTS bit 3 is set when a command is
dropped because the core side was seen in reset. ``ahb_irq`` is the OR of
EVENTS AND IRQ_ENABLE, registered in the same cycle as those two registers,
so it changes with them.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - install of SA i against frames on SA i
     - The install writes only while no frame is between its lookup and its
       PN write-back, so a frame never sees a mix of old and new words. A
       frame looked up before the installed flag is cleared sees the old SA
       and writes back its PN before the install writes. A frame looked up
       while the flag is clear is lookup-killed as not installed, with no
       event. A frame looked up after the flag is set sees the new SA. Frames
       whose start beat comes before the COMMAND write see the old SA, and
       frames whose start beat comes after busy is seen clear see the new
       SA. Frames in between may see the old SA, be killed, or see the new
       SA.
   * - install of SA i against frames on other SAs
     - no effect on them
   * - two frames on one SA
     - PNs advance in start-beat order. Protected start beats are at least
       28 cycles apart, more than a lookup and its write-back take, so each
       lookup sees the previous frame's write-back.
   * - PN read against PN advance on SA i
     - The read waits until no frame is between its lookup and its PN
       write-back, so it returns the next PN after the write-back of every
       frame looked up before it. Frames looked up after it are not
       counted. Frames whose start beat comes before the COMMAND write are
       counted, and frames whose start beat comes after busy is seen clear
       are not. Frames in between may be counted or not.
   * - threshold load against frames
     - Frames looked up after the load compare with the new threshold, and
       none is in flight during it. Frames whose start beat comes before the
       COMMAND write compare with the old threshold, and frames whose start
       beat comes after busy is seen clear compare with the new one. Frames
       in between may do either. An SA whose PN is already above the new
       threshold raises its first event at its next reminder PN, within
       65,536 frames. Loading 0 stops every threshold event.
   * - EVENTS clear against a new event of the same bit
     - In the same ``hclk`` cycle the bit stays set. The SA register holds
       the new event's SA.
   * - EVENTS bit 0 clear against later frames of an SA past the threshold
     - The bit stays clear until a frame of any SA meets the rule again.
       The same SA sets it again at its next reminder PN, the next multiple
       of 65,536 above the PN of its last event.
   * - two events of one kind
     - THRESHOLD_SA and ERROR_SA hold the latest. Threshold events on
       consecutive protected frames, 28 cycles apart, each reach EVENTS and
       THRESHOLD_SA in turn.
   * - INJECT against an install
     - INJECT cannot change while busy (ERROR). Bits 5:0 written before
       the COMMAND write apply to that install, and clear when it is
       accepted.
   * - op 3 against frames in flight
     - The arm applies to the next frame whose start beat is taken after
       the core accepted it, protected or bypass. Frames already started are
       not affected, and a frame in flight keeps the injection of the arm
       that its start beat took. A new op 3 replaces only an arm that is
       still pending.
   * - a second COMMAND while busy
     - ERROR, no effect. One command is in progress at a time.
   * - core reset against a command
     - A command whose acknowledge reaches the fabric side before the reset
       does has finished, and EVENTS bit 3 stays clear. Otherwise the
       command is dropped, busy clears and EVENTS bit 3 is set. An
       interrupted install leaves the SA not installed, as every SA is after
       a core reset.
   * - fabric reset against a command
     - Both sides abandon it, and busy reads 0 after the reset. The command
       takes effect whole, as written before the COMMAND write, or not at
       all. An install leaves the SA in one of three states, never mixed:
       all old if the core had not yet seen the request, all new if the
       install had completed, or not installed (its frames killed) if the
       core had started it. Op 3 arms the injection or leaves a pending arm
       as it was, and op 4 loads the new threshold or keeps the old one. A
       PN read changes nothing, and PN_READ_LO and PN_READ_HI read 0.
   * - either reset against the handshake
     - No command is replayed or invented after either reset.

The synchronizer delays and the reset behaviour that give these outcomes are
in the specification.


After a reset
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - port
     - first transfer taken
   * - ingress, after ``rst_n``
     - the first start beat at or after the edge stated in the
       specification (Resets). Beats before it are ignored.
   * - egress, after ``rst_n``
     - ``out_valid`` stays 0 until the first frame taken leaves L cycles
       after its start beat.
   * - AHB, after ``ahb_hresetn``
     - a transfer whose address phase is in the first ``hclk`` cycle after
       ``ahb_hresetn`` is seen high, with a normal response
   * - COMMAND, after ``rst_n``
     - the first write after STATUS bit 1 reads 0

No port accepts a transfer while the logic behind it is in reset. When
``rst_n`` falls between two ``clk`` edges, the egress flip-flops are cleared
at the fourth edge after the fall, so a frame in flight is cut there with no
``out_end``. While the core is in reset, ``out_valid`` is 0, ingress beats
are ignored and COMMAND writes get ERROR. While ``ahb_hresetn`` is low, the slave holds
``ahb_hreadyout`` at 1 and takes no transfer (AMBA 3 AHB-Lite Protocol
Specification, Chapter 7).
