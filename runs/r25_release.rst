r25: release 1.4, the replacement-off change with its antenna faults mended
==========================================================================

Run r25 is ``make signoff RECORD=1`` from a fresh clone of main at commit 1dba881 with an
empty build folder, at 8 threads, and a second sign-off of the same build at 4 jobs from
commit a05a8dc, which differs from 1dba881 only in the number of sign-off jobs and in the
picture script, and a third at 2 jobs from f34ccbc, which adds only documents. It built release 1.3's base from ``rtl/``, synthesized the changed RTL, made
the change on the base's final database with ``eco/replace_off/layout.patch``, the whole-block
route and the lift round of the antenna repair, signed the change off with
``signoff/replace_off.toml`` and ran every own check on it. Release 1.4 rests on it.

Base
----

The flow ran from the empty build to the base's final database in 43 minutes and to its
hand-off views in about 50, with the stage figures of r20 and r23.

Its GDS is identical to r20's on all 34 layers:

.. code-block:: text

   make check-base-layers BASE_GDS=<r20>/base/6_final.gds CHANGED_GDS=<r25>/base/6_final.gds
   BASE-LAYERS PASS: every layer other than metal and via identical, 0 metal and via layers changed

Change
------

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
   metal change routed in 720 s
   metal change eco/replace_off/layout.patch: 990 s to GDS and views

The stage took 990 s to GDS and views, against 1,775 s in r23, since the lift round left
nothing for the seed rounds. The layers that the change alters
(``build/replace_off/handoff/changed_layers.csv``):

.. code-block:: text

   mask,layer,gds_layer,gds_datatype,area_um2,polygons,labels
   Metal1,Metal1.drawing,8,0,20.0915,1547,0
   Via1,Via1.drawing,19,0,155.5529,4762,0
   Metal2,Metal2.drawing,10,0,21650.7535,28882,0
   Via2,Via2.drawing,29,0,1181.9843,32821,0
   Metal3,Metal3.drawing,30,0,44208.6312,16842,0
   Via3,Via3.drawing,49,0,139.1294,3854,0
   Metal4,Metal4.drawing,50,0,10696.1286,2931,0
   Via4,Via4.drawing,66,0,66.6767,1847,0
   Metal5,Metal5.drawing,67,0,7041.0470,918,0
   BASE-LAYERS PASS: every layer other than metal and via identical, 9 metal and via layers changed

First sign-off, 8 jobs
----------------------

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 79 s
   PASS  lvs          12 of 12 items passed, 754 s
   OPEN  mutants      1 of 2 items passed, 597 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside) [open: tool: ...]
           note: survivor 32 (all): .../sk_mask.sv:271: u_mask_unit.out_flag is never reset
   PASS  drc          3 of 3 items passed, 1924 s
   SIGNOFF OPEN replace_off (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The antenna check passed. The proof of mutant 32 ran out of its fixed 20 s of CPU beside the
tiled DRC, which takes as many threads as the sign-off has jobs, and the draw over all modules
fell to 25 of 30; the 'tool:' row of ``signoff/pending`` kept that open. The same proof command,
by hand on the machine after the run, took 15.08 and 15.42 s of CPU (r24: 20.02 and 21.39 s
with other runs on the machine).

Second sign-off, 4 jobs
-----------------------

The first sign-off's loss was a matter of machine load, so ``make eco-signoff RECORD=1`` at
a05a8dc (sign-off at 4 jobs, and so 4 threads for the tiled DRC) signed the same build off
again. Every check gave the same result, and the proof ran out again, this time beside the
mutation check's own simulations and the RTL check, after the decks had ended:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 168 s
   PASS  lvs          12 of 12 items passed, 651 s
   PASS  drc          3 of 3 items passed, 1799 s
   OPEN  mutants      ... 25 of 30 caught ... [open: tool: ...]
   SIGNOFF OPEN replace_off (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

A third sign-off of the same build, ``make eco-signoff RECORD=1 SIGNOFF_JOBS=2`` at f34ccbc
(2 jobs), lost the proof again, with a load average of about 2 on the machine:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 216 s
   OPEN  mutants      1 of 2 items passed, 2205 s
   PASS  drc          3 of 3 items passed, 4792 s
   SIGNOFF OPEN replace_off (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

While that sign-off ran, the proof's own command (``prlimit --cpu=20 yosys-abc -c '...'`` of
``proof32.log.cmd``) on the files copied in r24 was killed at 19.93 s of CPU, where it had
ended in 15.08 and 15.42 s with nothing else on the machine. Fewer jobs bought nothing, and the
number of jobs stays at 8 (commit 5a8f570). The sign-offs wrote the same 16 figures;
``runs/signoff.csv`` holds those of the first.

Own checks
----------

Every own check ran on the change (``make eco-checks``, in the first pass): floorplan (the
base's placement), crossings (no unrouted crossing net), four-state reset on the changed RTL,
scan shift (chains of 584, 583, 583, 585, 585, 584, 583 and 584 flops, 4,671 in all, no wrong
bit), clock tree and utilization (4,671 registers; at fast 0.854 to 0.995 ns, skew 0.140 ns),
views, TopMetal2, spare cells (317 registers beyond 150 um of a free spare flop, the farthest
258.1 um, reported as a figure) and base layers passed. Two failed, both listed in
``signoff/pending``:

.. code-block:: text

   path delay, estimate against extracted: 200 paths, mean +9.85%, mean |%| 9.85%, worst +23.70%, 196 over 5%, 0 not found again
   RC-CORRELATION FAIL
   placement     WNS minus sign-off WNS -0.329 ns (allowed -0.433 to 0) PASS
   clock tree    WNS minus sign-off WNS -0.352 ns (allowed -0.433 to 0) PASS
   global route  WNS minus sign-off WNS -0.542 ns (allowed -0.433 to 0) FAIL, too pessimistic
   STAGE-MARGINS FAIL

``make eco-paths``, the worst slack through the nets of the patch:

.. code-block:: text

   CHANGE PATHS func slow max worst 1.219 ns
   CHANGE PATHS func fast min worst 0.227 ns
   CHANGE PATHS shift slow max worst 32.561 ns
   CHANGE PATHS shift fast min worst 0.227 ns

Figures
-------

==========================================  =============  =============  =============
Figure                                      r20 (1.3)      r23            r25 (1.4)
==========================================  =============  =============  =============
setup slack, worst over corners and modes   +0.693 ns      +0.825 ns      +0.822 ns
hold slack, worst                           +0.054 ns      +0.067 ns      +0.067 ns
total power, workload, typical              48.74 mW       48.75 mW       48.75 mW
clock network power                         5.394 mW       5.397 mW       5.397 mW
wire length                                 1.8490 m       1.8569 m       1.8569 m
vias                                        188,492        188,579        188,580
IR drop, VDD                                2.73 mV        2.72 mV        2.72 mV
antenna faults (sign-off)                   0              3              0
cells added, removed, resized, moved        \-             0, 0, 0, 0     0, 0, 0, 0
nets with other wires than the base         \-             7,531          7,453
registers                                   4,665          4,671          4,671
change stage, to GDS and views              \-             1,775 s        990 s
==========================================  =============  =============  =============

The first trial of the stage in run r24 gave the same figures. Pictures:
``r25_routed_layout.png`` (the routed change) and ``r25_change_nets.png`` (the new nets in the
first colour, the used spares in the second, and the six nets of the antenna rounds in the
third, over the placed cells).

What failed or went unchecked
-----------------------------

* Sign-off is open on the mutation check's draw over all modules, which the proof of the
  equivalent mutant 32 cost by running out of its fixed CPU limit in all three sign-offs
  (a 'tool:' row in ``signoff/pending``). Release 1.4 is therefore not signed off.
* The path-delay correlation and the global-route stage margin, measured by the project's own
  checks, are open (``signoff/pending``).
* ``signoff run --release`` was not run, since the sign-off command did not pass.
* Density fill and the SRAM macros' insides are not checked, as in release 1.3.
