r6: power-grid offset, routing and timing checks
================================================

The flow ran once more from synthesis in its own folder (``build/flow_r6``) with
the corrected offset of the core Metal5 straps in ``flow/pdn.tcl`` and the hold
margin back at 0.05 ns. The whole sign-off was not run on it. The routing,
grid, timing and LVS checks were run on its final database with a copy of the
sign-off configuration that points at that folder.

.. image:: r6_routed_layout.png

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          12 of 12 items passed
   figures: period_ns=8.658 setup_slack_ns=0.69163 hold_slack_ns=-0.2745
   FAIL  electrical   capacitance/func/slow_1p08V_125C: 2 pins over; worst output2544/X 310.9 fF (at most 300)
   FAIL  slack        hold/func/fast_1p32V_m40C: -0.27447 ns, u_accumulate.finished_channel[5]$_DFF_PN0_/Q
                      to u_delay.write_channel[5]$_DFF_PN0_/D; 53 of 10260 endpoints miss
                      hold/func/slow_1p08V_125C: -0.078936 ns; 3 of 10260 endpoints miss

The VDD to VSS short of r4 and r5 is gone from both the routing check and LVS,
so the strap offset was its cause. Setup slack at slow is +0.692 ns.
After the tree no macro input sits behind a delay cell (review finding R8), and
the macro clocks arrive 1.06 to 1.27 ns ahead of the registers at slow and 0.39
to 0.50 ns at fast.

Hold is worse than in r5 and now misses at slow too. The worst paths all end on
``u_delay.write_channel`` and similar registers that ``flow/clock_leaves.tcl``
gave a clock buffer of their own at global route to meet the 150 ps clock-pin
slew. That buffer delays their clock by up to 0.3 ns against the launching
registers next to them, and the hold repair at global route, which runs before
the buffers' wires are extracted, does not see all of it. The next step is a
scripted ECO on the routed database: read the extracted parasitics of each
corner, repair hold with the kit's delay cells away from the macro pins, and
route the touched nets incrementally.

==========================  ==================  =================
Figure                      r5                  r6
==========================  ==================  =================
VDD to VSS shorts           1                   0
hold at fast (ns)           -0.158 (33)         -0.275 (53)
hold at slow (ns)           met                 -0.079 (3)
capacitance misses at slow  0                   2
macro inputs behind delay   48 (global route)   0
==========================  ==================  =================
