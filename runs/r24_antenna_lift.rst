r24: antenna faults of the replacement-off change mended by lifting runs
=======================================================================

Run r24 is the set of trials that mended the antenna faults that release 1.4's first release
run (r23) left open, and that measured the mutation check's proof of an equivalent mutant. It
ran in the working build, at 8 threads, on the same base as r20 and r23. None of it is signed
off; the release run that follows it is.

The faults
----------

The change routes the whole block again (``METAL_CHANGE_ROUTE=all``). Its first antenna check
finds six nets over the ratio, the same six in r23 and here, and the rounds of r23 (the nets
around each faulty net's cells within its guides' layers, then other seeds with the nets around
its drivers and gates) left three. Each broke the ratio on a long Metal2 run that met its
driver only through a jog on Metal3, so that the run counted against the gates alone:

.. code-block:: text

   Net: scan_out_1_south_net   Pin: output2540/A               Layer: Metal2   Cumulative area ratio: 372.89  (VIOLATED)
   Net: net13255               Pin: fanout13261/A              Layer: Metal2   Cumulative area ratio: 207.69  (VIOLATED)
   Net: net15786               Pin: u_gate_statistics.u_gate_copy_44/GATE   Layer: Metal2   Cumulative area ratio: 263.10  (VIOLATED)

``scan_out_1_south_net`` runs 337 um north to south from its driver (``scan_out_1_south``, a
``buf_4`` at y = 359 um) to the output buffer at y = 23 um, and its global route is Metal2
alone. ``net13255`` has a 190 um Metal2 run between its two pairs of loads, and ``net15786``
three Metal2 runs of 58 to 151 um to three clock-gate enables.

Lifting the runs
----------------

The trial script took the final database of the change (the working build's, whose antenna
report was r23's, net for net and ratio for ratio), and for each faulty net replaced every
guide run on the faulty layer longer than three routing cells by the same box two layers up
(Metal4, the next vertical layer), with Metal2 and Metal3 kept in the run's two end cells for
the vias. Only those three nets lost their wires, and the detailed router routed them alone:

.. code-block:: text

   faults: scan_out_1_south_net Metal2 net13255 Metal2 net15786 Metal2
   lifted 1 runs of scan_out_1_south_net
   lifted 1 runs of net13255
   lifted 3 runs of net15786
   [INFO DRT-0199]   Number of violations = 0.
   drvs 0
   [INFO ANT-0002] Found 0 net violations.

The gates now see only short Metal2 stubs, and the lifted run meets the driver's via stack on
Metal4. The route took 66 s after 78 s of pin access.

In the stage
------------

The stage (``flow/metal_change.tcl``) now runs this as a lift round before the other rounds
and after each of them (commit 1dba881). ``make eco-change`` in the working build:

.. code-block:: text

   nets rerouted 78: ...
   wires removed from 26076 nets
   [INFO GRT-0302] Inserted 4 jumpers for 1 nets.
   [WARNING FLW-0981] antenna: routing scan_out_1_south_net _13666_ net13255 net15355 net15786 again alone, with their long runs on faulty layers two layers up
   [WARNING FLW-0984] antenna: routing _07491_ again up to Metal5, with 45 nets around their cells
   antenna violations 0
   routing violations 0
   open pins on routed nets 0
   cells added, removed, moved or resized 0
   pins off the patch 0
   metal change routed in 687 s
   BASE-LAYERS PASS: every layer other than metal and via identical, 9 metal and via layers changed

``_07491_`` had no run on its faulty layer to lift, and the neighbour round mended it. The stage
took 687 s to the routed database, against 1,775 s to GDS and views in r23, since two seed
rounds fell away.

``make eco-signoff`` on it, which still read the pending list of r23:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 63 s
           fail pending/*: nothing fails under the pending row replace_off:antenna: remove the row
   FAIL  mutants      1 of 2 items passed, 580 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
           note: survivor 32 (all): .../sk_mask.sv:271: u_mask_unit.out_flag is never reset
   PASS  drc          3 of 3 items passed, 2020 s
   SIGNOFF FAIL replace_off (not signed off): 29 passed; failed: mutants, antenna; not applicable: rebuilt, levels, faults

The antenna check itself passed, and failed only on the stale row, which commit 1dba881
removes. Every other check passed: setup +0.822 ns, hold +0.067 ns, power 48.754 mW, clock
power 5.397 mW, wire 1.85691 m, 188,580 vias, IR drop 0.227%, DRC and LVS clean (r23: +0.825,
+0.067, 48.753, 5.397, 1.85694 m, 188,579 vias).

The proof of mutant 32
----------------------

Mutant 32 of the change's draw (31 of the base's) leaves ``out_flag`` of the mask unit without
its reset; no port shows it (document "Testbench of the flagger", section "Mutants that no run
catches"), and sign-off replaces it by another draw when its proof ends. The CI run of record
on a0cc1c2 failed because the proof did not end and the draw over all modules fell to 25 of 30
against 26; a run of ``.ci/run`` on a clean clone of the same commit had passed. Here it failed
in every run:

==========================================  ============  ===================================
Run                                         Patience, -j  Machine
==========================================  ============  ===================================
bench, coverage and mutants of the change   20, 4         the lift trial (8 threads) beside it
the same                                    20, 1         the change stage beside it
the same                                    20, 4         a whole sign-off beside it
whole sign-off of the change (above)        10, 8         the flow beside it
CI on a clean clone of 1dba881 (base and    10, 4         the release run beside it
change)
==========================================  ============  ===================================

Each proof runs as ``prlimit --cpu=20 yosys-abc -c '... &lcorr; &scl; &scorr; &put; dprove
...'`` at patience 10 and at 20 alike, and its second engine (``pdr``) under ``--cpu=13``. The
help says that a proof undecided after about a minute leaves a survivor and that patience
multiplies every time-out. The mutant's two files were copied while the check ran, and the same
command, by hand with a CPU limit of 90 s, proved it in 21.39 s and 20.02 s of CPU (``Networks
are equivalent``) with the release run and another sign-off on the machine, and in 15.08 and
15.42 s alone, after the release run (r25). In r23 it had ended within the limit (dprove at
10.02 s). The draw over all modules is therefore listed in ``signoff/pending`` as a fault of
the sign-off command, in both configurations; with the row CI passed on 1dba881 in 17 minutes
with the draw open (``OPEN mutants``) in both.
