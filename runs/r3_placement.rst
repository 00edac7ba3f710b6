r3: placement at five scales
============================

The full design (NUM_SCALES 5) went through floorplan, power grid, scan
replacement and stitching, global and detailed placement with
``make place check-floorplan`` on 8 threads, in 3 minutes 40 seconds. Run r2
was the same flow at four scales, in the mixed-row floorplan.

.. image:: r3_placed.png

The floorplan generator chose three columns. The core is 2346.72 x 1466.64 um
in a die of 2394.72 x 1496.88 um, and utilization ((cells + macros) / core) is
54.18% after placement against the 53% target. The west column holds ACC_S2,
ACC_S1 and ACC_INT, the middle one PYR_A, PYR_B, DLY0 and DLY1, and the east one
MASK, DLY2 and DLY3 under a free north corner for the evaluator. Most logic sits
in the north band, as planned for the statistics path.

Lines from the reports (``placed_timing_func.log``, ``placed_timing_shift.log``
and the floorplan check):

.. code-block:: text

   func   worst slack max 1.155   tns max 0.000   worst slack min -0.704
   shift  worst slack max 20.120  tns max 0.000   worst slack min 0.131
   u_accumulate.u_acc_s2.rd_data[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)  8.064  6.909  1.155 (MET)
   PASS  utilization  54.18% (cells 475342 um2, macros 1389371 um2, core 3441793 um2; target 53% within 2.5 points)
   PASS  scan balance 4665 of 4665 scan flops on chains, 583 to 584 a chain

The worst setup paths are the SRAM read captures, with DOUT arriving at 6.9 ns
as the plan expected. The early macro clock of the tree stage adds about
0.8 ns to them. The hold misses are all on macro DIN, BM and ADDR inputs with
ideal clocks, which the same early clock clears.

==================  ======================  =====================
Figure              r2 (four scales)        r3 (five scales)
==================  ======================  =====================
floorplan           mixed rows              three columns
WNS / TNS (func)    +1.065 / 0 ns           +1.155 / 0 ns
hold (ideal clock)  -0.675 ns               -0.704 ns
instances placed    24,070                  25,460
==================  ======================  =====================

The estimated congestion (RUDY) is highest over the north band and along the
south edge of the middle macro row:

.. image:: r3_congestion_estimate.png

Not checked in this run: routing, extracted parasitics and the fast corner.

The floorplan check (``scripts/check_floorplan.py``, run by CI on this
database) was seen to fail twice on bad inputs built for the purpose: a
database with PYR_B flipped and a cell moved into a channel, and one whose
macro grid was built at a 100 um pitch, where it reported the VDDARRAY! stripes
left without a via (the failing case of review finding R9).
