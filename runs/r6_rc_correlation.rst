Flow correlation on r6: the global-route estimate
=================================================

The specification's flow correlation target compares the estimate that the
flow makes after global routing (``estimate_parasitics -global_routing`` with
the wire RC of ``flow/layer_rc.tcl``) with OpenRCX on the routed database. We
measured it on the final database of r6 with ``scripts/rc_correlation.py``,
which estimates from the global routes kept in that database and extracts with
the kit's nominal rules:

.. code-block:: text

   Metal2          385.4           0.1405           0.1374    +2.2%
   Metal3          669.3           0.1619           0.1610    +0.6%
   Metal4          188.3           0.1388           0.1423    -2.5%
   Metal5          267.2           0.1551           0.1534    +1.1%
   path delay, estimate against extracted: 200 paths, mean +6.68%, mean |%| 6.68%, worst +17.55%, 141 over 5%, 0 not found again
     +17.55%  5.700 ns  u_ingress.slot[6]$_DFF_PN0_/Q -> u_mask_unit.flag_count[0]$_DFFE_PN0P_/D
   RC-CORRELATION FAIL

The capacitance per micron of every layer is within 2.5%, so the error lies in
the wire that the estimate builds, not in the layer values. The global-route
stage of r6 is too pessimistic for the same reason: its WNS is +0.101 ns with
the global-route estimate at slow, against +0.692 ns at sign-off (-0.590 ns,
where the specification allows -0.433 ns).

Diagnosis
---------

The estimator's own trace (``set_debug_level EST est_rc 2``) shows how each
net is built. The global route runs from GCell centre to GCell centre, and
every pin is then joined to the centre of its own GCell by a Manhattan wire on
the layer above the pin:

.. code-block:: text

   (1184.40, 1177.20)  3 -> (1213.20, 1177.20)  3 l=28.80
   [DEBUG EST-est_rc] net9311:11 -> place9313/A (1211.81, 1173.73) 4.87u layer=2 r=0.002 via_res=0.002 c=0.001

We split the estimate of every signal and clock net of r6 into its
centre-to-centre segments and its pin stubs, and set both against the routed
wire of the same net:

================  ======  ===========  ============  ===========  ==============
Routed length     Nets    Routed (mm)  Segments      Pin stubs    Estimate
                                       (mm)          (mm)         / routed
================  ======  ===========  ============  ===========  ==============
under 5 um        4,462   14.9         17.3          33.9         3.44
5 to 10 um        5,233   38.8         39.8          47.2         2.24
10 to 40 um       9,433   194.2        192.3         96.2         1.49
40 to 160 um      6,314   518.8        504.9         122.2        1.21
over 160 um       2,325   952.4        949.1         41.8         1.04
all               27,767  1,719.1      1,703.4       341.3        1.19
================  ======  ===========  ============  ===========  ==============

The segments alone match the routed length within 3% in every class above
5 um. The stubs add 3.64 um a pin (93,783 pins), which is a quarter of the
GCell in x and in y, as for pins spread evenly over a GCell of 7.2 um. They
count the pin-to-pin span a second time, since the segments already cover it
on average. Nets under 40 um come out 1.5 to 3.4 times their routed length.

To test this we wrote the estimate as SPEF, took the stub wire out (keeping
its via) and read the file back. Read back unchanged, the SPEF gives exactly
the estimate's delays. Both rows have the via resistance described below.

=============================  ===========  ===========  ===========  ====================
Estimate on r6                 Mean         Worst        Over 5%      Global-route WNS
=============================  ===========  ===========  ===========  ====================
as the tool makes it           +6.75%       +17.59%      140          +0.097 ns
pin stub wire removed          +0.46%       +12.43%      4            +0.705 ns
=============================  ===========  ===========  ===========  ====================

So the stubs are the cause of both misses. Without them four paths remain over
5%, all through long nets on Metal4 and Metal5 whose routed length the global
route matches. Net ``net10580`` (1,069 um routed, 1,073 um of segments) loads
``u_ingress.slot[6]$_DFF_PN0_/Q`` with 0.159 pF in the estimate and 0.131 pF
after extraction. Global routing fills only 6 to 7% of these layers, and a
long wire there probably sees fewer neighbours than the share in
``flow/layer_rc.tcl`` assumes. Without stubs the global-route WNS is also 14 ps
more optimistic than sign-off, which the stage-margin target does not allow.

The GCell can't be made smaller in the installed OpenROAD. Its size is 15
routing pitches of Metal4 (7.2 um, ``getTileSize`` 7200), ``global_route`` has
no option for it (``-grid_origin`` only moves the grid) and ORFS has no
variable. A shifted origin would not help, since the stubs average 1.80 um in x
and 1.77 um in y. ``estimate_parasitics`` offers only ``-placement`` and
``-global_routing``. ``set_global_routing_region_adjustment`` exists but only
changes capacity.

Global-route settings
---------------------

The router skips nets that have detailed wires, so we routed a copy of the r6
final database again with its signal wires removed, copied the new guides into
a second copy that keeps the wires, and ran ``scripts/rc_correlation.py`` on
it. Every case has the via resistance below. Times are for ``global_route`` on
three threads (the flow's own run on eight threads took 22 s).

=======================================  ========  ==========  ========  ========  =======
Global route of r6 again                 Time (s)  Wire (mm)   Mean      Worst     Over 5%
=======================================  ========  ==========  ========  ========  =======
flow settings                            12.8      2,252       +7.31%    +20.64%   151
0.3 on every layer                       9.0       2,232       +6.11%    +19.34%   127
no layer adjustment                      8.9       2,206       +6.88%    +19.36%   146
flow settings, ``-resistance_aware``     27.9      2,244       +7.33%    +20.64%   152
flow settings, ``-use_cugr``             2.4       2,382       +3.32%    +102.46%  17
=======================================  ========  ==========  ========  ========  =======

None of them changes the stubs. The lower figures of CUGR are not better
routing: reloaded from its guides, 1,001 pins have no route in the estimate
(EST-0026), and its nets over 320 um are 21% longer than the routed wire. An
estimate made in the routing session and one reloaded from the saved guides
gave the same capacitance on every net, so the check and the flow see the same
estimate.

Via resistance
--------------

``flow/layer_rc.tcl`` took the via resistance from the cut layers of the
database. ORFS sources the platform's ``setRC.tcl`` in detailed placement, and
from ``3_place.odb`` on the cut layers hold its 2 ohm instead of the kit's
20 ohm. The cut resistance read from the r6 databases, and the estimate's via
table (kohm) before the fix:

.. code-block:: text

   1_synth.odb Via1 20.0 TopVia1 4.0 Metal2 0.103
   3_place.odb Via1 2.0 TopVia1 0.4 Metal2 0.5070380012801479
         Via1 |       2.00e-03
      TopVia1 |       4.00e-04

OpenRCX still gives each via the 20 ohm of the via definitions. In an
extraction that keeps every shape apart, the via segments of three nets carry
20 ohm for each cut (40 and 60 ohm where a segment holds two or three).

``flow/layer_rc.tcl`` now reads the resistance of each cut layer from the
kit's technology LEF, and stops if one of the six is missing (tried on a copy
of the LEF without the TopVia2 value). The estimate then has 20 ohm for
Via1 to Via4, 4 ohm for TopVia1 and 2.2 ohm for TopVia2 at every corner.

Before and after
----------------

=========================================  =================  =================
r6, scripts/rc_correlation.py              Before             After via fix
=========================================  =================  =================
mean path delay error                      +6.68%             +6.75%
worst path delay error                     +17.55%            +17.59%
paths over 5%                              141                140
capacitance, Metal2 / 3 / 4 / 5            +2.2 / +0.6 /      unchanged
                                           -2.5 / +1.1%
global-route WNS at slow                   +0.101 ns          +0.097 ns
global route minus sign-off WNS            -0.590 ns          -0.595 ns
=========================================  =================  =================

The via fix is right but small, and it makes the estimate slightly more
pessimistic. Both targets stay missed. Meeting them needs a pin model in the
estimate that joins each pin to the route rather than to the GCell centre, or
a GCell that the tool lets us set. No global-route setting of this OpenROAD
reaches either, and scaling the layer values would only hide the stubs.

The via fix changes neither global-route runtime nor congestion, since the
router does not read it.

Not checked
-----------

The flow has not run with the new via resistance. The repairs at the clock
tree and global route will see slightly more resistance, and sign-off has not
been rerun. The figures are from r6 alone, at the nominal rules. The stub
removal was an experiment on the SPEF and is not part of the flow. The
per-layer adjustments of ``flow/global_route.tcl`` were kept, because the
flatter 0.3 brings no fix and its effect on detailed-route runtime was not
measured. The placement and clock-tree WNS of r6 (+1.151 and +1.350 ns at
slow) are more optimistic than sign-off, which this study did not look into.
