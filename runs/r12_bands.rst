r12: placement by band
======================

The records of r8, r9 and r11 traced both open targets, stage margins and path-delay
correlation, to one cause. The placer mixed the two bands: data-path logic sat north of
PYR_B and in band B1 alike, and nets between them crossed the middle macro row and
detoured through a channel. On the release 1.0 placement the new crossing check finds it
at once:

.. code-block:: text

   channel west     x  709.49 to  755.52 um (46.03 um wide):    3 nets
   channel east     x 1540.00 to 1585.92 um (45.92 um wide):   36 nets
   outside every channel: 150 nets
   crossing nets: 187 functional (limit 160), 2 scan links
   worst detour: 926.5 um (net10585)
   CROSSINGS FAIL: 150 nets cross outside every channel; 187 functional crossing nets over the limit of 160

Run r12 is a series of trials, each on the synthesis and floorplan of r11 from placement
on, at 8 threads, until the figures at global route said that placement by band works.
r12a to r12c were stopped or failed at a stage and were not routed. r12d was routed and
stopped in the ECO stage. r12e is r12d with the final clock tree stage. The flow of the
last trial is the one that run r13 takes from a clean checkout.

Fix
---

``flow/bands.py`` runs on the floorplan database. It gives every cell a unit from the
hierarchy, the floorplan generator's table of register and macro names first, then each
gate's logic cone, then its neighbours. It then makes one exclusive region of the core
south of the middle row for the data band's cells and puts a pair of ``sg13g2_buf_4`` at
the two mouths of the channel of every net that joins the two bands. The status words,
timestamp history and integral number of ``sk_egress`` are placed in B2 beside their
sources, which takes about 160 nets off the row. The scan chains are stitched band by
band, and the placement density is derived from the fill of band B2 (0.305 x 1.2 = 0.37).
The plan's sections on bands, channels, the clock tree and test describe the result.

Trials
------

r12a. Global placement with the region did not converge in routability mode:

.. code-block:: text

   Iteration | Overflow |     HPWL (um) |  HPWL(%) |   Penalty | Group
        1600 |   0.8613 |  1.054642e+06 |   +0.15% |  1.15e-13 |
        1750 |   0.8202 |  1.146594e+06 |   +2.77% |  3.80e-11 |
        1900 |   0.8848 |  1.019975e+06 |   +0.97% |  4.80e-15 |

The same at a density of 0.45. Without routability mode it converged in 413 iterations,
and global routing later had no overflow. An earlier attempt had kept the timing-driven
placer's buffers, which join no group, and held the channel buffers as ``dont_touch``
instances, on which the placer's resizer stops (``RSZ-3006 Failed to insert buffer before
loads for net _05971_``). Timing-driven placement now repairs virtually only, and only
the wire between the two buffers of a pair is held. With repair_design alone the
placement was 1.718 ns short: the pyramid's select nets ran long across the spread band
in chains of ``buf_1``. The tree stage then stopped in legalization (``DPL-0033``),
because repair had sized fixed channel buffers up to ``buf_16`` over their neighbours.

r12b. Setup repair after global placement (``flow/post_resize.tcl``) brought the
placement to -0.231 ns, and the channel buffers are released for legalization once
global placement is done. The worst path then crossed the row five times: neighbour
voting had split the integral adder's carry chain between the bands.

r12c. At the tree stage the gate of the timestamp history missed its gating check by
1.54 ns. Moved to the centre of its 1,088 registers, it left its enable driver, an
``o21ai_1``, driving 244 fF with a 3.6 ns slew. ``repair_design`` after the tree crashed
(signal 11 in ``RepairDesign::repairDriver``), so electrical repair now runs before the
tree is built, and a gate is placed halfway between its registers and its enable driver.
Global routing then stopped in antenna repair on a held channel wire
(``ODB-0373 Attempt to connect iterm to dont_touch net scan_out_7_channel``), so the
channel wires are released before global routing.

r12d. Cells are labelled by their logic cone first, which took the crossings from 158 to
147 and left only P and its strobes crossing on the integral path. Global routing had no
overflow, detailed routing ended clean, and the ECO stage stopped on its own guard:

.. code-block:: text

   hold   func  fast         worst  -0.036 ns  total   -0.184 ns    20 endpoints
   u_pyramid.u_pyr_b.u_macro/A_DIN[19] (RM_IHPSG13_1P_256x64_c2_bm_bist)    1.384    1.363   -0.021 (VIOLATED)
   [ERROR FLW-0962] repair changed the drivers of 28 macro DIN and BM pins, first u_pyramid.g_pairs.u_pyr_a.u_macro/A_DIN[33]

The taps had given PYR_B and MASK 0.389 and 0.368 ns of lead at fast, against the mean
of the registers, while the registers that write them are clocked earlier than the mean.
With the placement estimate the same pins had +0.06 ns of hold at the tree stage.

r12e. ``flow/cts.tcl`` now measures the hold of each macro's DIN and BM pins in every pass
of the tap search and raises that macro's fast target by what the hold lacks of 0.1 ns.
Taps could not lead PYR_A and PYR_B by more than about 0.40 ns at fast without passing
1.2 ns at slow, so where the hold is still under 0.15 ns the registers that write the
macro take their clock through a ``buf_1`` of their own, one round at a time:

.. code-block:: text

   u_mask_unit.u_mask.u_macro: data pins' hold 0.099 ns, writing registers of 7 clock nets delayed
   u_pyramid.g_pairs.u_pyr_a.u_macro: data pins' hold 0.027 ns, writing registers of 14 clock nets delayed
   u_pyramid.u_pyr_b.u_macro: data pins' hold 0.023 ns, writing registers of 16 clock nets delayed
   ...
   u_pyramid.u_pyr_b.u_macro: data pins' hold 0.102 ns, writing registers of 16 clock nets delayed

After three rounds the data pins of PYR_B had +0.101 ns of hold at fast with the
placement estimate, PYR_A +0.173 ns and MASK +0.179 ns. The flow now allows five rounds.

Figures at global route
-----------------------

Stage WNS are at slow in ``func``, each with the estimate that its stage uses. The
crossings are those of the placed database. r12d's tree differs from r12e's only in the
macro taps.

======================================  =========================  =========================
Figure                                  r11 (release 1.0)          r12d
======================================  =========================  =========================
crossing nets, functional / scan        187 / 2                    147 / 16
outside both channels, worst detour     150, 926.5 um              0, 25.1 um
placement WNS (placement estimate)      +1.436 ns                  +0.288 ns
tree WNS (placement estimate)           +1.423 ns                  +0.344 ns
global-route WNS (global-route est.)    +0.434 ns                  +0.182 ns
same database, placement estimate       -                          +0.558 ns
global-route overflow                   0                          0
hold cells, tree + global route         53 + 13                    206 + 55
utilization, placed                     53.77%                     54.08%
insertion, mean, slow / typ / fast      3.239 / 2.020 / 1.342 ns   3.533 / 2.190 / 1.444 ns
skew, slow / typ / fast                 0.323 / 0.214 / 0.160 ns   0.375 / 0.238 / 0.205 ns
======================================  =========================  =========================

The stage WNS of r11 were 1.0 to 1.2 ns more optimistic than its sign-off. Those of r12d
lie below the extracted slack of its routed database (+0.670 ns at slow with the maximum
RC, before the ECO), so the stages are now pessimistic, not optimistic. The tree stage
needs four times the hold cells of r11: at 0.37 the units spread over the whole band, the
tree is deeper and its skew larger, and the repair margin of 0.05 ns catches about 200
endpoints that miss it by up to 0.031 ns.

Insertion delay grew by 0.3 ns at slow. The trunk from the clock pin to the north band's
root takes 1.13 ns (the pin, a ``buf_16``, five ``buf_8`` through the west channel and the
band's ``buf_16``). Below it, the gated branches are the deepest: the statistics gate has
about 1,100 registers across the band under eight levels of ``buf_8``, and the tree
builder pads the ungated branch with seven ``buf_16`` delay buffers (0.65 ns) to match
them. The tree no
longer spans both bands (five clock nets cross the row, the trunk and the macro taps), so
what limits the insertion now is the spread of each band's registers, not the row.

.. image:: r12_placed.png

Estimates on the same database
------------------------------

Both estimates were compared with extraction on the routed database of r12d, with
``scripts/rc_correlation.py`` on the 200 worst setup paths:

======================  ==============  ==============  ==============
Estimate                Mean            Worst           Over 5%
======================  ==============  ==============  ==============
placement               +3.74%          +12.80%         81
global route            +9.24%          +14.58%         194
======================  ==============  ==============  ==============

Per-layer capacitance stayed within 4.6% of extraction. Both estimates are now
pessimistic. The worst paths run on long nets across the spread band, which have fewer
neighbours than the estimate's one in two: ``finished_block_valid`` is routed on
1,009 um, and extraction gives it 126 fF against the placement estimate's 182 fF. The
placement estimate does not hold within 5% on all 200 paths, so the flow keeps timing
with the global-route estimate after global routing, and the correlation check measures
that one. The per-layer R and C stay as ``flow/layer_rc.tcl`` derives them from the kit.

Not checked
-----------

r12a to r12c were not routed, and r12d was not signed off. No trial at ``NUM_SCALES`` 3
was run; the floorplan generator's fallback of mixed rows stops in the placement by band,
which is written for the three columns of the five-scale block.
