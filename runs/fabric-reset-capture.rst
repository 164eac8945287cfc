Fabric reset against a command capture
======================================

A command met by a fabric reset must take effect whole, as written, or not
at all, and an install must leave its SA all old, all new or not installed
(interface document, Where requests meet, and the specification, Resets).
The RTL of commit ebbfee7 broke this. rtl/ahb_regs.sv cleared the staging
and command words (``staged_threshold``, ``command_op``, ``command_sa``,
the injection fields and the SA words) at the first ``hclk`` edge of
``ahb_hresetn``. The core sees that reset only through the two-stage
``u_fabric_reset_sync`` in rtl/cmd_crossing.sv, so for up to two ``clk``
cycles after the clearing edge the capture gate can still open. The held
words reach the capture flops through paths bounded only by an 889 ps
maximum delay, with no hold check, so a capture in those 889 ps takes some
bits already cleared and others not. A zero-delay simulation clears every
bit in the same instant and cannot show this.

Commit 45c2d7e gives the staging and command words no reset. A written
flag per staging word is cleared by the reset, makes an unwritten word read
0, and clears the word at the next command accept, before the request
toggles. The words that the core samples therefore do not change during a
fabric reset.


Bench
-----

tests/unit/crossing/run.sh builds ``ahb_regs``, ``cmd_crossing``,
``sa_table`` and ``ingress`` from one RTL folder (``RTL_DIR``, rtl/ by
default) with Verilator 5.046 and runs three sweeps in parallel. It is part
of ``make ci-unit``. Each of the thirteen words from the slave to the
crossing passes through ``crossing_skew``, which delays bit i of word w by
(331 w + 397 (i + 1)) mod 890 ps. Every bit of a word therefore has its own
delay between 0 and 889 ps, and a change of the word reaches the capture
flops bit by bit. A stand-in for ``sync_cell`` adds a delay on its input,
which the bench sets per command for the request synchronizer and for the
fabric reset synchronizer. Every other synchronizer has none.

For each command the bench writes the staging words, writes COMMAND, and
lowers ``ahb_hresetn`` late in the ``hclk`` cycle before the clearing edge,
for the minimum 8 cycles. It stretches one low phase of ``clk`` so that a
rising edge falls a chosen time after the clearing edge. The sweep covers
that phase from 0 to 888 ps in steps of 13 ps (26 ps for installs), a
request path of 0, 296, 593 and 889 ps, ``ahb_hresetn`` falling 1,000 or
1,250 ps after its ``hclk`` edge with 0, 444 or 889 ps more to the core's
synchronizer, and a
clearing edge 1 to 3 ``hclk`` cycles after the request toggle (1 to 6 for
installs). After each command it checks that busy reads 0, that the core
threshold is the written value or the old one (op 4), that the pending arm
in ``ingress`` is as written or unchanged (op 3), and that SA 42 looks up
all old, all new or killed (op 1). Every other installed flag, the
threshold and the arm must be unchanged by any op. After the install sweep
all 64 SAs are looked up against the model. The threshold patterns have
disjoint ones, as do the two arms, so a half-cleared value matches neither.


Runs
----

The delivered run used rtl/ of ebbfee7, taken with ``git archive ebbfee7
rtl`` into a folder outside the repository and named by ``RTL_DIR``. It
failed in all three sweeps. These are the first lines of each.

.. code-block:: text

   FAIL  threshold
   ERROR 116761550: core threshold 85c396f05ac3690f, written a5c396f05ac3690f, old 5a3c690fa53c96f0, phase 26 ps, request path 593 ps, ahb_hresetn 1000 ps after hclk and 0 ps more to the core, 2 hclk after the request
   FAIL  inject
   ERROR 111836550: buffer arm 1 select 10 beat 22a, written select 10 beat 2aa, old 1 select 01 beat 555, phase 52 ps, request path 889 ps, ahb_hresetn 1000 ps after hclk and 0 ps more to the core, 2 hclk after the request
   FAIL  install
   ERROR 248511941: SA 10 installed flag 1 changed to 0, phase 52 ps, request path 889 ps, ahb_hresetn 1000 ps after hclk and 889 ps more to the core, 2 hclk after the request

The threshold took a value nobody wrote. The arm kept the written select
but a beat with bits cleared. The install of SA 42 (101010) cleared the
installed flag of SA 10, 2 or 0, a half-cleared index, while SA 42 kept
its old words. Every failure came at a clearing edge 2 ``hclk`` cycles after
the request, with the capture edge 13 to 312 ps after the clearing edge and
a request path of 593 or 889 ps. The installs failed only where the reset
reached the core 1,694 ps or more after its ``hclk`` edge, because an install
needs
``cmd_valid`` for two cycles before it clears a flag.

The mended run used the working tree's rtl/, which is that of 45c2d7e
(unchanged at 11b5ea4). All three sweeps passed, with the same stimulus.

.. code-block:: text

   pass  threshold: 4968 commands with a fabric reset, old value kept 1618, written value taken 3350, 0 errors
   pass  inject: 4968 commands with a fabric reset, old value kept 1618, written value taken 3350, 0 errors
   pass  install: 5040 commands with a fabric reset, SA 42 all old 1004, all new 1778, not installed 2258, 0 errors

.. list-table:: Outcomes per sweep
   :header-rows: 1
   :widths: 16 12 36 36

   * - sweep
     - commands
     - ebbfee7 (old, new, not installed, errors)
     - 45c2d7e (old, new, not installed, errors)
   * - op 4
     - 4,968
     - 1,734, 3,157, none, 77
     - 1,618, 3,350, none, 0
   * - op 3
     - 4,968
     - 1,660, 3,244, none, 64
     - 1,618, 3,350, none, 0
   * - op 1
     - 5,040
     - 1,026, 1,778, 2,236, 22
     - 1,004, 1,778, 2,258, 0

A run takes about 40 s, of which the Verilator build is about 22 s. The
control unit bench (tests/unit/control/run.sh) still passes all 18 runs on
the mended RTL.


Limits
------

With no delay on the request path, the fifth ``clk`` edge after the
request toggle, where the core captures, lies 1,056 to 1,945 ps after an
``hclk`` edge at the nominal periods, so it never falls within the 889 ps in
which the words change. The fault needs a request path of more than 555 ps,
which the maximum delay allows, or clock periods other than the nominal
ones (an ``hclk`` below about 375 MHz or a ``clk`` below 1 GHz). The sweep
agrees, with no failure at a request path of 0 or 296 ps. The bench runs
only the nominal periods.

The skew is one fixed assignment of delays, and a synchronizer samples
whatever value its input has at the edge, with no metastability. The
bench reads the core threshold, the pending arm and the installed flags
inside ``sa_table`` and ``ingress``, and no traffic runs during a command.
The checks on SA words, on the table after the sweep, on STATUS, on the
``clk`` alignment and on the skew walk did not fire on ebbfee7. Each was
seen to fail once on a copy changed outside the repository (an ``sa_table``
that never abandons an install, a crossing that keeps busy and its request
through the fabric reset, a ``clk`` target 5 ps off, and a word changed
twice within 889 ps). Icarus, gate-level and SDF simulation, the full ``make
ci-unit`` and the sign-off bench were not run for this record.
