r23: release 1.4, the replacement-off change on release 1.3's base
==================================================================

Run r23 is ``make signoff RECORD=1`` from a fresh clone of main at commit 360e998 with an
empty build folder, at 8 threads. It built release 1.3's base from ``rtl/``, synthesized the
changed RTL, made the change on the base's final database with
``eco/replace_off/layout.patch`` and the whole-block route, signed the change off with
``signoff/replace_off.toml`` and ran every own check on it. Release 1.4 rests on it.

Base
----

The flow ran from the empty build to the base's hand-off views in about 50 minutes, with
the same stage figures as r20 (the stamps and logs are those of release 1.3's flow). Its GDS
is identical to r20's on all 34 layers:

.. code-block:: text

   make check-base-layers BASE_GDS=<r20>/6_final.gds CHANGED_GDS=<r23>/base/6_final.gds
   BASE-LAYERS PASS: every layer other than metal and via identical, 0 metal and via layers changed

Change
------

.. code-block:: text

   nets rerouted 78: ...
   wires removed from 26076 nets
   [INFO GRT-0302] Inserted 4 jumpers for 1 nets.
   [WARNING FLW-0984] antenna: routing _07491_ again up to Metal5, with 45 nets around their cells
   [WARNING FLW-0984] antenna: routing scan_out_1_south_net again up to Metal2, with 43 nets around their cells
   [WARNING FLW-0984] antenna: routing _13666_ net13255 again up to Metal3, with 93 nets around their cells
   [WARNING FLW-0984] antenna: routing net15355 net15786 again up to Metal4, with 203 nets around their cells
   [WARNING FLW-0988] antenna round 1: routing scan_out_1_south_net channel_72 net13255 net15355 net15786 again with seed 2, with 282 nets around their drivers and gates
   [WARNING FLW-0988] antenna round 2: routing scan_out_1_south_net net13255 net15786 again with seed 3, with 154 nets around their drivers and gates
   antenna violations 3
   routing violations 0
   open pins on routed nets 0
   cells added, removed, moved or resized 0
   pins off the patch 0
   [WARNING FLW-0983] 3 nets break the antenna rules
   metal change routed in 1494 s
   metal change eco/replace_off/layout.patch: 1775 s to GDS and views

The layers that the change alters (``build/replace_off/handoff/changed_layers.csv``):

.. code-block:: text

   mask,layer,gds_layer,gds_datatype,area_um2,polygons,labels
   Metal1,Metal1.drawing,8,0,20.4316,1566,0
   Via1,Via1.drawing,19,0,158.2995,4843,0
   Metal2,Metal2.drawing,10,0,22435.1174,29399,0
   Via2,Via2.drawing,29,0,1202.3238,33392,0
   Metal3,Metal3.drawing,30,0,44738.7929,17169,0
   Via3,Via3.drawing,49,0,143.8946,3986,0
   Metal4,Metal4.drawing,50,0,10819.7642,3027,0
   Via4,Via4.drawing,66,0,68.9871,1911,0
   Metal5,Metal5.drawing,67,0,7007.5650,955,0
   BASE-LAYERS PASS: every layer other than metal and via identical, 9 metal and via layers changed

Sign-off
--------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 539 s
   PASS  rtl          7 of 7 items passed, 611 s
   PASS  lvs          12 of 12 items passed, 675 s
   PASS  drc          3 of 3 items passed, 1663 s
   OPEN  antenna      0 of 1 items passed, 67 s
           fail nets: 3 nets break an antenna rule: scan_out_1_south_net on Metal2 at output2540/A (ratio 372.89,
           at most 200.00), net13255 on Metal2 at fanout13261/A (ratio 207.69, at most 200.00), net15786 on Metal2
           at u_gate_statistics.u_gate_copy_44/GATE (ratio 263.05, at most 200.00)
   SIGNOFF OPEN replace_off (not signed off): 29 passed; open: antenna; not applicable: rebuilt, levels, faults, record

Own checks
----------

Every own check ran on the change (``make eco-checks``): floorplan (the base's placement),
crossings (150 functional crossing nets, all in the channels, 16 scan links), four-state
reset on the changed RTL, scan shift (chains of 584, 583, 583, 585, 585, 584, 583 and 584
flops, 4,671 in all, no wrong bit), clock tree and utilization (insertion 2.048 to 2.367 ns at
slow, mean 2.147 ns, skew 0.318 ns; 54.51% placed, 55.07% final), views, TopMetal2, spare
cells (26 used spares checked as used, six flops on leaves and chains; 317 registers now lie
beyond 150 um of a free spare flop, the farthest 258.1 um, reported as a figure) and base
layers passed. Two failed, both listed in ``signoff/pending``:

.. code-block:: text

   path delay, estimate against extracted: 200 paths, mean +9.67%, mean |%| 9.67%, worst +23.71%, 197 over 5%
   RC-CORRELATION FAIL
   global route  WNS minus sign-off WNS -0.545 ns (allowed -0.433 to 0) FAIL, too pessimistic
   STAGE-MARGINS FAIL

The stage margins failed because the change's whole route gave sign-off 0.132 ns more setup
slack (+0.825 against +0.693 ns) while the stages are release 1.3's, unchanged. ``make
eco-paths`` gave the worst slack through the nets of the patch: +1.214 ns for setup at slow
(the CONTROL read into ``reply_data[10]``), +0.224 ns for hold at fast (the scan link from
``replace_even`` to ``force_parity``), in both modes.

Figures
-------

==========================================  =============  =============
Figure                                      r20 (1.3)      r23 (1.4)
==========================================  =============  =============
setup slack, worst over corners and modes   +0.693 ns      +0.825 ns
hold slack, worst                           +0.054 ns      +0.067 ns
total power, workload, typical              48.74 mW       48.75 mW
clock network power                         5.394 mW       5.397 mW
wire length                                 1.8490 m       1.8569 m
vias                                        188,492        188,579
IR drop, VDD                                2.73 mV        2.72 mV
cells added, removed, resized, moved        \-             0, 0, 0, 0
nets with other wires than the base         \-             7,531
registers                                   4,665          4,671
mutants, all and control                    26/30, 17/20   26/30, 17/20
==========================================  =============  =============

Pictures: ``r23_routed_layout.png`` (the routed change) and ``r23_change_nets.png`` (the new
nets, highlighted, over the placed cells).

What failed or went unchecked
-----------------------------

* The antenna check of sign-off is open on three nets far from the change, which the whole
  route drew over the antenna ratio and the stage's rounds could not mend without a diode
  (``signoff/pending``, record of r22).
* The path-delay correlation and the global-route stage margin, measured by the project's own
  checks, are open.
* ``signoff run --release`` was not run, since the sign-off command did not pass.
* Density fill and the SRAM macros' insides are not checked, as in release 1.3.
