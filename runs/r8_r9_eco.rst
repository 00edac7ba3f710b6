r8 and r9: whole flow with the band tree, and the ECO on the routed database
===========================================================================

Run r8 took the whole flow from synthesis (``build/flow_r8``, 6 threads) with the
changes of r7 and with the clock pin beside the west channel, buses in bit order,
shared tie cells, the ideal-clock constraints before the tree, a 0.2 ns setup margin in
repair and via resistance from the kit's LEF. Run r9 (``build/flow_r9``, 8 threads) is
the same flow with the TopVia1 fix of ``flow/pdn_vias.tcl``, and its routed database
went through the new ECO stage (``flow/eco.tcl``) in a copy, ``build/flow_r9f``.

r8: the ideal macro latency leaked into the tree stage
------------------------------------------------------

The first r8 tree stage repaired 1,175 hold cells and still missed setup by 2.2 ns at
the macros' MEN pins:

.. code-block:: text

   [INFO RSZ-0094] Found 51 endpoints with setup violations.
          0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -2.176 | -3.2 | -37.7 | 51 | u_accumulate.u_acc_s2.u_macro/A_MEN
   [INFO RSZ-0032] Inserted 1175 hold buffers.

ORFS carries the constraints from stage to stage as written by OpenSTA, so the
``set_clock_latency -1.16`` of the tree-less branch stayed on the macro clock pins on
top of the built tree. ``flow/cts.tcl`` now removes it after reading the constraints
again, and the rerun repaired 53 hold cells with a tree-stage WNS of +0.235 ns.

r8 sign-off
-----------

.. code-block:: text

   FAIL  electrical   capacitance/func/slow_1p08V_125C: 7 pins over; worst place10701/X 315.4 fF (at most 300)
   FAIL  slack        setup/func/slow_1p08V_125C: -0.26681 ns, u_ingress.timer_running$_DFF_PN0_/Q to
                      u_ingress.output_integrals$_DFF_PN0_/D; 4 of 10265 endpoints miss
   FAIL  drc          rule/TV1.a: 2 at (733.10, 1357.11), (733.94, 1357.11)
   PASS  antenna, hold at every corner, clocks, equiv, lvs, ir, routing, grid

The worst setup path is a chain of weak cells (``buf_1``, ``nand2_1``, ``and2_1``)
driving nets of 200 to 314 fF. Those nets join cells in the middle column on both
sides of the middle macro row (``_26738_/X`` spans y = 369 to 762 um at x = 1105 to
1232 um), so their routes detour through a channel. Global routing estimated 227 fF on
``_26738_/X`` against 314 fF extracted, under the 240 fF to which repair works, and the
path at +0.434 ns against -0.267 ns at sign-off.

The two TV1.a markers are the misaligned TopVia1 arrays of r4 again. Where a core
Metal5 strap begins beside a TopMetal1 strap in the west channel, pdngen gives the strap
a clipped array (2.2 x 1.63 um) whose cuts sit 0.185 um off those of the rail stack's
array below it. ``flow/pdn_vias.tcl`` removes the smaller of two overlapping arrays of
one net when their centres differ; on r7 it found exactly that one array of 689 pairs.

ECO on the routed database
--------------------------

The ECO stage extracts the routed database with OpenRCX, times it at slow, typical
and fast (with nominal wires at slow and fast as well), repairs capacitance and slew,
then setup with 0.05 ns margin, then hold with 0.05 ns margin, keeping the nets into the
macros' DIN and BM pins untouched. Drivers that repair leaves over their limit take the
next drive strength, and a macro output over 58 fF gets a buffer of its own, since
sign-off's extraction gave ``u_dly2`` ``A_DOUT[63]`` 65.1 fF where the ECO's own gave
64.5 fF (run r9e, without that rule). Only new and resized cells move, touched nets are
routed again, and antennas and fill are redone. On r9 it took 6 minutes:

.. code-block:: text

   before   setup  slow  worst  -0.221 ns   4 endpoints    hold fast  worst -0.001 ns  1 endpoint
            max_capacitance misses 6
   [INFO FLW-0970] _26738_/X: sg13g2_and2_1 to sg13g2_and2_2
   [INFO FLW-0967] u_delay.u_dly2.u_macro/A_DOUT[63]: buffered
   hold cells added 46, 751.2 um2: sg13g2_dlygate4sd3_1 46
   routing violations 0
   after    setup  slow  worst   0.179 ns                  hold fast  worst  0.026 ns
            max_capacitance misses 0

Sign-off on the finished r9f database:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=8.658 setup_slack_ns=0.22493 hold_slack_ns=0.018806

==================================  ================  ================  ================
Figure                              r7                r8                r9f (ECO)
==================================  ================  ================  ================
setup, slow (sign-off)              -0.274 ns         -0.267 ns         +0.225 ns
hold, worst corner (sign-off)       +0.014 ns         +0.009 ns         +0.019 ns
capacitance misses at slow          0                 7                 0
antenna nets                        2                 0                 0
DRC                                 TV1.a (2)         TV1.a (2)         clean (r9e)
hold cells, tree + route + ECO      32 + 7            53 + 13           53 + 13 + 46
utilization, placed / final         -                 -                 53.77% / 54.90%
==================================  ================  ================  ================

The utilization figures are from ``make check-clock`` on r9e, whose final database is
the ECO of r9 before the DOUT rule; the check passes (53% within 2.5 points).

Spreading the logic
-------------------

The review of r6 asked whether the dense north band and the long nets between the
bands are intended. They are not: the placer puts logic of the data path in the middle
column north of PYR_B and in band B1 alike, and the nets between them cross the middle
row in a channel. A copy of r9 placed at a target density of 0.40 in place of 0.55
(``build/flow_spread``, through global route only) moved 768 registers from the north
side to the south and gave a global-route WNS at slow in ``func`` of +0.923 ns against
+0.434 ns, but the tree stage needed 201 hold cells against 53, and the tree 34,361 um2
against 31,474 um2 of buffers. It was not routed, so its effect on the detouring nets
and on sign-off is not known, and the flow keeps 0.55. A region for the evaluator in
the north-east slot was not tried.

Known weaknesses of the ECO stage
---------------------------------

- The stage reads the constraints before the parasitics, so ``at_mean_arrival``
  picks the port budgets' reference from the registers' arrivals without wires. On a
  copy of r6 this left a hold miss of 0.096 ns at fast from ``scan_in[6]`` that
  sign-off found and the ECO did not. Reading the constraints after the parasitics
  (and the parasitics again for the port loads) fixed it there, but that change was
  not run through the whole stage and is not in the flow. On r9f sign-off passes hold.
- The stage times flow mode, with ``scan_en`` and ``test_mode`` free, so its setup
  repair also works on paths from those pins into the clock gates that are false in
  both sign-off modes.
- It extracts in a separate OpenROAD session from the database file: extracting in
  the routing session left wires that the detailed router misread (DRT-1010 and about
  179,000 shorts on a copy of r6).
