First routed layout: timing sign-off and gate-level simulation
==============================================================

Run route-2: the layout of the first tree (run record First clock tree and
global route) routed by the routing script of commit c423bc1 (8 threads,
no violation), then the ECO of commit 9ef630f and the finishing stage. It
was judged by two partial ``signoff`` runs in this build, and by nothing
else: neither run is a sign-off.

Timing groups
-------------

``signoff run signoff/msec_tx.toml --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4``
(10 min 45 s). Parasitics are extracted afresh by the command; both modes at
SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - corners, parasitics, sdc, constrained, exceptions
     - every item passed (each then failed only on its stale pending row)
   * - clocks
     - every item passed: clock-pin slew 24.7 ps at TT (limit 60 ps),
       latency 273 ps at SS, skew 65.2 ps, port-register spread 27.9 ps
   * - slack, func
     - setup -5.6 ps at SS on 5 of 18,837 endpoints (TNS -16.6 ps); +205 ps
       at TT, +308 ps at FF; hold +11.1 ps at SS, +6.7 ps at TT, +1.8 ps at
       FF
   * - slack, shift
     - setup +4,136 ps at SS; hold as in func
   * - electrical
     - slew: 92 pins over 320 ps at SS, 85 at FF; worst 439 ps at FF on the
       loads of one BUFx24 with 140 loads (net11219); capacitance and
       fanout passed

The worst setup path at SS runs from ``u_aes_dispatch.iv_held[52]`` into
``g_aes[1].u_aes_unit.state[100]``. Its launch clock arrives at 297 ps on
the register tree and its capture clock at 257 ps (relative) behind the AES
unit's clock gate. An INVx1 on the path drives 19 fF with 293 ps of slew
(139 ps of delay), and a BUFx6f drives 46 loads. The worst hold path at FF
goes from ``in_data[24]`` to ``u_ingress.data_seen[24]`` with +1.8 ps: the
input delay counts from the mean clock arrival, and that register's clock
comes 33 ps after it.

Diagnosis and changes:

* The 140-load net is a select net that placement buffered with one
  BUFx24. Estimated slew at placement and global route passed with a 10%
  margin; the extracted wire made it 439 ps. The flow's constraints now set
  ``set_max_fanout 32``, so placement's repair splits every such net, and
  the ECO runs ``repair_design`` on fresh global-route parasitics before it
  repairs timing.
* The ECO repaired setup to +1.2 ps with a 10 ps margin on global-route
  parasitics, and extraction then read -5.6 ps. The setup margin of the
  tree, global-route and ECO repairs is now 20 ps.

Gate-level simulation
---------------------

``signoff run signoff/msec_tx.toml --only gatesim -j 2`` stopped at once
on both netlists::

    error synth/build: the synth netlist lacks the RTL's ports in_bytes, in_data, in_desc, out_bytes, out_data and 7 more
    error final/build: the final netlist lacks the RTL's ports in_bytes, in_data, in_desc, out_bytes, out_data and 7 more

Synthesis ran ``splitnets -ports``, which wrote every bit of a bus port as a
port of its own (``\in_data[0]`` and so on), and the database kept those
names, so the bench could not bind to either netlist. Synthesis now runs
``splitnets`` without ``-ports``: the synthesized netlist declares
``input [63:0] in_data`` as the RTL does, with the same floorplan (246.78 x
123.39 um, 53.90%) and 87,331 cells (38 fewer port buffers). Scan
stitching, the floorplan check and the own checks' netlist reader accept
bus ports. Every stage from synthesis on has to run again, so route-2 is
superseded by the next full run.
