r7: clock tree grown per band
=============================

Run r7 took the placement of r6 (``build/flow_r7``, a copy of ``build/flow_r6``) and
rebuilt everything from the clock tree on, to find and remove the cause of the hold
misses of r6. It was then placed again with the port buffers moved to their pins, and
routed, finished and taken through the whole sign-off. The flow ran at 8 threads.

Diagnosis
---------

The tree builder lays one H-tree over every sink of a clock net and then moves each
buffer that lands on a macro to the nearest free site. With the middle macro row
between the two bands, that site was often on the other side of the row. In r6 a leaf
buffer of ``u_delay.u_gate_write.gclk`` sat at (1152, 287) um in the data band and clocked
registers at y = 742 to 754 um north of the row. Five of the nine clock gates had
registers in both bands, and the gates of the delay and mask units had been placed in
the other band from most of their registers. ``scripts/clock_tree.tcl`` counts the
clock nets whose driver and a sink are on opposite sides of the row:

.. code-block:: text

   r6  read build/flow_r6/.../4_cts.odb at typ, placement parasitics
       north   4135 registers, insertion 1.413 to 1.718 ns, mean 1.590 ns
       south    530 registers, insertion 1.391 to 1.778 ns, mean 1.641 ns
       clock nets across the middle row 53
       clock buffers 1294, 58478 um2

Those routes were far longer than the tree builder's estimate. Their clock pins were
slow, so r6 gave 23 registers a buffer of their own after a first global route, and
those registers were then clocked up to 0.3 ns later than their neighbours: the worst
hold path of r6 (``u_accumulate.finished_channel[5]`` to ``u_delay.write_channel[5]``,
-0.274 ns at fast) ends on one of them.

Fix
---

- ``flow/clock_bands.tcl`` (before the tree) parts the sinks at the join of the middle
  row's two halves. A clock gate with registers on both sides gets a copy with the same
  enable, test enable and clock for the smaller side (four gates), every gate is placed
  at the centre of its own registers, and the clock port's net gets one buffer a side.
  The tree builder then grows a separate tree in each band.
- The tree uses ``sg13g2_buf_8`` (a ``buf_16`` at the root) in place of ``buf_16``
  everywhere, which had taken 58,000 um2.
- ``flow/clock_leaves.tcl`` and the far-gate buffers of ``flow/cts.tcl`` are gone.
- The macro taps of ``flow/cts.tcl`` now aim at 1.16 ns at slow, with at least 0.40 ns
  at fast, and choose their tap again four times from measured delays. A first try at
  1.0 ns gave leads of 0.85 to 1.03 ns at slow and 0.27 to 0.36 ns at fast, and hold
  repair then put 125 delay cells on macro inputs (finding R8).
- Repair covers the typical corner as well as slow and fast (``CORNERS``).
- ``flow/pre_resize.tcl`` moves each port buffer to its pin; in r6 the east buffers sat up
  to 1.1 mm from their pins (class of the capacitance misses).

.. image:: r7_routed_clock_tree.png

The picture shows the routed clock nets of r7. Only the trunk to the south band's
buffer and two macro taps cross the middle row, in the channel east of the west macro
column. The same picture of r6 is ``r6_routed_clock_tree.png``.

Results
-------

Insertion delay and skew at the registers are from ``make check-clock`` on the tree
stage's database (placement parasitics); sign-off figures from ``signoff run`` with a
copy of the configuration that reads ``build/flow_r7``.

=====================================  ======================  ======================
Figure                                 r6                      r7
=====================================  ======================  ======================
insertion, mean, slow / typ / fast     2.531 / 1.596 / 1.075   3.167 / 1.970 / 1.304
skew at the registers, slow            0.563 ns                0.319 ns
skew at the registers, typ             0.386 ns                0.197 ns
skew at the registers, fast            0.297 ns                0.142 ns
macro lead, mean, slow / fast          1.155 / 0.496 ns        1.172 / 0.469 ns
clock nets across the middle row       53                      3
clock buffers                          1,317 (58,812 um2)      1,201 (33,380 um2)
per-register leaf buffers              23                      0
slowest clock pin at typ, global route 117.6 ps (after leaves) 107.2 ps
hold cells, tree + global route        275 + 145               32 + 7
delay cells on macro inputs            0                       0
sign-off hold, slow / typ / fast       -0.079 / -0.239 /       met (+0.014 ns worst)
                                       -0.274 ns
sign-off capacitance misses at slow    2                       0
sign-off setup at slow                 +0.692 ns               -0.274 ns (2 endpoints)
=====================================  ======================  ======================

Insertion delay grew by about 0.6 ns at slow, from the smaller buffers and the band
level, and skew fell by 40 to 50% at every corner. Clock-pin slew is met by
construction, so no register needs a buffer of its own.

Setup now misses on two endpoints. The path from ``u_accumulate.restart_integral_4``
(north band, clock at 3.226 ns) to ``u_accumulate.integral_write[17]`` (south band,
3.014 ns) loses 0.21 ns to the skew between the bands, and its first two cells, a
``sdfrbpq_1`` and an ``inv_1``, drive 201 fF and 175 fF of wire that detours through
the west channel. Global-route repair had met it at +0.004 ns, with no margin. The next
run repairs with 0.2 ns of setup margin (``SETUP_SLACK_MARGIN``).

Sign-off of r7 also failed antenna on two nets that the detailed router's three diode
rounds did not mend (``net8851``, ratio 277, and ``net10976``, ratio 328, both on
Metal2, against 200). Equivalence passed with the copied clock gates, and the grid,
routing, IR drop and LVS checks passed.
