r19: spare cells, leaves of seven and a test-enable tree
=======================================================

Run r19 is the first build with spare cells. It starts from the floorplan of
r18 (same synthesis and floorplan, 8 threads) and runs placement, the tree,
global and detailed routing, the ECO stage and the final report. It was signed
off in part only (``--only timing,power``; power could not run, see below).
Run r19b repeats it from placement with one change.

Spare cells at placement
------------------------

``flow/spare_sites.py`` covered the 4,665 registers of the global placement
with 71 clusters and added five at the likely places of a change:

.. code-block:: text

   spare_sites: 76 clusters for 4665 registers, lattice offset 0 0 um, farthest register 140.0 um from a spare flop
   [INFO FLW-0982] spares: 684 spare cells in 76 clusters

The site search and its pruning take about two and a half minutes of the
placement stage. The clusters are fixed before legalization, which then moved
cells 2.5 um on average and 28.4 um at most. The placed utilization rose from
54.09% to 54.50%. The placement's worst slack fell from +0.271 to +0.200 ns, the
repair margin, on the same path as in r18 (``u_ingress`` slot to the mask
unit's ``flag_count[64]``, through the long nets of the statistics band).

Clock tree
----------

A first tree with leaves of eight, as in r18, failed at once, since the spare
flops are registers without a clock:

.. code-block:: text

   [INFO FLW-0910] macro clock: registers' mean arrival -inf ns at slow and inf ns at fast, 333 taps
   Error: cts_stage.tcl, 21 Empty command name ""

The register means of the tree stage and of the stage report now leave out
clock pins without an arrival, and ``make check-clock`` counts the free spare
flops apart by their clock pin on a tie net. Before that change it would also
have passed a register whose clock pin had lost its net, since such a pin
reads an arrival of 0 and the check judged only the macro offset. With one
clock pin cut on the tree stage's database it now fails:

.. code-block:: text

   slow registers            4665 of  4665 pins, insertion 0.000 to 2.405 ns, mean 2.146 ns, skew 2.405 ns
   slow free spare flops: 76, clock pins on their tie nets
   CLOCK FAIL: 1 register clock pins off the clock nets ({u_accumulate.block_done_3$_DFF_PN0_/CLK}), 0 without an arrival at slow

The review of the plan's spare cells (finding S1) then showed that leaves of
eight leave 31 free slots in the block, so a spare flop could not be clocked
beside the register that it copies. The tree that was routed has leaves of
seven, and ``scan_en`` now reaches the 64 gates' test enables through a tree of
its own (leaves of up to six gates, a repeater every 400 um):

.. code-block:: text

   [INFO FLW-0940] clock tree: 672 leaves, 80 groups north and 9 south, 55 gate copies
   [INFO FLW-0946] clock tree: 11 of 672 leaves made buf_8 for the clock-pin slew
   [INFO FLW-0947] test enables: 64 gates on 26 buffers, longest wire 443 um, 0 scan-enable buffers removed
   [INFO FLW-0915] registers' mean arrival after the macro taps and later writers 2.146 ns at slow, 0.817 ns at fast

The 443 um is measured before legalization. The longest wire of the test-enable
tree is the one through the west channel, from mouth to mouth, since the middle
row is 443 um tall. In r18 the pin drove one gate copy through 1,258 um (0.234
pF with the scan flops' branch) and other gates sat up to 13 buffers deep,
with 0.610 ns of slew at the worst test enable. The new tree's worst is 0.197
ns. MASK's writers were clocked late as well this time (data-pin hold 0.076 ns
before), beside PYR_A's and PYR_B's.

Routing and ECO
---------------

Global routing had no overflow, with 0.7% more wire than r18. The ECO stage
estimated the nets that it changed (no EST-0027) and added seven hold cells.

Sign-off, in part
-----------------

``signoff run --only timing,power`` on r19's final database:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 68 s
   PASS  slack        39 of 39 items passed, 68 s
   PASS  clocks       10 of 10 items passed, 102 s
   ERROR power        0 of 1 items passed, 61 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL workload: cannot open tests/cases/workload.in.hex (make cases writes it)
   figures: period_ns=8.658 setup_slack_ns=0.7361 hold_slack_ns=0.054123 ...

Power did not run because the working copy had no bench cases, so r19 has no
power figure. Sign-off's worst setup path now runs inside the evaluator
(``stage3_t_lo[0]`` to ``stage4_lo_lower[22]``), which read +0.688 ns at
placement. The buffer that the ECO put on r18's worst path is gone, so setup
is 0.257 ns better than r18's. The stage margins against it:

.. code-block:: text

   placement     WNS minus sign-off WNS -0.536 ns (allowed -0.433 to 0) FAIL, too pessimistic
   clock tree    WNS minus sign-off WNS -0.376 ns (allowed -0.433 to 0) PASS
   global route  WNS minus sign-off WNS -0.370 ns (allowed -0.433 to 0) PASS

The placement stage stood at its repair margin of 0.2 ns, on the flag counter
path whose long nets the placement estimate reads about 0.5 ns slower than
extraction. Run r19b repairs the placement to 0.40 ns, the margin of global
routing. The evaluator paths read 0.47 ns or more at placement, so that repair
does not reach the path that binds at sign-off.

Spare cell check
----------------

``make check-spares`` on the final database:

.. code-block:: text

   PASS  clusters  76 clusters, 76 in the plan, each with flop mux2 nand2 inv a21oi nor2 xnor2 buf delay
   PASS  share     684 spares in 25736 standard cells, 2.66% (1.5% to 3.0%; fill, tap, decap and tie cells not counted)
   PASS  distance  4665 registers to the nearest free spare flop: max 145.0 um (u_pyramid.u_pyr_b.rdata\[1\]$_DFF_P_, c25), mean 77.7 um, 0 beyond 150 um
   PASS  ties      every input of 684 unused spares held by a tie of its own cluster, at most 8 inputs a tie (largest 8)
   PASS  scan      no spare pin on the 5788 scan nets (scan ports, SCD and SCE of the registers, back through buffers)
   PASS  clock     no spare or tie pin on the 1015 clock nets from clk (4665 register and 14 macro clock pins)
   PASS  fixed     912 spare and tie cells dont_touch and FIRM or LOCKED or FIXED
   CHECK-SPARES PASS

The same check on the placed, tree and routed databases found every spare where
the plan put it (share 2.78%, 2.68% and 2.66%, the farthest register at 145.0
um each time). On copies of the final database with one fault each, written by
``scripts/spare_faults.py``, it failed every time:

.. code-block:: text

   supply:  FAIL  ties ... spare_c05_nor2/A on supply net VSS
   level:   FAIL  ties ... spare_c05_nand2/B held by spare_c05_tie_low_1, planned tie_high_0
   cluster: FAIL  clusters 75 clusters, 76 in the plan ...; c05 of the plan (register cover) is missing
            FAIL  distance ... max 176.6 um (u_delay.u_dly3.rdata\[34\]$_DFF_P_, c07), mean 77.9 um, 5 beyond 150 um
   clock:   FAIL  clock ... spare_c05_flop/CLK on clock net clock_leaf_net_45
   scan:    FAIL  scan ... spare_c05_buf/X on scan net spare_fault_scan
   loose:   FAIL  fixed ... not: spare_c05_inv (PLACED, touchable)

A missing, unreadable or spare-free database also fails. A truncated database
is reported as unreadable, after which openroad crashes on exit (status 139).

============================================  ==================  ==================
Figure                                        r18                 r19
============================================  ==================  ==================
spares (share of standard cells)              0                   684 (2.66%)
farthest register from a spare flop           none                145.0 um
utilization, placed and final                 54.09%, 54.58%      54.50%, 55.06%
placement WNS                                 +0.271 ns           +0.200 ns
tree: mean insertion, skew at slow            2.157, 0.326 ns     2.146, 0.353 ns
tree: mean insertion, skew at fast            0.906, 0.138 ns     0.903, 0.147 ns
hold cells, tree + global route + ECO         1 + 7 + 0           0 + 6 + 7
global-route wire, overflow                   2.369 m, 0          2.386 m, 0
longest wire to a test enable                 1,258 um            443 um (placed)
sign-off setup, hold                          +0.479, +0.055 ns   +0.736, +0.054 ns
stage margins                                 -0.207, -0.159,     -0.536 (fail),
                                              -0.206 ns           -0.376, -0.370 ns
============================================  ==================  ==================

Not run on r19: DRC, LVS, the decks, equivalence and the rest of sign-off, power,
and the own checks other than the clock, spare, floorplan and stage-margin
checks.

r19b: placement repaired to 0.40 ns
-----------------------------------

Run r19b starts from r19's floorplan with the placement's setup repair at
0.40 ns, the margin of global routing. The placement then read +0.493 ns and
the tree stage +0.470 ns. Global routing ended at +0.280 ns, short of its
0.40 ns margin, on the evaluator path from ``stage3_t_hi[3]`` to
``stage4_hi_lower[21]``, whose launch clock arrives 0.33 ns after its capture
clock and whose select fans out through a ``buf_1`` under eight loads:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   placement     WNS minus sign-off WNS -0.200 ns (allowed -0.433 to 0) PASS
   clock tree    WNS minus sign-off WNS -0.223 ns (allowed -0.433 to 0) PASS
   global route  WNS minus sign-off WNS -0.413 ns (allowed -0.433 to 0) PASS
   figures: power_mw=48.742 period_ns=8.658 setup_slack_ns=0.69293 hold_slack_ns=0.054152
   figures: cell_area_um2=5.0593e+05 wire_length_um=1.849e+06

The global-route stage stands 20 ps inside the window. Its estimate reads that
path about 0.5 ns slower than extraction, which is the path-delay correlation
that stays open in ``signoff/pending``, so any change that moves the binding
path can take it out again. The ECO stage added 12 hold cells. Power by group
on r19b's final database (``make power-groups``) gives 5.394 mW for the clock
network, against 5.035 mW in r18, for 672 leaves instead of 587:

.. code-block:: text

   clock network    1013        2.372         3.021      0.0004      5.394  11.1%
   total           26316       43.130         5.603      0.0096     48.742 100.0%

Release 1.3 is built from the settings of r19b (run r20).
