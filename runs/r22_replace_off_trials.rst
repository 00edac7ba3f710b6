r22: trials of the replacement-off change
=========================================

Run r22 is the set of trials that made the replacement-off change (release 1.4) on release
1.3's routed database. Every trial ran ``make metal-change`` with
``eco/replace_off/layout.patch`` at 8 threads on a copy of r20's build (``/var/cache``), whose
base is release 1.3's: a fresh ``make flow`` of this commit gave a GDS whose 34 layers are all
identical to r20's (``make check-base-layers``, 0 layers changed, 67 s). None of the trials is
signed off; the release run r23 is.

Resynthesis
-----------

``make eco-synth`` synthesized the changed RTL in 28 s. Against the base's netlist it has six
more registers and one renamed merged register:

.. code-block:: text

   > \u_config.replace_even$_DFFE_PN0N_
   > \u_config.replace_odd$_DFFE_PN0P_
   > \u_config.shadow_replace_off$_DFFE_PN0P_
   > \u_config.staged_replace_off$_DFF_PN0_
   > \u_egress.integral_replace_off$_DFFE_PN0P_
   < \u_egress.status[4]$_DFFE_PN0P_
   > \u_egress.status[6]$_DFFE_PN0P_
   > \u_egress.status[7]$_DFFE_PN0P_

``status[4]`` and ``status[6]`` both hold the constant 1 of ``NUM_SCALES`` in word 527 and are
one register; each synthesis names it after another of the two bits.

Patch
-----

The first patch used c67 for ``staged_replace_off``. The router found no access point for the
pin ``A1`` of the c67 MUX2, first while it stayed on its tie net and then when the patch used
it:

.. code-block:: text

   [ERROR DRT-1231] Pin spare_c67_mux2/A1 does not have access point

c72 took c67's place. The stage now removes the wires of the nets within 1 um of a cell with
such a pin, up to Metal3, and routes again (up to five times).

Routing only the changed nets
-----------------------------

With the stage's default scope, which reroutes the changed nets and keeps every other wire,
the detailed router left thousands of faults at the used clusters and did not repair them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5332.      (64th iteration, all at the clusters)
      2603 Short   1547 Metal Spacing   377 Off Grid   326 Min Area   244 Cut Spacing   235 Cut Short

The shorts were between the new nets and kept wires over the spares' pins, mostly output
pins, which were unconnected in the base, so the base's routes ran over their access points.
Removing also the wires of the nets within 1 um of every changed cell on Metal1 and Metal2
(188 nets more) made it worse (23,234 faults after the first iteration, 45,134 after the
second), and so did rerouting every net within 50 um of the changed cells (3,414 nets): seven
pins found no access point in five rounds, and the first iteration ended with 1,011,201 faults.
The rehearsal r21, with three cells, had routed this way.

Routing the whole block again
-----------------------------

With ``METAL_CHANGE_ROUTE=all`` every signal net loses its wires after the global route, and
the detailed router draws the block again, as the flow does. That converged in ten minutes
like the flow's own route (8,950, 906, 602, 6, 3, 3, 0 faults) with no open pin and no cell
changed. It left antenna faults on nets far from the change, which the base's wires did not
have, since the router now joins some long runs to their drivers through a jog on the layer
above (``scan_out_1_south_net``: a 330 um Metal2 run that meets its driver only through
Metal3):

.. code-block:: text

   Net: scan_out_1_south_net   Pin: output2540/A    Layer: Metal2   Cumulative area ratio: 372.89  (VIOLATED)
   Net: _13666_                Pin: _19041_/C       Layer: Metal3   Cumulative area ratio: 244.06  (VIOLATED)
   Net: net13255               Pin: fanout13263/A   Layer: Metal2   Cumulative area ratio: 207.69  (VIOLATED)

The net ``integral_replace_off_north`` of the patch broke the ratio on the c59 MUX2 too (262 on
Metal4); the patch now ends that net on the ``buf_8`` of c29 and c59, whose inputs have three
times the gate area. Routing a faulty net again from its guides with other seeds of the
router's order (seeds 2 to 5), or the whole block with seed 20, gave the same faults. Routing
it with the nets within 3 um of its driver and gates fixed ``_13666_`` but not the other two.

Sign-off of a trial
-------------------

Sign-off was run with ``--only equiv,rtl,frozen,slack,clocks,electrical`` on the database of
the whole route before its antenna rounds:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 46 s
   FAIL  frozen       6 of 8 items passed, 56 s
           fail clock_tree: 1 changes: spare_c72_flop (was on spare_c72_tie_low_0.L_LO, is on clock_leaf_277.X)
           fail listed: 1 frozen.except names that match no change: spare_c67_flop
   PASS  electrical   19 of 19 items passed, 80 s
   PASS  slack        39 of 39 items passed, 80 s
   PASS  clocks       10 of 10 items passed, 124 s
   PASS  rtl          ...
   figures: period_ns=8.658 setup_slack_ns=0.82181 hold_slack_ns=0.066502

The frozen failure was the configuration's list of new sinks, which still named c67; it now
names c72. Equivalence with the resynthesized netlist passed at the first attempt.

The bench, coverage and mutants ran on the changed RTL (``make eco-bench``) beside a routing
trial: bench 14 of 14 and coverage 3 of 3 passed, and the mutation bar failed at 25 of 30
(83.3%, bar 85%) because the proof of mutant 32 (``out_flag`` never reset, mutant 31 of the
base's draw) ran out of CPU time under that load, as in r20's first sign-off. The mutant that
touches the new logic (mutant 0, ``integral_replace_off`` stuck at 0) was caught by
``replace_off_restart``; the other survivors are the base's (``tb/README.rst``). Control
mutants: 17 of 20.
