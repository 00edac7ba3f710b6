r5: fixes for the misses of r4
==============================

The flow ran again from the floorplan with the changes that r4 called for: the
Metal5 straps of the two nets nine rows apart instead of ten, meant to put every
strap over a rail of its own net; 1.8 um or more between the two halves of the middle macro
row, with a blockage over the row of sites between DLY0 and PYR_B and between
DLY2 and MASK; repair to 20% under Liberty's slew and capacitance limits; a
buffer of its own for each register whose clock edge was slower than 0.12 ns at
global route (28 of them); and hold repaired at global route with a 0.1 ns
margin. The whole sign-off then ran on the new database.

===============  ========  =======  ==========  ========  ====  ==========  ============
Stage            WNS (ns)  TNS      Hold (ns)   Overflow  DRC   Instances   Area (um2)
===============  ========  =======  ==========  ========  ====  ==========  ============
place            +1.139    0        -0.697      -         -     25,496      1,841,311
clock tree       +0.039    0        +0.050      -         -     27,513      1,935,295
global route     +0.059    0        -0.038      0         -     28,138      1,944,616
detailed route   -         -        -           -         0     28,174      1,944,812
final            +0.380    0        -0.192      -         0     28,174      1,944,812
===============  ========  =======  ==========  ========  ====  ==========  ============

The clock pin slews and the slew and capacitance limits now pass at every corner,
where r4 had 14 clock pins and 13 other pins over. Hold got worse:

.. code-block:: text

   FAIL  slack  hold/func/fast_1p32V_m40C: -0.15821 ns (at least 0), u_accumulate.finished_channel[5]$_DFF_PN0_/Q to u_delay.write_channel[5]$_DFF_PN0_/D; 33 of 10260 endpoints miss
   FAIL  slack  hold/func/typ_1p20V_25C: -0.08388 ns (at least 0), u_accumulate.finished_channel[5]$_DFF_PN0_/Q to u_delay.write_channel[5]$_DFF_PN0_/D; 2 of 10260 endpoints miss

=====================================  ============  ============
Figure                                 r4            r5
=====================================  ============  ============
clock pins over 150 ps at typical      14            0
slew and capacitance misses            13            0
hold at fast, sign-off (ns)            -0.045 (16)   -0.158 (33)
macro inputs behind delay cells        2             48
=====================================  ============  ============

The wider hold margin at global route did not hold up after extraction. The
gated subtrees and the registers with a clock buffer of their own still came out
up to 0.15 ns later than the global-route estimate, and the repair there did
not converge (-0.038 ns left). It also gave delay cells to 45 DIN pins of PYR_A
and 3 of PYR_B, against review finding R8, so the margin is back at 0.05 ns.
Hold wants a repair on the routed database with extracted parasitics, which the
flow does not have yet.

The short between VDD and VSS on Metal5 at (75.4, 34.0) um stayed. pdngen lays
the VSS strap first, at the offset, and the VDD strap above it, so the smaller
spacing moved the VDD straps onto VSS rails and left the VSS straps on VDD rails.
``flow/pdn.tcl`` now sets the offset to 22.68 um, which puts the VSS straps on
VSS rails (37.8 um and every 75.6 um above) and the VDD straps on VDD rails
(71.82 um). On the grid step alone, no rail stack of one net then crosses a
Metal5 strap of the other, where the r5 grid had 1,356 such crossings that pdngen
had kept apart all but one. The flow has not run with it yet.

The sign-off run on r5 ended before its DRC check finished: the process stopped
while the deck was running, and no verdict or ``report.json`` was written. Every
other check had printed its line by then:

.. code-block:: text

   PASS  design bench coverage gatesim size equiv rtl structure crossings placement
         parasitics corners grid macros antenna power ir sdc constrained exceptions
   FAIL  slack        hold/func/fast_1p32V_m40C: -0.15821 ns, 33 of 10260 endpoints miss
   OPEN  routing      1 short, VDD to VSS on Metal5 at 75.400 34.020 um
   OPEN  lvs          VDD shorted to VSS
   FAIL  mutants      nothing fails under the pending row sk_flagger:mutants:all (26 of 30 caught)

The clocks and electrical checks failed only on their stale pending rows, which
are removed, and so is the mutants row. DRC of the r5 GDS was run again on its
own (``signoff run --only drc``); its result is in the run table.

The DRC run on the r5 GDS alone took 24 minutes and found nothing: NW.b1 is
cleared by the 1.8 um gap between the back-to-back macros, and the TV1.a
markers of r4 are gone with the changed strap spacing.

.. code-block:: text

   FAIL  drc  3 of 5 items passed, 1442 s
         fail pending/rule/NW.b1: nothing fails under the pending row sk_flagger:drc:rule/NW.b1: remove the row
         fail pending/rule/TV1.a: nothing fails under the pending row sk_flagger:drc:rule/TV1.a: remove the row

Both rows are removed. The r6 GDS, with the later strap offset, has not been
through DRC.
