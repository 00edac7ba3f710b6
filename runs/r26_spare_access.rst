r26: trials of the release 2.0 base and its rehearsal
=====================================================

Run r26 is the development build of release 2.0 at 8 threads, from ``rtl/`` with release 1.4's
patch folded in and the new spare clusters (plan, section Spare cells), in ``/var/cache``. It
decided the keep-out over the open spare pins, the sizing of the ECO stage's fanout buffers and
the rehearsal's patch. None of it is signed off; the release run r27 is.

Synthesis and bench
-------------------

The folded RTL is identical to the changed RTL that release 1.4 builds (``diff -r`` against
r25's ``build/eco/replace_off/rtl``, no difference). Synthesis gave 21,507 instances (21,497
standard cells, 378,923 um\ :sup:`2`), as release 1.4's resynthesis did. ``make bench`` beside the
flow passed the bench (14 of 14, the two replacement-off runs among them) and coverage (3 of 3),
and lost the mutation bar to the proof of mutant 32 under load, as in r25:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 28 s
   OPEN  mutants      1 of 2 items passed, 210 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)

Keep-outs over the open pins
----------------------------

The placement created 75 clusters (70 for the registers, 5 at the likely places) with 690 spare
logic cells, and a Metal2 obstruction over each Metal1 shape of every open spare pin:

.. code-block:: text

   spare_sites: 75 clusters for 4671 registers, lattice offset 0 140 um, farthest register 139.8 um from a spare flop
   [INFO FLW-0985] spares: 3075 Metal2 keep-outs over open spare pins
   [INFO FLW-0982] spares: 690 spare logic cells, diodes and constant cells left out, in 75 clusters

With the shapes grown by 0.05 um the detailed route stalled at 222 faults from its fourth
iteration on, all Metal2 spacing between the tie-high net of a cluster and an obstruction,
about three in each cluster:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 222.      (12th iteration; 9,550, 1,504, 1,141, 308, 254 before)
   Viol/Layer      Metal2
   Metal Spacing      222
   violation type: Metal Spacing
           srcs: obstruction:  obstruction:  net:spare_c15_high_0

The obstruction over a NAND2's output stood 0.20 um from the Via1 pads of its tie-held inputs
on the next Metal2 track, under the 0.21 um spacing, as the review had worked out (finding N3).
The route was stopped. On a copy of its global-route database with every obstruction shrunk by
0.03 um (grown by 0.02 um), the detailed router converged in six iterations (8,807, 1,010, 684,
8, 2, 2, 0), so the flow now grows the shapes by 0.02 um. The second route of r26 converged
like the base's routes of release 1.4 (8,751, 1,056, 633, 13, 1, 1, 0, then 175, 23, 12, 0 in
the antenna round).

``make check-spares`` on r26's final database found every spare pin reachable, and on release
1.3's base (r20) it fails, as it must, on the open outputs that the base's wires cover:

.. code-block:: text

   r26:  open pins: 915, 915 under a Metal2 obstruction, 0 with another net's Metal2 over them
         PASS  access    2460 of 2460 signal pins of spare, diode and constant cells with a free access point
   r20:  open pins: 684, 0 under a Metal2 obstruction, 337 with another net's Metal2 over them
         pins with no free access point: 82 of 2204
         FAIL  access    2122 of 2204 signal pins of spare, diode and constant cells with a free access point (none: 82 open)

ECO stage and the final report
------------------------------

On r25's base the flow's own final report showed -0.368 ns from ``test_mode`` through two
``buf_1`` of the ECO stage. The ECO's ``repair_design`` inserts the weakest buffer for a fanout
repair and resizes it only on a Liberty limit, and the five nets it split were over the fanout
limit only by their antenna diodes. The stage now sizes each buffer that repair inserted for
its load; in r26 that gave eight ``buf_1`` to ``buf_4`` (``FLW-0973``). The new per-mode report
(``flow/report_modes.tcl``) on r26's final database:

.. code-block:: text

   final func setup 0.767 tns 0.000 hold 0.059 tns 0.000 max_slew 0 max_capacitance 0 max_fanout 0
   final shift setup 19.458 tns 0.000 hold 0.059 tns 0.000 max_slew 0 max_capacitance 0 max_fanout 0

On r25's base with the same report, func setup went from +0.706 to +0.799 ns with the sizing.
``make check-final-report`` passes those lines and fails a copy with -0.368 ns in func and one
with the shift log missing.

Rehearsal trials
----------------

``flow/changes/rehearsal.py`` writes the patch from the final database. Every trial routed only
the changed nets (``METAL_CHANGE_ROUTE=nets``).

=====  ===============================================  =======  ==========================================
Trial  Patch                                            Nets     Result
=====  ===============================================  =======  ==========================================
1      24 cells, 10 clusters                            98       stopped: 11,473 faults, 5,135 after 64
                                                                 iterations
2      the same, with every net within 4 um of a used   275      stopped: 51,265 faults
       spare routed again as well
A      the five register copies alone                   43       converged (2,793, 2,789, 2,793, 67, 0);
                                                                 one open macro pin
B      the gate clones alone                            56       6,577 faults after the access round
F      23 cells: c67's copy on another register, the    92       0 routing and 0 antenna faults, 476 s
       AOI21 clone of c31 left out
=====  ===============================================  =======  ==========================================

Trials 1, 2 and B stopped on a pin without an access point, the output of ``_16904_``, which
drives an input of the AOI21 clone in c31:

.. code-block:: text

   [ERROR DRT-1231] Pin _16904_/Y does not have access point
   [WARNING FLW-0987] access round 1: no access point for pins of 1 cells, routing 5 nets around them again
   [INFO DRT-0199]   Number of violations = 11473.

The stage's access round, which removes the wires around such a cell and calls the router
again in the same session, then left thousands of faults that no iteration reduced, while every
run without that error converged from thousands to none in five iterations (trial A, trial F).
Routing the neighbours of the used spares as well (trial 2) made it worse, as in r22. Trial A's
copy in c67 took its data from an SRAM output pin (``A_DOUT[51]`` of PYR_A), which lies off the
routing grid, and the new route no longer touched it on its layer. The patch now copies
``u_pyramid.g_pairs.pair_s2[19]`` in c67 and leaves the c31 AOI21 out; trial F routed it:

.. code-block:: text

   nets rerouted 92: _01212_ _01230_ _01469_ _01509_ _04782_ ...
   [WARNING FLW-0984] antenna: routing {u_evaluator.stage3_t_hi\[5\]} again up to Metal5, with 66 nets around their cells
   antenna violations 0
   routing violations 0
   open pins on routed nets 0
   cells added, removed, moved or resized 0
   metal change routed in 476 s

The access round is kept, since it mended the one such pin of release 1.4's first trial
(r22), but a change whose router reports a pin without an access point should be reworked
rather than routed through that round.

Before and after
----------------

===========================================  ===========================  ===========================
Figure                                       r25 (release 1.4's base)     r26
===========================================  ===========================  ===========================
spare logic cells, clusters                  684, 76                      690, 75
diodes, constant cells                       0                            75, 150
open spare pins under a keep-out             0 of 684                     915 of 915
spare pins with a free access point          not measured (r20: 2,122     2,460 of 2,460
                                             of 2,204)
ECO fanout buffers                           ``buf_1``                    ``buf_4`` (8)
flow's final report, func / shift setup      -0.368 (flow's set)          +0.767 / +19.458 ns
rehearsal routed with only its nets          no (r22: 5,332 faults)       yes (trial F, 92 nets)
===========================================  ===========================  ===========================

Not run on r26: sign-off, the own checks other than ``check-spares`` and the final report, and
the rehearsal's views and sign-off.
