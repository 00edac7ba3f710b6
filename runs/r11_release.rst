r11: release run from a clean checkout
======================================

Run r11 is ``make signoff RECORD=1`` from a fresh clone of commit ``4084e98`` with an
empty build folder, at 8 threads: synthesis, floorplan, placement, the tree, global and
detailed routing, the ECO stage, the GDS, the hand-off views, the whole sign-off and
every own check, in 46 minutes. It is the run that release 1.0 rests on.

.. image:: r11_routed_layout.png

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           0.10192 % (at most 3), 1.22 mV at clkload50; 0.0645 %, 0.774 mV
   PASS  power        51.62 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  mutants      86.667 % (at least 85), 26 of 30 caught; 85 % (at least 70), 17 of 20
   PASS  coverage     99.884 % of lines, 99.286 % of branches
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=5.0015e+05 power_mw=51.621 period_ns=8.658
            setup_slack_ns=0.22493 hold_slack_ns=0.018806 ...
   SIGNOFF PASS sk_flagger: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC notes that density was not checked, and that the kit's SRAM macros are black
boxes in DRC and LVS.

Own checks
----------

.. code-block:: text

   FLOORPLAN PASS: 0 failed
   RESET-X PASS
   SCAN-SHIFT PASS
   slow macro offset   -1.181 ns (macros early; window 0.72 to 1.20 ns early)
   fast macro offset   -0.469 ns (macros early; window 0.29 to 0.60 ns early)
   utilization  53.77% placed, 54.90% final (53% within 2.5 points)   UTILIZATION PASS
   VIEWS PASS (abstract; block and model at slow, typ and fast)
   TOPMETAL2 PASS
   path delay, estimate against extracted: 200 paths, mean +5.11%, worst +13.69%, 129 over 5%
   RC-CORRELATION FAIL
   placement +1.211, clock tree +1.198, global route +0.209 ns over sign-off's +0.225 ns
   STAGE-MARGINS FAIL

``make signoff`` therefore ended with an error. The two misses are the specification's
flow-correlation and stage-margin targets; their causes and the attempts made are in
``signoff/pending``, the record of r6's correlation study and the record of r8 and r9.

Flow figures
------------

=====================================  =========================================
Figure                                 r11
=====================================  =========================================
tie cells shared, port buffers moved   1,940 removed, 55 moved
hold cells, tree + route + ECO         53 + 13 + 46 (ECO: 751 um2)
delay cells on macro inputs            0
ECO, setup at slow                     -0.221 ns before, +0.179 ns after
ECO, capacitance repairs               4 drivers resized, 4 macro outputs buffered
skew at the registers, slow/typ/fast   0.323 / 0.214 / 0.160 ns (tree stage)
insertion, mean, slow/typ/fast         3.239 / 2.020 / 1.342 ns (tree stage)
instances without fill                 25,288
cell area                              500,148 um2
=====================================  =========================================

The layout equals that of r9f (the ECO of r9, same figures in every report), as the
flow repeats exactly at a fixed thread count.

.. image:: r11_routed_clock_tree.png

Release bars
------------

``signoff run signoff/sk_flagger.toml --release`` on the same build, after r11 had
written ``runs/signoff.csv``, compared the record and passed in 8.6 minutes:

.. code-block:: text

   SIGNOFF PASS sk_flagger: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars do not read the project's own checks, so the two misses above stand.
