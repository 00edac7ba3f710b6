r17 and r18: release 1.2 from a clean checkout
==============================================

Both runs are ``make signoff RECORD=1`` from a fresh clone of main with an empty
build folder, at 8 threads, on the project's clock tree (record of r16). r17
passed the sign-off command but missed the stage margins, and run r18 is the
one that release 1.2 rests on.

r17: commit 92bc08a
-------------------

Every stage repaired setup to a 0.45 ns margin, the placement's repair
included. The sign-off command passed:

.. code-block:: text

   figures: ... cell_area_um2=4.9027e+05 wire_length_um=1.8469e+06 power_mw=48.394 period_ns=8.658
            setup_slack_ns=0.95091 hold_slack_ns=0.053211 ...
   SIGNOFF PASS sk_flagger: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The stages, each with its own estimate, stayed near the margin that their
repair could reach, while the repair at every stage sped up the paths that bind
at sign-off:

=============  ===========  =====================================
Stage          WNS (ns)     Less sign-off's +0.951 ns
=============  ===========  =====================================
placement      +0.2815      -0.670 (window -0.433 to 0)
clock tree     +0.4551      -0.496
global route   +0.4002      -0.551
=============  ===========  =====================================

On r17's tree-stage database the same netlist read +0.2529 ns with ideal clocks
and the 0.56 ns of setup uncertainty that the constraints give before the tree,
and +0.4551 ns with the tree propagated. With the built tree's 0.26 ns the
ideal figure is +0.5529 ns, so the project's tree costs the worst paths about
0.10 ns, not the 0.3 ns that the constraints allowed for the stock tree (r7).
The placement therefore read 0.2 ns too pessimistic. In r18 the pre-tree
uncertainty is 0.36 ns, placement, tree and the ECO's hold repair keep the
0.2 ns margin, and global route repairs to 0.40 ns.

r18: commit 797f66a
-------------------

``make signoff RECORD=1`` took 53 minutes. The flow ran clean to the hand-off
views, and the sign-off command passed:

.. code-block:: text

   figures: bench_cycles=1.357e+05 bench_samples_per_cycle=1 bench_latency_cycles=33800 synth_cells=21501
            die_area_um2=3.5846e+06 core_area_um2=3.4418e+06 cell_area_um2=4.8921e+05 wire_length_um=1.8399e+06
            power_mw=48.367 period_ns=8.658 setup_slack_ns=0.47857 hold_slack_ns=0.055072 ...
   SIGNOFF PASS sk_flagger: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed but the path-delay correlation:

.. code-block:: text

   FLOORPLAN PASS: 0 failed
   CROSSINGS PASS                       (placed and final: 147 functional, 16 scan links, 0 outside)
   RESET-X PASS
   SCAN-SHIFT PASS
   CLOCK PASS at slow / typ / fast
   UTILIZATION PASS
   RC-CORRELATION FAIL                  (mean +8.37%, worst +19.10%, 180 of 200 over 5%)
   VIEWS PASS abstract, block and model at slow, typ and fast
   placement     WNS minus sign-off WNS -0.207 ns (allowed -0.433 to 0) PASS
   clock tree    WNS minus sign-off WNS -0.159 ns (allowed -0.433 to 0) PASS
   global route  WNS minus sign-off WNS -0.206 ns (allowed -0.433 to 0) PASS
   STAGE-MARGINS PASS
   TOPMETAL2 PASS

The stages lie 0.207, 0.159 and 0.206 ns inside the window's optimistic edge
(sign-off's own WNS) and 0.226, 0.274 and 0.227 ns inside its pessimistic edge,
so none is within 20 ps of either. The repair at global route stopped at
+0.272 ns, short of its 0.40 ns margin, on the paths from
``u_ingress.slot[0]`` to ``u_mask_unit.flag_count``, whose weak drivers on long
wires the estimates read 15 to 19% slow. With less repair before routing,
sign-off's slack fell from r17's +0.951 ns to +0.479 ns, which is what moved
the stages into the window.

``signoff run signoff/sk_flagger.toml --release`` on the same build then
compared the record of ``runs/signoff.csv`` and passed in 10.4 minutes:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sk_flagger: 30 passed; not applicable: frozen, rebuilt, levels, faults

Clock tree
~~~~~~~~~~

From the tree stage's log and ``make check-clock`` on its database:

.. code-block:: text

   [INFO FLW-0940] clock tree: 587 leaves, 70 groups north and 8 south, 47 gate copies
   [INFO FLW-0946] clock tree: 11 of 587 leaves made buf_8 for the clock-pin slew
   [INFO FLW-0943] clock tree: sides' mean arrivals 2.595 and 2.621 ns at slow after 4 root buffers
   [INFO FLW-0944] clock tree: group means 2.652 to 2.772 ns at slow after 84 group buffers
   [INFO FLW-0914] u_pyramid.g_pairs.u_pyr_a.u_macro: data pins' hold 0.073 ns, writing registers of 15 clock nets delayed
   [INFO FLW-0914] u_pyramid.u_pyr_b.u_macro: data pins' hold 0.065 ns, writing registers of 18 clock nets delayed
   slow registers  4665 of 4665 pins, insertion 2.071 to 2.397 ns, mean 2.157 ns, skew 0.326 ns
   typ registers   4665 of 4665 pins, insertion 1.301 to 1.505 ns, mean 1.362 ns, skew 0.204 ns
   fast registers  4665 of 4665 pins, insertion 0.854 to 0.992 ns, mean 0.906 ns, skew 0.138 ns
   slow macro offset -1.144 ns, typ -0.712 ns, fast -0.465 ns (macros early)

The macros lead by 1.115 to 1.185 ns at slow and 0.451 to 0.490 ns at fast.
The tree stage's own log gives 0.405 to 0.442 ns at fast, since it takes each
pin's earliest arrival over the corners it has loaded, with the early derate,
where ``make check-clock`` times the fast corner alone. Hold
cells: 1 at the tree stage, 7 at global route and none in the ECO stage, whose
own timing ended at +0.501 ns of setup at slow and +0.062 ns of hold at fast.

Power by group
~~~~~~~~~~~~~~

``make power-groups`` on r18's final database, with its sign-off's parasitics
and workload activity:

.. code-block:: text

   clock network     890   5.035 mW  (684 tree buffers 4.164, 88 balance buffers 0.291,
                                      29 macro feed buffers 0.428, 33 late writers' buffers 0.034,
                                      56 clock gates 0.118)
   registers        4665   9.885 mW
   macros             10  30.826 mW
   other buffers    5710   1.371 mW
   other logic     13968   1.251 mW
   total                  48.368 mW  (sign-off 48.367 mW, +0.00%)

The clock network now draws a tenth of the block's power, against a sixth in
r15. The three accumulator macros, with a read-modify-write every sample, are
still most of it.

Correlation
~~~~~~~~~~~

Both estimates were compared with extraction on r18's routed database with
``scripts/rc_correlation.py`` on the 200 worst setup paths:

======================  ==============  ==============  ==============
Estimate                Mean            Worst           Over 5%
======================  ==============  ==============  ==============
placement               +3.61%          +15.03%         60
global route            +8.37%          +19.10%         180
======================  ==============  ==============  ==============

Per-layer capacitance is within 4.4% (Metal2 +4.3%, Metal3 +3.1%, Metal4 +4.4%,
Metal5 -4.3%). The worst paths of both are the ingress slot counter's fanout
to the mask unit's flag counters, long nets behind ``buf_2`` and ``nand2_1``
drivers. The global-route estimate stays in use after global routing, as the
plan says, and the target stays open in ``signoff/pending``.

Before and after
~~~~~~~~~~~~~~~~

==============================================  ==========================  ==========================
Figure                                          r15 (release 1.1)           r18 (release 1.2)
==============================================  ==========================  ==========================
mean register insertion at slow                 3.554 ns                    2.157 ns
register skew at slow                           0.794 ns                    0.326 ns
register insertion at typ / fast, mean          2.203 / 1.456 ns            1.362 / 0.906 ns
register skew at typ / fast                     0.492 / 0.326 ns            0.204 / 0.138 ns
macro offset at slow / fast                     1.189 / 0.449 ns            1.144 / 0.465 ns
hold cells, tree + global route + ECO           331 + 27 + 77               1 + 7 + 0
clock network power at typical                  8.533 mW                    5.035 mW
total power (sign-off)                          51.950 mW                   48.367 mW
wire length (sign-off)                          1.8615 m                    1.8399 m
setup / hold slack (sign-off)                   +0.646 / +0.034 ns          +0.479 / +0.055 ns
cell area                                       516,380 um2                 489,209 um2
instances without fill                          26,694                      25,474
static IR drop, VDD / VSS                       0.078% / 0.080%             0.18% / 0.11%
stage margins: placement, tree, global route    -0.334, -0.289, -0.431 ns   -0.207, -0.159, -0.206 ns
path delay, global-route estimate               +10.15%, 195 over 5%        +8.37%, 180 over 5%
==============================================  ==========================  ==========================

The static drop doubled, to 2.16 mV on VDD, at a lower total power. The worst
point of both rails is beside the first trunk buffer (``clock_trunk_716``, a
``buf_16`` driving 539 fF at the clock pin, at the south edge), where the grid
is thin. At a sixteenth of the limit it was left as it is.

Weaknesses seen in r18 and left open:

* The copy of the output gate on the south side (``u_egress.u_gate_output``)
  takes its test enable straight from the ``scan_en`` pin's net, through
  1.26 mm of wire, so the pin carries 0.146 pF at slow against 0.012 pF on
  ``test_mode``. The other copies take it from buffered nets. Sign-off's port
  buffer check passed.
* The ECO stage's electrical repair ran without estimated parasitics for the
  nets it buffered (``EST-0027``), and its own setup slack at slow fell from
  +0.808 to +0.501 ns. Sign-off gives +0.479 ns.
* The ECO stage counts ``clock_leaf_197`` at a fanout of nine against eight,
  since it counts the antenna diode on the net; sign-off does not.

.. image:: r18_routed_clock_tree.png

.. image:: r18_routed_layout.png

.. image:: r18_global_route_congestion.png

Not run here: the tree at ``NUM_SCALES`` 3 and 4 (review finding D4), and the
strict antenna deck of the kit, which the sign-off command does not include.
