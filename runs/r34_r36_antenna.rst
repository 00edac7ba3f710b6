r34 to r36: antenna diodes at the macros (release 2.2)
=====================================================

The GDS of release 2.1 had nets into SRAM inputs over the kit's cumulative antenna ratio of
200, which neither the flow's check_antennas nor sign-off's antenna check saw, since both see a
macro only through its LEF. ``make check-antenna-gds`` now runs a copy of the kit's antenna
deck on the final GDS that counts each layer's metal only until a diode joins the gate.

Run r34 rebuilt release 2.1 (``fd3e315``, ``make flow``, 8 threads) to give that check a
layout with the faults. Runs r35a, r35b and r35c are the trials of the fix, each from r34's
clock-tree database (the stages before global routing are the same by content). Run r36 is
the release run of release 2.2: ``make flow`` in a clean clone of ``4cdaa86`` (07:25 to
08:14), which moved to ``6094299`` during detailed routing and to ``5d89c0b`` after it, so
that the ECO stage and the stages after it ran again at ``5d89c0b`` (08:20 to 08:53). The
earlier stages' inputs are the same by content in the three commits, so the build is that of
a clean clone of ``5d89c0b``. ``make signoff RECORD=1`` followed with nothing else on the
machine (08:54 to 10:16).

r34: release 2.1's GDS
----------------------

.. code-block:: text

   deck run in 606 s on build/flow/results/ihp-sg13g2/sk_flagger/base/6_final.gds
   gate at (338.69, 1310.76): ratio 245.6, Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, ...
   gate at (338.69, 1312.57): ratio 245.6, Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, ...
   gate at (1129.91, 1404.42): ratio 238.8, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, ...
   gate at (1129.91, 1406.23): ratio 238.8, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, ...
   gate at (1780.00, 199.08): ratio 202.2, Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, ...
   gate at (1780.00, 200.89): ratio 202.2, Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, ...
   rules 31, items 34, gates 6
   CHECK-ANTENNA-GDS FAIL

The deck reports gate shapes, two for each of three nets, and all six lie inside macros:
``u_accumulate.u_acc_s2.u_macro`` and ``u_pyramid.g_pairs.u_pyr_a.u_macro`` in the north row
and ``u_delay.u_dly3.u_macro`` in the south row. Each
reaches its ratio on the layer that first joins the gate to the route, with no diode or
driver joined below it. check_antennas passed all three nets, and so did sign-off.

r35a: diodes after the repair
-----------------------------

The global-route stage put an ``sg13g2_antennanp`` in the first row beyond the pin edge's
keep-out at each of the 937 macro inputs with a logic driver, and beside each of the 477
gates that macro outputs drive, after its repair, with every other cell locked:

.. code-block:: text

   [INFO FLW-0911] macro diodes: 1414, mean 10.3 um from their pins, 25 beyond 20 um, worst 29.3 um at u_delay.u_dly2.rdata\[0\]$_DFF_P_/D

The GDS check cleared the three macro nets, but the final report had 24 fanout misses: the
repair's buffers that drove eight BM or DIN pins now drove their eight diodes as well, and
the ECO holds the nets into DIN and BM as they are.

.. code-block:: text

   fanout13267/X                             8     16     -8 (VIOLATED)
   ...
   final func setup 0.253 tns 0.000 hold 0.057 tns 0.000 max_slew 0 max_capacitance 0 max_fanout 24

The GDS check found one more gate, on an ordinary net:

.. code-block:: text

   gate at (1894.89, 365.44): ratio 201.9, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, ...
   gate at (1894.00, 363.84): ratio 201.9, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, ...

It is the SCD pin of ``u_delay.u_dly2.rdata[35]``, which check_antennas puts at 199.48 on
Metal3. Both read 198.47 for the Metal3 itself. The GDS adds the cell's own Metal1 (2.45) and
the contacts, which the cell's LEF does not give, since its input pins carry no partial metal
area.

r35b: diodes before the repair
------------------------------

The diodes now go in before the repair, which counts them against the fanout limit. The
repair still split 41 pins from their diodes, so they are joined again, and a net that this
takes over eight loads gets copies of its buffer with whole pin and diode groups:

.. code-block:: text

   [INFO FLW-0920] macro diodes: 41 joined again to their pins' nets, 17 buffer copies
   [INFO FLW-0911] macro diodes: 1414, mean 10.4 um from their pins, 28 beyond 20 um, worst 29.3 um at u_delay.u_dly2.rdata\[0\]$_DFF_P_/D
   final func setup 0.252 tns 0.000 hold 0.059 tns 0.000 max_slew 0 max_capacitance 0 max_fanout 0

The GDS check still found the SCD net at 201.9, routed as in r35a. This run's ECO also
called ``repair_antennas -ratio_margin 10``, which found no violation; in two sessions on
r35a's final database it found none at margins of 50 and 95% either, so it does not look at
the routed wires there, and it was taken out.

r35c: a margin in the ECO stage
-------------------------------

After its antenna rounds the ECO stage reads ``check_antennas -verbose``, puts a diode
beside every gate within 10% of a limit whose net is below the fanout limit, and routes those
nets again:

.. code-block:: text

   [INFO FLW-0922] antenna margin, round 1: 13 gates within 10% of a limit, 10 nets with a new diode, 2 left (macro pin or fanout limit)
   [INFO FLW-0922] antenna margin, round 2: 2 gates within 10% of a limit, 0 nets with a new diode, 2 left (macro pin or fanout limit)
   deck run in 691 s on /work/trial/build/flow/results/ihp-sg13g2/sk_flagger/base/6_final.gds
   rules 31, items 0, gates 0
   CHECK-ANTENNA-GDS PASS

The two gates left are on nets at eight loads: ``fanout14655/A`` at 189.5 on Metal4 and
``u_gate_statistics.u_gate_copy_42/GATE`` at 182.8, each about 10 below the limit.

r36: the release run
--------------------

The flow gave the same routed database as r35b (``5_3_routed.odb`` identical) and the same
ECO result as r35c (``5_4_eco.odb`` and ``6_final.def`` identical). Its sign-off:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 180 s
   OPEN  mutants      1 of 2 items passed, 859 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside); ...
           note: survivor 32 (all): rtl/sk_mask.sv:271: u_mask_unit.out_flag is never reset
   figures: ... cell_area_um2=5.1559e+05 wire_length_um=1.8576e+06 power_mw=48.554 period_ns=8.658 setup_slack_ns=0.22797 hold_slack_ns=0.05338 ...
   SIGNOFF OPEN sk_flagger (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   placement     WNS minus sign-off WNS -0.043 ns (allowed -0.433 to 0) PASS
   clock tree    WNS minus sign-off WNS -0.007 ns (allowed -0.433 to 0) PASS
   global route  WNS minus sign-off WNS -0.007 ns (allowed -0.433 to 0) PASS
   path delay, estimate against extracted: 200 paths, mean +1.62%, mean |%| 2.17%, worst +10.71%, 18 over 5%, 0 not found again
   RC-CORRELATION FAIL
   deck run in 643 s on /work/release14/build/flow/results/ihp-sg13g2/sk_flagger/base/6_final.gds
   rules 31, items 0, gates 0
   CHECK-ANTENNA-GDS PASS

The proof of mutant 32 was stopped 11 s after it began, at its CPU limit of 20 s, while the
sign-off's own jobs ran beside it and nothing else ran on the machine. Its last line is
``Reached local conflict limit (500).``, and the draw stood at 25 of 30 against 26 in r32.
It is open under the mutation check's 'tool:' row. ``signoff run signoff/sk_flagger.toml
--release`` on the same build (10:16 to 10:59, nothing else on the machine) lost the same
proof, and the release bars allow nothing open:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 698 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sk_flagger (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every other own check passed: floorplan, crossings (159 placed, 160 final, limit 160),
four-state reset, scan shift, clock (2.107 ns mean insertion, 0.166 ns skew at slow from the
tree stage), utilization (54.60% placed, 55.35% final), views, TopMetal2, spares (690 in
25,551 standard cells, 2.70%; 2,460 of 2,460 access points) and the flow's final report
(``func`` +0.252 / +0.059 ns, ``shift`` +19.419 / +0.059 ns, no slew, capacitance or fanout
miss).

Sign-off's WNS fell by 0.021 ns (+0.249 to +0.228 ns) while the stages' WNS stayed as in
r32, so the clock-tree and global-route stages now stand only 0.007 ns below sign-off. Power rose by 0.01 mW, the wire by 7.9 mm.

===========================================  ==================  ==================
Figure                                       r32 (release 2.1)   r36 (release 2.2)
===========================================  ==================  ==================
gates over the antenna ratio in the GDS      6 (r34)             0
sign-off setup / hold slack                  +0.249 / +0.052 ns  +0.228 / +0.053 ns
stage margins                                -0.064 / -0.028 /   -0.043 / -0.007 /
                                             -0.028 ns           -0.007 ns
power, clock power, wire                     48.54 mW, 5.165 mW, 48.55 mW, 5.166 mW,
                                             1.8497 m            1.8576 m
IR drop on VDD                               0.186%              0.182%
instances after the ECO, cell area           26,743, 507,372     28,223, 515,591
                                             um2                 um2
utilization placed / final                   54.60 / 55.11%      54.60 / 55.35%
correlation: mean, worst, paths over 5%      +1.80%, +8.21%, 29  +1.62%, +10.71%, 18
mutation draw over all modules               26 of 30            25 of 30
===========================================  ==================  ==================

Not run or not checked: the rehearsal of a metal-only change on this base
(``flow/changes/rehearsal.py`` writes the same patch from r35c's final database as from
r32's, but it was not applied); tied macro inputs carry no diode, and the GDS check is the
only check of them; the two gates left within 10% of a limit by check_antennas.

Pictures: ``r36_routed_layout.png``, ``r36_global_route_congestion.png`` and
``r36_routed_clock_tree.png``, from the finish stage.
