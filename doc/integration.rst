msec_tx integration notes
=========================

msec_tx is hardened once as a flat ASAP7 block and placed 48 times in the
switch, once for each 25GbE port, between the port scheduler on its west
edge and the MAC on its east edge. Its fabric slave joins the switch's
AHB-Lite fabric on the north edge. Every frame leaves the block a fixed
30 ``clk`` cycles after it enters.

The layout described here is release 1.1's, that of run rel13 (run record
Release 1.1 build and sign-off), a build from a clean checkout of commit
08e332b with ``make views``, followed by ``make signoff`` in the same build
folder at a commit with the same flow inputs. Its sign-off gives SIGNOFF
PASS. Release 1.1's die is larger than release 1.0's (245.70 x 122.85 um),
so its LEF and pin positions differ from release 1.0's.

Measured figures come from that run's final database, through ``make
integration``, which writes the clock insertion delays, the outline, the
pins and the obstructions to build/flow/integration.rpt, or from that run's
sign-off report where the text says so.


Latency
-------

L = 30 ``clk`` cycles from a frame's first beat in to its first beat out,
protected or bypass, the same for every frame. Each later beat that carries
ingress data leaves a fixed time after its ingress beat (L + 5 in a
protected frame, L in a bypass frame). The upstream timestamp unit applies
L as a constant correction. CONFIG bits 15:8 read L. The sustained workload
of rel13 measured 30 cycles on each of its 66 frames, from 60 bytes to
9,000 bytes and above, with a spread of 0.


Outline and pins
----------------

The die is 246.24 x 123.12 um (30,317 um2), with the core 2.16 um inside it
(241.92 x 118.80 um). All signal pins lie on the die edge. Positions below
are pin centres for orientation R0, measured along the edge from the
south-west corner.

.. list-table:: Signal pins of rel13
   :header-rows: 1
   :widths: 10 30 8 12 40

   * - edge
     - ports
     - pins
     - layers
     - position (um)
   * - west
     - ``in_*``
     - 88
     - M4, M6
     - y = 10.19 to 63.08
   * - north
     - ``ahb_*``, ``hclk``
     - 89
     - M5
     - x = 201.32 to 242.80, ``hclk`` at 238.48
   * - east
     - ``out_*``
     - 72
     - M4
     - y = 6.49 to 37.16
   * - south
     - ``scan_*``, ``rst_n``
     - 19
     - M5, M7
     - x = 93.32 to 152.94, ``rst_n`` at 96.66 on M7
   * - south
     - ``clk``
     - 1
     - M5
     - x = 122.70

The supplies enter on M9. VDD has 11 vertical stripes and VSS 12, each
1.6 um wide and running from y = 2.15 to 120.97 um, at a pitch of 21.6 um
for each net. The VSS stripes span x = 5.36 to 244.56 um and the VDD stripes
x = 7.76 to 225.36 um, and the top connects its grid to them. Below them the
block's horizontal M8 straps lie every 10.8 um for each net, and each SRAM
has M5, M6 and M7 straps of its own up to M8, as the specification (Power
grid) describes. Inside the block signals use M2 to M7, and M8 and M9 carry
power only. The abstract obstructs M1 to M9 and the threshold-voltage layers
over the whole outline, so the top places nothing over the block and routes
no wire across it.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - clock
     - func
     - shift
     - pin
   * - ``clk``
     - 1.125 GHz (889 ps)
     - 100 MHz
     - south edge, at the middle
   * - ``hclk``
     - 400 MHz (2.5 ns), asynchronous to ``clk``
     - 100 MHz
     - north edge, beside the AHB pins

The insertion delay below runs from the clock pin to the clock pins of the
flip-flops and SRAM macros, on the final database with extracted
parasitics, one corner at a time, in the ``func`` constraints without
their OCV derates. Each clock pin is driven by a BUFx4, as the sign-off
constraints assume. The SRAM clock pins of ``clk`` (nine on six macros)
have buffers of their own at the macros, fed from the register tree.

.. list-table:: Clock insertion delay in rel13 (ps, least to greatest, mean in parentheses)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - clock
     - sinks
     - SS
     - TT
     - FF
   * - ``clk``
     - 8,095 flip-flops
     - 236.5 to 299.2 (272.6)
     - 175.6 to 224.3 (202.7)
     - 140.3 to 181.6 (162.5)
   * - ``clk``
     - 9 SRAM clock pins
     - 261.4 to 288.4 (280.3)
     - 195.8 to 216.5 (210.2)
     - 158.1 to 174.9 (169.8)
   * - ``hclk``
     - 960 flip-flops
     - 219.9 to 243.8 (234.4)
     - 167.7 to 187.8 (179.0)
     - 138.0 to 156.2 (147.5)

Port budgets count from the mean clock arrival at the block's registers.
The top's tree must therefore reach the block's clock pin the mean
insertion delay ahead of the top's own flip-flops on the ports, so that
both see the edge at the same time. The ``clk`` port registers have a mean
arrival of 267.6 ps at SS, and none is more than 20.7 ps from it in
rel13 (the sign-off allows 44.45 ps).


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - reset
     - minimum low
     - behaviour
   * - ``rst_n``
     - 32 ``clk`` cycles, with ``hclk`` running
     - active low, asynchronous at the pin. Three flip-flops on ``clk``
       synchronize its assertion and release. The first start beat taken
       is the one at the fourth ``clk`` edge after the release or later.
   * - ``ahb_hresetn``
     - 8 ``hclk`` cycles, with ``clk`` running
     - active low, asserted and released on ``hclk`` rising edges, timed as
       an AHB input. A transfer in the first ``hclk`` cycle after the
       release is taken.

Either reset may be applied alone, at any time, and either may be released
first. The lengths cover the other clock's synchronizer and one handshake
of the command crossing, as derived in the specification (Resets), which
also states what each reset does. Software waits for STATUS bit 1 to read 0
before it writes COMMAND after ``rst_n``. In ``scan_mode`` the core reset
comes straight from ``rst_n``, past its synchronizer.

After ``ahb_hresetn``, software repeats every command that it had not seen
finish. The block keeps no record of a core reset once STATUS bit 1 clears.
The system that drives ``rst_n`` tells software, which then installs every
SA and loads the threshold again.


Port budgets
------------

The budgets are those of the specification (Budgets) and of the sign-off
constraints. Each input is driven by a BUFx4 and each output loaded with
4 fF. Every output is driven straight from a flip-flop. The clock
uncertainty is 27 ps for setup and 8 ps for hold.

.. list-table:: Delay outside the block
   :header-rows: 1
   :widths: 30 12 18 40

   * - ports
     - mode
     - clock
     - outside the block, each way
   * - ``in_*``
     - func
     - ``clk``, 889 ps
     - input delay at most 400 ps
   * - ``out_*``
     - func
     - ``clk``, 889 ps
     - output delay at most 445 ps
   * - ``ahb_*``
     - func
     - ``hclk``, 2.5 ns
     - 1,250 ps
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - func
     - ``clk``, 889 ps
     - 267 ps (30%)
   * - ``scan_in[7]``, ``scan_out[7]``
     - func
     - ``hclk``, 2.5 ns
     - 750 ps (30%)
   * - ``scan_*``
     - shift
     - the chain's clock, 10 ns
     - 3,000 ps (30%)
   * - ``in_*``
     - shift
     - ``clk``, 10 ns
     - 4,500 ps (45%)
   * - ``out_*``, ``ahb_*``
     - shift
     - ``clk`` or ``hclk``, 10 ns
     - 5,000 ps (50%)
   * - ``rst_n``
     - func, shift
     - none
     - reaches its synchronizer within 889 ps (func), or every core
       register within 7,000 ps (shift), with no hold check

``scan_mode`` and ``scan_en`` are held at 0 in ``func`` and at 1 in
``shift``.


Scan
----

Scan is full. Every flip-flop except the three of the ``rst_n`` synchronizer
is on one of eight chains, and no chain mixes clocks. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``.

.. list-table:: Chains of rel13
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
   * - 0 to 6
     - ``clk``
     - 1,156
   * - 7
     - ``hclk``
     - 960

``scan_mode`` opens every clock gate and takes the core reset from
``rst_n``. ``scan_en`` selects shift. A full load takes 1,156 shift cycles
(11.56 us at 100 MHz). The order of each chain is listed by the flow's
placement stage in build/flow/scan_chains.rpt.


Power and supply drop
---------------------

On the sustained workload at TT in ``func``, rel13 gives 70.0 mW. The
six SRAMs account for 28.0 mW of it and the clock tree for 9.6 mW. Each SRAM
is counted at its Liberty power on the workload, 3.2 to 6.2 mW. The SRAM
Liberty is typical-only, so the SRAM power is an estimate.

.. list-table:: Static drop in rel13, every instance at its workload power
   :header-rows: 1

   * - rail
     - worst
     - at
     - delay-buffer macro ``u_buffer_side.u_macro``
   * - VDD
     - 1.16% (8.15 mV)
     - ``clkbuf_memory_1``, the clock buffer of ``u_buffer_side.u_macro``
       just east of it (134.03, 27.81 um)
     - 1.04%
   * - VSS
     - 1.18% (8.25 mV)
     - ``clkbuf_memory_1`` (134.03, 28.08 um)
     - 1.03%

The specification's limit is 2% per rail. Every SRAM counts above the
1.5 mW that the limit assumes, and the other five macros drop at most
0.88%. The drop is computed with ideal supplies at the block's M9 pins
(11 of VDD and 12 of VSS), so the top's own drop to those pins adds to
it. The SRAM power is an estimate, and so is the drop.


Hand-off
--------

``make views`` builds every stage that is out of date and writes the views
below into build/flow/. ``make integration`` then writes the figures of
this document. The README lists the other targets.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - view
     - file
     - content
   * - GDS
     - final.gds
     - the routed block, top cell ``msec_tx``. The kit has no layout for
       the SRAM macros, so their four cells are empty, to be filled with
       the macro layouts at the top.
   * - LEF
     - msec_tx.lef
     - outline, pins and obstructions (class BLOCK)
   * - Liberty
     - msec_tx_ss.lib, msec_tx_tt.lib, msec_tx_ff.lib
     - timing model of the routed block at SS (0.63 V, 100 C), TT and FF,
       in the ``func`` constraints, one corner a session
   * - netlist
     - final.v, final_pg.v
     - the final Verilog netlist with scan chains stitched, without and
       with supply connections, fill and taps left out
   * - SPEF
     - final_ss.spef, final_tt.spef, final_ff.spef
     - parasitics of the routed block. The kit has one extraction rule
       set, so the three files are one extraction.
   * - SDC
     - msec_tx.func.sdc, msec_tx.shift.sdc
     - the sign-off constraints of each mode, as they are

Figures in the Liberty on SRAM paths rest on the macros' typical-only models
and are estimates.


Scheduler contract
------------------

The port scheduler sends no more than two beats of a frame in any five
cycles, sends each beat no later than the line rate allows, and starts the
next frame no sooner than the previous frame's line time after its start, so
the block needs no backpressure. The exact rules and the output timing are
in the interface document (Scheduler contract, Output timing).


Installing an SA
----------------

1. Read STATUS and wait until busy (bit 0) and core_reset (bit 1) are both 0.
2. Write the staging words KEY0 to KEY7, HASH0 to HASH3 (H = E(K, 0^128),
   computed by software), SALT0 to SALT2, SCI0 and SCI1, SSCI, ATTR, PN_LO
   and PN_HI.
3. Write INJECT with 0 and clear EVENTS bit 3 (write EVENTS with 0x8).
4. Write COMMAND with op 1 in bits 2:0 and the SA index in bits 13:8.
5. Poll STATUS until busy is 0, then read EVENTS. Bit 3 set means a core
   reset dropped the command, which must then be repeated.

The threshold is loaded the same way with THRESHOLD_LO, THRESHOLD_HI and
op 4, and a PN is read with op 2 followed by PN_READ_LO and PN_READ_HI.


Threshold event
---------------

The threshold T warns software that an SA must be rekeyed before its PN
reaches 2^64 - 1, after which its frames are killed. T is chosen so that
the PNs left above it last for the rekey at the port's highest frame rate,
one 24-byte protected frame every 28.8 cycles (39.1 million frames a
second). A frame raises the event at T, and again past T at every PN whose
low 16 bits are 0 (a reminder). The rule is given in the interface document
(Registers).

1. Load T with op 4 after every core reset, and enable the interrupt with
   IRQ_ENABLE bit 0. A threshold of 0, the reset value, raises no event.
2. On ``ahb_irq``, read EVENTS. If bit 0 is set, read THRESHOLD_SA for the
   SA, then write EVENTS with bit 0 set to clear it. The SA may go on
   sending, and its later frames do not set the bit again before its next
   reminder.
3. Rekey the SA. Install the next key in a free SA index with a first PN
   below T, switch the scheduler's descriptors to that index, and stop
   using the old one. An install over the same index is also possible,
   with the outcomes for frames in flight given in the interface document
   (Where requests meet).

``ahb_irq`` is a level, so an event that comes while the handler runs
raises it again after the clear.

THRESHOLD_SA holds only the latest SA. When two SAs raise the event close
together the first is overwritten, and it is reported again at its next
reminder, within 65,536 of its frames. An event for an SA that was already
reported is such a reminder, and means that the SA has not been rekeyed
yet. An SA that is installed with a first PN above T, or that is past a T
loaded later, is reported at its first reminder. Software that must know
at once can read the PN of each SA with op 2 after loading T.
