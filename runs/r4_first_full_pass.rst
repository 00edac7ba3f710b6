r4: first pass to GDS and sign-off
==================================

The placed database of r3 (NUM_SCALES 5) went on through the clock tree, global
and detailed routing, antenna repair, fill and the final report with
``make handoff`` on 8 threads, which also wrote the GDS and the hand-off views.
From the tree to the views it took about 15 minutes, of which detailed routing
with one antenna round took 7. The whole sign-off then ran once on the routed
database with ``signoff run signoff/sk_flagger.toml -j 8`` in 28 minutes.

A first attempt placed the fill cells ahead of detailed routing. The router then
left 14 antenna violations, and the diodes found no free site (DPL-0036), so the
fill cells now go in after routing, as the stock flow has it.

.. image:: r4_routed_layout.png

Clock tree and global route
---------------------------

The first tree hung the macro clock pins on taps 0.8 ns ahead of the registers'
mean at slow, as planned. At the fast corner that came to 0.30 to 0.37 ns, and
after the 5% derates on the two unshared branches 31 DIN pins of ACC_S1, ACC_S2
and PYR_B still missed hold and got delay cells (review finding R8). We now aim
for 1.05 ns at slow and let a late tap weigh three times an early one, which
gave 1.04 to 1.17 ns at slow and 0.39 to 0.47 ns at fast. Two DIN pins of ACC_S1
(bits 3 and 9) still take a delay cell.

Global routing of that first tree found hold misses of up to 1.63 ns at the fast
corner, all in the gated ``u_mask_unit.clean_clk`` domain. Its clock gate sat in
the statistics band beside its enable logic, 410 um from its subtree in the data
band, and the weak ``sg13g2_slgcp_1`` drove a route that went round the middle
macro row by the east end of the core. The placement estimate had taken 0.072 pF
for that net and global routing gave 0.301 pF. ``flow/cts.tcl`` now puts a
``sg13g2_buf_16`` at every gate whose subtree root is more than 200 um away.

==========================================  ===================  ===================
Figure                                      first tree           r4
==========================================  ===================  ===================
macro clock offset, slow (ns)               0.79 to 0.95         1.04 to 1.17
macro clock offset, fast (ns)               0.30 to 0.37         0.39 to 0.47
macro inputs behind delay cells after CTS   31                   2
hold at global route, before repair (ns)    -1.632 (611 ends)    -0.177 (271 ends)
hold at global route, after repair (ns)     stopped              +0.048
==========================================  ===================  ===================

Global routing ended with no overflow on any layer, with 30% of Metal2 and 31%
of Metal3 in use. The channels between the macro columns carry the crossings
between the bands without overflow (review finding R6):

.. image:: r4_global_route_congestion.png

Stage figures
-------------

Slack is the flow's own, in the flow mode with ``scan_en`` and ``test_mode``
free, over the slow and fast corners together. The final figures come from one
OpenRCX extraction read for both corners.

===============  ========  =======  ==========  ========  ====  ==========  ============
Stage            WNS (ns)  TNS      Hold (ns)   Overflow  DRC   Instances   Area (um2)
===============  ========  =======  ==========  ========  ====  ==========  ============
place            +1.155    0        -0.704      -         -     25,460      1,841,311
clock tree       +0.078    0        +0.050      -         -     27,325      1,930,777
global route     +0.065    0        +0.048      0         -     27,732      1,936,442
detailed route   -         -        -           -         0     27,782      1,936,714
final            +0.168    0        -0.061      -         0     27,782      1,936,714
===============  ========  =======  ==========  ========  ====  ==========  ============

Area counts cells and macros (1,389,371 um2 of macros). Sign-off measured
547,343 um2 of cells without fill, 56.3% utilization, 1.69 m of signal wire and
187,679 vias.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``, with 22 checks passed:

.. code-block:: text

   FAIL  slack        hold/func/fast_1p32V_m40C: -0.044765 ns, u_mask_unit.clean_value_6[5]$_DFF_PN0_/Q to u_mask_unit.clean_pipe_value[253]$_DFF_PN0_/SCD; 16 of 10260 endpoints miss
   FAIL  clocks       slew/func/typ_1p20V_25C: 378.2 ps (at most 150), u_egress.read_position[0]$_DFFE_PN0P_/CLK; 14 of 4665 pins over
   FAIL  electrical   capacitance/func/slow_1p08V_125C: 8 pins over; worst _18883_/Y 343.1 fF (at most 300)
   FAIL  routing      shorts: 1 shorts: VDD to VSS on Metal5 at 75.400 34.020 um
   FAIL  lvs          shorts: VDD [clkbuf_leaf_100_clk_regs/VDD (1008.72, 909.09)] with VSS
   FAIL  drc          rule/NW.b1: 412 markers; rule/TV1.a: 2 markers
   FAIL  mutants      pending/all: nothing fails under the pending row sk_flagger:mutants:all: remove the row
   ERROR record       runs/signoff.csv has no row for sk_flagger
   SIGNOFF FAIL sk_flagger (not signed off): 22 passed; failed: mutants, routing, drc, lvs, slack, clocks, electrical, record

Setup passed everywhere: +1.176 ns in ``func`` at slow, where the worst paths
are the SRAM read captures. Equivalence, the RTL comparison, crossings,
structure, antennas, the grid, power (57.3 mW on the workload) and static drop
(1.7 mV) passed. Each miss stands in ``signoff/pending`` with its figure and
cause:

* Hold. The gated subtrees still came out up to 0.1 ns later after extraction
  than at global route, where hold had been repaired with a 0.05 ns margin.
* Clock slew. Fourteen registers hang alone at the end of tree branches that go
  round a macro, at several times the estimated length.
* Slew and capacitance. Repair stopped right at Liberty's limits, and extraction
  at slow adds about 12% of capacitance.
* The short in routing and LVS. One VDD stack from a Metal1 rail to TopMetal1
  crossed a core Metal5 VSS strap. The straps are a pdngen grid of their own, so
  pdngen did not see them when it stacked the vias, and every VSS strap lay over
  a VDD rail.
* NW.b1. DLY2 and MASK stood back to back 1.44 um apart, under the 1.8 um of
  PWell that the rule wants between their wells.
* TV1.a. Two TopVia1 arrays of VDD overlap with offset cuts at (733.1, 1357.1)
  um, one from the Metal5 strap and one from the rail stack.

Changes that followed
---------------------

Run r5 takes the whole flow again from the floorplan with these changes: the VSS
strap now lies nine rows above the VDD one, so every strap lies over a rail of
its own net (``flow/pdn.tcl``); the two halves of the middle row keep at least
1.8 um apart, with a blockage over any row of sites between them
(``flow/floorplan.py``); repair keeps 20% under the slew and capacitance limits;
hold is repaired at global route with a 0.1 ns margin; and a first global route
finds every register whose clock edge is slower than 0.12 ns at slow and gives
it a buffer of its own (``flow/clock_leaves.tcl``). Keeping the nets into the
macros out of that hold repair with dont_touch was tried and dropped, because
antenna repair then could not connect its diodes to them (ODB-0373). On the r4 database those were exactly the 14 pins
that sign-off found, and two more. TV1.a has no fix yet.

Two misses are not the layout's. The mutant row in ``signoff/pending`` no longer
covers a failure, since 26 of 30 mutants are caught, and sign-off asks for its
removal. The figures record needs a run with ``--record``. Density was not
checked by the decks.
