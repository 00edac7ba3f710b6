r27 and r28: release 2.0 and its rehearsal
==========================================

Run r27 is the release run of release 2.0: ``make signoff RECORD=1`` from a clean clone of
``a1291b6``, empty build (a link into ``/var/cache``), empty ``HOME``, 8 threads. The flow ran
from 11:58 to 12:38 and the sign-off from 12:38 to 13:07, with nothing else of the project's on
the machine during the sign-off; the own checks ended at 13:17. Run r28 is the rehearsal of a
metal-only change on r27's build: ``make rehearsal`` (13:20 to 13:31) and
``make rehearsal-signoff RECORD=1`` after it, at the commit that adds the rehearsal's patch. The
trials that led to both are run r26.

r27: the base
-------------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 549 s
           note: nothing fails under the pending row sk_flagger:mutants:all in signoff 1.6d: remove the row if its fault is mended
   PASS  lvs          12 of 12 items passed, 667 s
   PASS  drc          3 of 3 items passed, 1740 s
   figures: bench_cycles=1.357e+05 bench_samples_per_cycle=1 bench_latency_cycles=33800 synth_cells=21497
            die_area_um2=3.5846e+06 core_area_um2=3.4418e+06 cell_area_um2=5.0805e+05 wire_length_um=1.8496e+06
            power_mw=48.548 period_ns=8.658 setup_slack_ns=0.72926 hold_slack_ns=0.054199 timed_endpoints=28188
   SIGNOFF PASS sk_flagger: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The proof of the equivalent mutant 32 ended within its CPU limit, and the draw over all modules
stood at 26 of 30. The 'tool:' row stays in ``signoff/pending``: the limit is fixed at 20 s and
the proof needs 15 s alone, so the verdict still depends on the machine's load.

The own checks:

.. code-block:: text

   FLOORPLAN FAIL: 2 failed     (4676 scan flops, 4671 with SCE on scan_en; 4671 of 4676 on chains)
   CROSSINGS PASS               (160 functional crossing nets, limit 160; worst detour 24.5 um)
   RESET-X PASS
   SCAN-SHIFT PASS
   CLOCK PASS at slow, fast and typ (macro offset 1.155 ns early at slow, 0.472 ns at fast)
   UTILIZATION PASS             (54.60% placed, 55.13% final)
   RC-CORRELATION FAIL          (path delay +8.99% mean, worst +20.60%, 183 over 5%; capacitance within 4.8%)
   VIEWS PASS
   STAGE-MARGINS FAIL           (placement -0.544, clock tree -0.508, global route -0.339 ns against +0.729)
   TOPMETAL2 PASS
   CHECK-SPARES PASS            (2460 of 2460 spare pins with a free access point; 144.1 um reach)
   CHECK-FINAL-REPORT PASS      (func +0.767 / +0.059 ns, shift +19.458 / +0.059 ns)

The floorplan check's script counted the five second flops of the likely places as scan flops
off the chains, since it recognised a free spare flop by a tie net named after the flop. It now
finds the cluster's tie net by the cluster's prefix, and on r27's placed database it passes
(``FLOORPLAN PASS: 0 failed``, 80 free spare flops, 4,671 of 4,671 scan flops on chains).

Stage margins
~~~~~~~~~~~~~

.. code-block:: text

   placement     WNS +0.185 ns, 3_place.odb with placement parasitics, ideal clocks
   clock tree    WNS +0.221 ns, 4_cts.odb with placement parasitics, propagated clocks
   global route  WNS +0.390 ns, 5_1_grt.odb with global_routing parasitics, propagated clocks
   sign-off      WNS +0.729 ns

The placement's worst endpoints are two pyramid registers whose paths start at
``u_accumulate.finished_block_valid``, a ``sdfrbpq_1`` driving 0.146 pF at 0.92 ns of slew,
through five ``buf_1`` fanout buffers of the placement's ``repair_design``:

.. code-block:: text

   u_pyramid.g_pairs.a_address[6]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.769    7.584    0.185 (MET)
   u_pyramid.b_data[23]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.926    7.719    0.207 (MET)
   u_pyramid.b_data[22]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.949    7.579    0.369 (MET)

In release 1.4's base (r25) the same placement stage read +0.493 ns, with ``b_data[23]`` at
+0.731 ns and ``a_address[6]`` placed at (748, 1247) um instead of (952, 1288), 200 um closer
to the logic that drives it. The placement's setup repair, to a margin of 0.40 ns, stopped
with ``RSZ-0062`` on ``integral_write[20]``. As a first attempt, run r26 sized every buffer
of the placement's ``repair_design`` for its load before that repair, as the ECO stage now
does for its own: 2,848 of 3,329 buffers grew, legalization then moved the cells apart, and
the placement read -0.622 ns. That change was not kept. A second attempt, a placement trial
of the development build after r27 (not routed), repaired the worst endpoint alone
(``-repair_tns 0``) and read +0.165 ns. Timing r27's databases before and after legalization
shows where the paths stay short:

.. code-block:: text

   3_4_place_resized.odb worst 0.046   a_address[6] +0.244   b_data[23] +0.069
   3_place.odb           worst 0.185   a_address[6] +0.185   b_data[23] +0.207

The placement's repair, aimed at 0.40 ns, stops at +0.046 ns on
``u_accumulate.integral_write[20]`` (``RSZ-0062``), where release 1.4's base reached +0.320 ns,
so the repair, not legalization, leaves them short. A third trial raised the repair's
iteration limit to 5,000 (``-max_iterations``) and gave the same placement (+0.185 ns), so the
repair stops on its critical endpoint, whose path is a carry chain of about 30 gates through
the band crossing ``channel_42``, and not on a limit. The stage margins stay in
``signoff/pending``.

r28: the rehearsal
------------------

``flow/changes/rehearsal.py`` wrote the patch from r27's final database, the same patch that
trial F of r26 routed: 23 cells in 10 clusters (c09, c19, c22, c31, c43, c44, c45, c58, c67,
c70). The change stage:

.. code-block:: text

   [INFO FLW-0978] 97 Metal2 keep-outs removed over the connected spare pins
   nets rerouted 92: _01212_ _01230_ _01469_ _01509_ _04782_ ...
   [INFO DRT-0199]   Number of violations = 6068.   (then 6066, 6070, 72, 0)
   [WARNING FLW-0984] antenna: routing {u_evaluator.stage3_t_hi\[5\]} again up to Metal5, with 66 nets around their cells
   antenna violations 0
   routing violations 0
   open pins on routed nets 0
   cells added, removed, moved or resized 0
   pins off the patch 0
   metal change routed in 378 s
   metal change flow/changes/rehearsal.patch: 703 s to GDS and views
   BASE-LAYERS PASS: every layer other than metal and via identical, 9 metal and via layers changed

The picture ``r28_change_nets.png`` marks the patch's nets on the layout in green, the long
net of about 1.1 mm among them.

================  ===========  ==========  =============================
Mask              Area (um2)   Polygons    r25 (release 1.4), area
================  ===========  ==========  =============================
Metal1            3.2          243         20.1
Via1              27.3         882         155.6
Metal2            2,555.2      2,952       21,650.8
Via2              122.3        3,393       1,182.0
Metal3            4,687.0      1,805       44,208.6
Via3              19.4         538         139.1
Metal4            995.8        301         10,696.1
Via4              3.5          96          66.7
Metal5            557.6        48          7,041.0
================  ===========  ==========  =============================

The first sign-off of r28 failed ``frozen`` on its own configuration, whose exception
``spare_c*_flop`` matched no change, since the rehearsal clocks only second flops
(``fail listed: 1 frozen.except names that match no change: spare_c*_flop``). It was stopped in
the decks; the configuration now names the five new sinks, and the second sign-off, with
nothing else of the project's on the machine, passed:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 156 s
           note: clock_tree: frozen.except allows 5 changes
   PASS  equiv        6 of 6 items passed, 519 s
   PASS  mutants      2 of 2 items passed, 540 s
   PASS  drc          3 of 3 items passed, 1701 s
   figures: ... cell_area_um2=5.0805e+05 wire_length_um=1.8525e+06 power_mw=48.59 period_ns=8.658
            setup_slack_ns=0.73623 hold_slack_ns=0.0542 ...
   SIGNOFF PASS metal_change: 30 passed; not applicable: rebuilt, levels, faults, record

Its own checks (``make change-checks``) passed but the path-delay correlation and the stage
margins, which compare r27's stages with r28's sign-off (-0.551, -0.515, -0.346 ns):

.. code-block:: text

   FLOORPLAN PASS: 0 failed
   scan flops: 4676, 4676 of them on chains, 5 used spare flops (spare_c09_flop_b spare_c43_flop_b ...)
   PASS  chain     5 used spare flops on a chain ...; u_egress.frame_slot\[9\]$_DFFE_PN0P_/Q to spare_c09_flop_b to u_egress.frame_slot\[7\]$_DFFE_PN0P_/SCD; ...
   INFO  distance  4676 registers to the nearest free spare flop: max 144.1 um, mean 76.0 um, 0 beyond 150 um
   PASS  access    2460 of 2460 signal pins of spare, diode and constant cells with a free access point
   CHANGE PATHS func slow max worst 2.118 ns
   CHANGE PATHS func fast min worst 0.195 ns
   CHANGE PATHS shift slow max worst 33.460 ns
   CHANGE PATHS shift fast min worst 0.195 ns
   BASE-LAYERS PASS: every layer other than metal and via identical, 9 metal and via layers changed

The nets whose wires differ from the base's were counted from the routing of each net in the
DEF of both databases: 734, of which 22 are new nets of the patch. The 92 nets that the stage
routed again are among them; the rest are neighbours that the router moved, the 66 nets of
the one antenna round among them. ``make check-changed-nets`` now makes that count part of the
change's own checks (limit 750); on r28 it passes with the same 734, and on release 1.4's change (r25's
base and change databases) it fails with 8,933 (r25's record gave 7,453 nets rerouted, by the
stage's own count of nets whose wires it removed and that the router drew again).

Before and after
----------------

================================================  ======================  ======================  ==============
Figure                                            r25 (release 1.4)       Release 2.0 (r27, r28)  Target
================================================  ======================  ======================  ==============
base's sign-off                                   \- (r20: PASS)          SIGNOFF PASS (29)       PASS
change's sign-off with ``[frozen]``               OPEN on the tool row    SIGNOFF PASS (30)       PASS
nets with other wires than the base               7,453 (whole route)     734                     at most 750
change's setup slack against the base's           +0.129 ns               +0.007 ns               within 0.03
routing and antenna faults, cells touched         0, 0, 0                 0, 0, 0                 0, 0, 0
masks changed                                     9, 85,160 um2 in all    9, 8,971 um2 in all     listed
change stage, script / to GDS and views           720 / 990 s             378 / 703 s             recorded
spare pins with a free access point               not measured            2,460 of 2,460          all
register to a free spare flop, after the change   258.1 um, 317 beyond    144.1 um, none beyond   150 um
stage margins against the change's sign-off       -0.329 / -0.352 /       -0.551 / -0.515 /       0 to -0.433
                                                  -0.542 ns               -0.346 ns
stage margins against the base's sign-off         -0.200 / -0.223 /       -0.544 / -0.508 /       0 to -0.433
                                                  -0.413 ns (r20)         -0.339 ns
setup / hold, base                                +0.693 / +0.054 (r20)   +0.729 / +0.054 ns      met
flow's own final report, func setup               -0.368 ns (flow's set)  +0.767 ns               no miss
power, clock power, wire                          48.75, 5.397 (groups),  48.55, 5.168 (sign-     49.4, 6.0 mW,
                                                  1.8569 m                off), 1.8496 m          1.8615 m
mutants, all modules                              25 of 30                26 of 30 (r27 and r28)  26
================================================  ======================  ======================  ==============

Not run or not met
------------------

* The stage margins at placement and clock tree, above; two attempts and a third trial so far.
* The path-delay correlation, listed since release 1.0.
* ``signoff run signoff/sk_flagger.toml --release`` on r27's build (at ``414628b``) gave
  ``SIGNOFF PASS sk_flagger: 30 passed; not applicable: frozen, rebuilt, levels, faults`` in
  18 minutes, with the record of ``runs/signoff.csv`` compared (18 of 18).
* The floorplan check of r27 failed on its own count of the second flops; it passes on the same
  database with the mended script, which the commit of release 2.0 carries.
* A 20-second run of the floorplan check and the conversion of r27's pictures ran during the
  first two minutes of r28's sign-off, before its mutation check started.
