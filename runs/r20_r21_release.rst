r20 and r21: release 1.3 and the rehearsal of a metal-only change
==================================================================

Run r20 is ``make signoff RECORD=1`` from a fresh clone of main with an empty
build folder, at 8 threads, with the settings of r19b and the spares' supply
fix. Release 1.3 rests on it. Run r21 is the rehearsal of a metal-only change
on r20's routed database.

r20: the flow, commit 33afae8
-----------------------------

The flow ran from the empty build to the hand-off views in 38 minutes and gave
the same stage figures as r19b:

.. code-block:: text

   spare_sites: 76 clusters for 4665 registers, lattice offset 0 0 um, farthest register 140.0 um from a spare flop
   [INFO FLW-0982] spares: 684 spare cells in 76 clusters
   [INFO FLW-0940] clock tree: 672 leaves, 80 groups north and 9 south, 55 gate copies
   [INFO FLW-0947] test enables: 64 gates on 26 buffers, longest wire 443 um, 0 scan-enable buffers removed
   [INFO GRT-0018] Total wirelength: 2384380 um
   setup  func  slow         worst   0.799 ns  total    0.000 ns     0 endpoints     (ECO stage, before)
   setup  func  slow         worst   0.706 ns  total    0.000 ns     0 endpoints     (ECO stage, after)
   hold cells added 12, 196.0 um2: sg13g2_dlygate4sd3_1 12

The ECO stage estimated the nets that it changed, with no EST-0027 warning.
The writers of MASK, PYR_A and PYR_B (11, 17 and 19 clock nets) were clocked
late once, as in r19.

r20: sign-off
-------------

The first sign-off, at commit 33afae8, passed every check but the mutation
check, which fell to 83.3% (25 of 30, bar 85%):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 531 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   31,all,survived,,rtl/sk_mask.sv:269: u_mask_unit.out_flag is never reset

Mutant 31 is the one that r13 lost to a time-out. Its last proof step (ABC's
``pdr`` under ``prlimit --cpu=13``) followed exactly the steps of r18's, but
ran 24% slower and was stopped at 13 s of CPU, where r18's finished at 11.47 s.
While it ran, a copy of the build folder and two small timing sessions ran
beside the sign-off. The run was stopped during the decks. Commit 1f3d251 then
raised ``patience`` from 10 to 15, and ``make signoff RECORD=1`` ran again in
the same clone, on the same build, after a fast-forward to 1f3d251, which
changes no input of the flow (the stage stamps reran nothing). That run passed
every check up to the decks, the mutation check included, and was then stopped
in the decks together with the rehearsal's first sign-off, which had been
started in the same process group. The third run, the same command on the same
build, is the one that release 1.3 rests on:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 525 s
   PASS  drc          3 of 3 items passed, 1642 s        (862 KLayout rules, 0 markers)
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed, 462 s         (VDD 0.228%, 2.73 mV; VSS 0.112%, 1.35 mV)
   figures: bench_cycles=1.357e+05 bench_samples_per_cycle=1 bench_latency_cycles=33800 synth_cells=21501
            die_area_um2=3.5846e+06 core_area_um2=3.4418e+06 cell_area_um2=5.0593e+05 wire_length_um=1.849e+06
            power_mw=48.742 period_ns=8.658 setup_slack_ns=0.69293 hold_slack_ns=0.054152 ...
   SIGNOFF PASS sk_flagger: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Patience did not reach the proof's limit: the proofs ran under the same
``prlimit --cpu=13`` and ``--cpu=20`` at 10 and at 15, and mutant 31's finished
at about 12.8 s, beside the rehearsal's sign-off on the other cores. Patience is
back at 10 after the release. The mutation check passes only while nothing
else loads the machine, which the README lists among the known limits.

The own checks that followed passed but two:

.. code-block:: text

   FLOORPLAN PASS: 0 failed
   CROSSINGS PASS                  (placed: 147 functional, 16 scan links; final: 148 and 16, 0 outside, worst detour 32.7 um)
   RESET-X PASS
   check-scan-shift                Error 1 (scan flops: 4741, 4665 of them on chains)
   CLOCK PASS at slow, fast, typ   (slow mean 2.147 ns, skew 0.318 ns; typ 1.358, 0.202; fast 0.904, 0.140)
   UTILIZATION PASS                (54.51% placed, 55.07% final)
   RC-CORRELATION FAIL             (per-layer C within 4.7%; path delay mean +9.30%, worst +22.29%, 179 over 5%)
   VIEWS PASS                      (abstract, block and model at every corner)
   STAGE-MARGINS PASS              (-0.200, -0.223, -0.413 ns against +0.693 ns)
   TOPMETAL2 PASS
   CHECK-SPARES PASS               (684 spares, 2.66%, farthest register 145.0 um)

The path-delay correlation is the open item of ``signoff/pending``. The scan
check's script counted the 76 free spare flops as flops missing from the
chains. Commit b9a77d9 counts a free spare flop apart, as the floorplan check
does, and a used one as a scan flop. On r20's build the check then passed:

.. code-block:: text

   scan flops: 4665, 4665 of them on chains; free spare flops: 76, not counted
   chain 7: 584 flops, 648 bits compared at scan_out[7], 0 wrong
   shift cycles: 1232 at 40.0 ns
   SCAN-SHIFT PASS

On the rehearsal's final database the same script fails, since the copy in
``spare_c40_flop`` is a functional flop on no chain (4,666 scan flops, 4,665 on
the chains). ``signoff run signoff/sk_flagger.toml --release`` on r20's build
at 1f3d251 then took 11.2 minutes and passed, with r20's record compared:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 548 s
   PASS  drc          3 of 3 items passed, 673 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sk_flagger: 30 passed; not applicable: frozen, rebuilt, levels, faults

r21: the rehearsal
------------------

The patch ``flow/changes/rehearsal.patch`` copies
``u_accumulate.finished_s1[12]`` into ``spare_c40_flop``, 105 um from it, on
the same D (``u_accumulate.s1_word[12]``, now five loads) and RESET_B
(``net12442``, now seven) nets, clocked from ``clock_leaf_net_75``, the leaf
nearest to the spare (8 um), which drove seven registers of the same ungated
clock. The register's three loads about 380 um to the north-east move to the
copy through ``spare_c40_inv`` and ``spare_c43_inv``, 247 um apart. The
register keeps its scan path and two nearer loads. The far loads had 4.8 ns of
setup slack, and the register's D input 0.61 ns of hold slack at slow. The
candidates came from a search of r20's final database for registers with far
loads, a free spare flop within 150 um and a leaf of the same clock source with
a free slot.

``make metal-change PATCH=flow/changes/rehearsal.patch`` on a copy of r20's
build (commit 2fcf799) ran in 500 s to the GDS and the views, 249 s of it in the
change stage, 224 s of that in detailed routing:

.. code-block:: text

   nets rerouted 10: clock_leaf_net_75 {finished_s1\[12\]} finished_s1_12_copy finished_s1_12_copy_inverted ...
   [INFO GRT-0012] Found 0 antenna violations.
   antenna violations 0
   routing violations 0
   open pins on changed nets 0
   cells added, removed, moved or resized 0
   pins off the patch 0
   metal change routed in 249 s

The first sign-off of the change ran beside r20's second one and lost the
mutation bar to the same proof of mutant 31 (83.3%). It had passed every other
check it reached, ``frozen`` among them, when it was stopped in the decks. The
second, ``make signoff-metal-change RECORD=1``, ran beside r20's third
sign-off and passed:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 176 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  mutants      2 of 2 items passed, 541 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=5.0593e+05 wire_length_um=1.8494e+06 power_mw=48.75 period_ns=8.658
            setup_slack_ns=0.69293 hold_slack_ns=0.054151 timed_endpoints=28158 ...
   SIGNOFF PASS metal_change: 30 passed; not applicable: rebuilt, levels, faults, record

``make check-spares`` on the change's final database lists the three used
spares with their connections and fails two of its rules, as a change that uses
a cluster's flop must: the copy's clock pin is on a clock net, and 92 registers
near c40 now lie beyond 150 um of a free spare flop (the farthest 237.3 um, from
c43). The scan check's script counts the copy as a scan flop off the chains.

The frozen check kept the base layers, the placement, the clock tree (the
copy's clock pin being the one change it allows), the ports, pins, pin order
and outline, with 0 cells added, removed, resized or moved and 82 nets
rerouted: the 10 nets of the patch and 72 neighbours that the detailed router
redrew. The wire grew by 0.4 mm and the power by 0.008 mW, and the worst setup
and hold paths are those of r20.

Before and after
----------------

=============================================  ==================  ==================  ==================
Figure                                         r18 (release 1.2)   r20 (release 1.3)   r21 (change)
=============================================  ==================  ==================  ==================
spares, share of the standard cells            0                   684, 2.66%          684, 3 used
farthest register from a free spare flop       none                145.0 um            -
kinds in every cluster                         none                9 of 9              -
mean register insertion, skew at slow          2.157, 0.326 ns     2.147, 0.318 ns     unchanged
hold cells, tree + global route + ECO          1 + 7 + 0           0 + 11 + 12         none added
clock network power (make power-groups)        5.035 mW            5.394 mW     -
total power (sign-off)                         48.367 mW           48.742 mW           48.750 mW
wire length (sign-off)                         1.8399 m            1.8490 m            1.8494 m
setup, hold (sign-off)                         +0.479, +0.055 ns   +0.693, +0.054 ns   +0.693, +0.054 ns
cell area (sign-off)                           489,209 um2         505,929 um2         505,929 um2
utilization, placed and final                  54.09%, 54.58%      54.51%, 55.07%      55.07%
static drop, VDD and VSS                       0.18%, 0.11%        0.23%, 0.11%        passed
stage margins                                  -0.207, -0.159,     -0.200, -0.223,     -
                                               -0.206 ns           -0.413 ns
longest wire from scan_en to a test enable     1,258 um            443 um (placed)     -
sign-off                                       PASS (29)           PASS (29)           PASS (30)
=============================================  ==================  ==================  ==================

The worst static drop of r20 sits beside the trunk buffer ``clock_trunk_814``,
the first after the clock pin, as in r18.

Not checked: the strict antenna deck of the closing notes, density fill, and
the rehearsal's own checks other than those named above.
