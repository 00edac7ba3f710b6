r16: the project's clock tree, macro feeds and placement density
================================================================

These trials replace the stock tree builder by the project's own tree
(``flow/clock_tree.tcl``, run by the stage script ``flow/cts_stage.tcl``) and
move the macros' early clock onto feed chains of their own. They start from
the placement of release 1.1 rebuilt at 8 threads from commit 46d19ac, which
gave r15's figures again exactly (called r15 below). Trials r16a to r16c and
r16f to r16i stop after global routing; r16d and r16e were routed and finished,
and r16d was signed off in part (antenna, parasitics, electrical, slack,
clocks, routing, power). The figures at the tree stage are ``make
check-clock`` (placement estimate), those of power ``make power-groups``
with the workload activity of r15's sign-off (stage databases) or of the run's
own sign-off (final databases).

What r15's tree was made of
---------------------------

A triage of r15's tree-stage database at slow (the deepest register):

.. code-block:: text

   north   4246 registers, insertion 3.281 to 4.075 ns, mean 3.551 ns
   u_gate_statistics.u_gate     n= 1110 arr 3.281..4.075 mean 3.503  levels 19..25 below-gate 7..13
   deepest u_pyramid.b_data[20]$_DFF_PN0_/CLK 4.075302
     macro_data_clock_16115904     sg13g2_buf_2     arr 4.074   (five of these in series)
     clkbuf_leaf_200_statistics_clk sg13g2_buf_8    arr 3.473
     ...                            (six more buf_8, fanout 2 or 3)
     clkbuf_0_statistics_clk       sg13g2_buf_16    arr 2.451
     u_gate_statistics.u_gate      sg13g2_slgcp_1   arr 2.166
     clock_band_buffer_1           sg13g2_buf_16    arr 1.228
     clkbuf_0_clk                  sg13g2_buf_16    arr 0.387

The stock builder lays a binary H-tree over each clock net, so the statistics
gate's 1,110 registers sat under eight levels of buffers with a fanout of two
or three each, and every shallower branch was padded to match (49 ``buf_16``
delay buffers and 297 dummy loads). The five ``buf_2`` in series are the late
clock of the registers that write PYR_B, since the writers were clocked up to
0.8 ns apart. Power by group on r15's final database:

.. code-block:: text

   clock network    1680   8.533 mW  (1,140 tree buffers 6.824, 49 delay buffers 1.105,
                                      297 dummy loads 0.281, 174 late writers' buffers 0.197)
   registers        4665   9.927 mW
   macros             10  30.826 mW
   other buffers    6129   1.409 mW
   other logic     13966   1.256 mW
   total                  51.950 mW  (sign-off 51.950 mW, +0.00%)

The power script fails without its input, as it must:

.. code-block:: text

   POWER FAIL no activity file '/var/cache/skf-build/power_dev/missing/activity.tcl'
   make: *** [scripts/checks.mk:162: power-groups] Error 1

The tree
--------

Registers are grouped by clock source and side, cut by recursive bisection
into leaves of eight and groups of eight leaves, and each gated group gets a
copy of its gate (47 copies of the nine gates). Upper levels of eight nodes
lead to one root a side, and the trunk drives the roots through a repeater
for every 800 um. On r15's placement, in a session of its own, this gave a
mean of 1.69 ns at slow but a skew of 0.77 ns: the south side, with 419
registers and a short trunk, arrived 0.48 ns before the north one, and gated
groups 0.15 to 0.2 ns after ungated ones. Balancing by measured mean arrival
(buffers ahead of the early side's root, a ``buf_2`` ahead of each early group)
brought the skew to 0.22 ns at a mean of 1.81 ns.

In the flow the macros were first hung on taps of the register tree, as
before. That failed in two ways (r16a):

* The macros' clock pins stayed on the port net while the registers' mean was
  measured, which slowed the trunk's input by about 0.4 ns, and the tap passes
  compared with that stale mean. The pins now leave the port net first and
  the mean is measured again in every pass.
* Few tree nodes arrive early enough, and those are far from most macros, so
  leads spread from 0.25 to 1.37 ns at slow. Three macros taken on the north
  trunk's repeater made every north register 0.13 ns later than measured.

From r16b on, the trunk also feeds a ``buf_16`` per group of up to four
macros and a chain beside each macro's clock pins, and a macro takes taps of
its own chain only. In r16c the chain is three ``buf_8`` and the macro pins
join a chain output directly:

.. code-block:: text

   [INFO FLW-0910] macro clock: registers' mean arrival 2.109 ns at slow and 0.803 ns at fast, 314 taps
   [INFO FLW-0913] macro clock u_pyramid.u_pyr_b.u_macro/A_CLK: 1.189 ns ahead of the registers at slow,
                   0.433 ns at fast (aimed at 0.435), data pins' hold 0.098 ns
   [INFO FLW-0915] registers' mean arrival after the macro taps and later writers 2.109 ns at slow, 0.803 ns at fast

The lead scales like the tree (0.36 from slow to fast), so the window's upper
end of 1.2 ns at slow allows 0.43 ns at fast, and the data pins keep about
0.1 ns of hold on the lead alone. The late writers are now used only below
0.08 ns, once.

r16c's clock network took 6.06 mW at the tree stage, 684 of its cells
``buf_8``. In r16d the leaves are ``buf_4``, except where their registers'
clock pins would pass 0.16 ns of slew at slow: with ``buf_4`` everywhere, 16
pins reached 164 ps at typical, over the 150 ps limit. r16d's tree stage:

.. code-block:: text

   [INFO FLW-0940] clock tree: 587 leaves, 70 groups north and 8 south, 47 gate copies
   [INFO FLW-0946] clock tree: 9 of 587 leaves made buf_8 for the clock-pin slew
   [INFO FLW-0943] clock tree: sides' mean arrivals 2.595 and 2.622 ns at slow after 4 root buffers
   [INFO FLW-0944] clock tree: group means 2.640 to 2.757 ns at slow after 70 group buffers
   [INFO FLW-0914] u_pyramid.u_pyr_b.u_macro: data pins' hold 0.067 ns, writing registers of 18 clock nets delayed
   slow registers  4665 of 4665 pins, insertion 2.066 to 2.407 ns, mean 2.138 ns, skew 0.341 ns
   slow macro offset        -1.137 ns (macros early; window 0.72 to 1.20 ns early)
   fast macro offset        -0.462 ns (macros early; window 0.29 to 0.60 ns early)

The means in FLW-0943 and FLW-0944 are taken before the macros leave the port
net, so they are later than the final ones. MASK, PYR_A and PYR_B kept
0.065 to 0.076 ns of data-pin hold at 1.10 to 1.11 ns of slow lead, so their
writers (44 clock nets) were clocked late once, which sets the skew's upper end.

Placement density
-----------------

The same floorplan was placed at densities above the band fill and taken to
global route with the tree of r16b to r16d (r16f to r16i; 0.37 is r16d's
placement):

=========  ==================  ==================  ==================  ============
Density    Placement WNS (ns)  Global-route WNS    Global-route wire   Route usage
=========  ==================  ==================  ==================  ============
0.37       +0.311              +0.186              2.374 m             16.1%
0.45       -0.190              +0.096              2.288 m             15.4%
0.55       -0.113              +0.137              2.182 m             14.6%
0.65       -0.028              +0.135              2.101 m             14.0%
0.75       +0.072              +0.026              2.076 m             13.7%
=========  ==================  ==================  ==================  ============

At 0.45 to 0.65 the setup repair after placement stopped short on the
pyramid's quad sums (``RSZ-0062``, -0.066 ns at 0.65, with their select nets
fanned out through chains of ``buf_1``), and at 0.75 the global-route slack
fell to +0.026 ns for 1.2% less wire. The density stays at the band fill,
0.37. The shorter tree alone brings the routed wire under r15's.

Routed and signed off in part (r16d)
------------------------------------

.. code-block:: text

   hold   func  fast         worst   0.064 ns  total    0.000 ns     0 endpoints
   setup  func  slow         worst   0.758 ns  total    0.000 ns     0 endpoints
   hold cells added 6, 98.0 um2: sg13g2_dlygate4sd3_1 6
   PASS  slack        39 of 39 items passed, 48 s
   PASS  clocks       10 of 10 items passed, 86 s
   figures: wire_length_um=1.8432e+06 power_mw=48.385 period_ns=8.658 setup_slack_ns=0.72011 hold_slack_ns=0.058068

Sign-off's worst setup path runs from ``u_pyramid.a_ready`` through three
``buf_1`` fanout buffers at 0.7 ns of slew to ``u_pyramid.eval_s1[6]``. Power
by group on r16d's final database, against its own sign-off:

.. code-block:: text

   clock network     886   5.039 mW  (684 tree buffers 4.164, 74 balance buffers 0.251,
                                      28 macro feed buffers 0.425, 44 late writers' buffers 0.081,
                                      56 clock gates 0.118)
   registers        4665   9.879 mW
   macros             10  30.827 mW
   other buffers    5718   1.388 mW
   other logic     13966   1.253 mW
   total                  48.386 mW  (sign-off 48.385 mW, +0.00%)

Stage margins
-------------

Each stage's WNS at slow with its own estimate, against sign-off's +0.720 ns
(the window is -0.433 to 0 ns):

=============  ===========  ==========
Stage          WNS (ns)     Margin
=============  ===========  ==========
placement      +0.3115      -0.409
clock tree     +0.4159      -0.304
global route   +0.2053      -0.515
=============  ===========  ==========

Global route fell out of the window. Its worst path, from
``u_evaluator.stage3_t_hi[2]`` to ``u_evaluator.stage4_hi_upper[22]``, sat at
the repair margin of 0.2 ns, while sign-off's worst path read +0.396 ns with
the global-route estimate. The estimate is 0.3 to 0.5 ns slower than
extraction on these paths (the pending path-delay correlation).

In r16e the global-route stage alone repaired to a 0.35 ns margin. Its WNS
rose to +0.3615 ns, but the repair also sped up paths that bind at sign-off,
which rose to +0.794 ns (worst path ``u_pyramid.b_span_pipe[2]`` to
``u_pyramid.eval_tag[2]``, through ``buf_1`` fanout buffers). The window's
lower edge then moved to +0.361 ns, so global route stood 0.5 ps inside it
and the placement (+0.3115 ns) 0.05 ns outside. Sign-off's binding paths read
+0.55 and +0.48 ns at placement, +0.74 and +0.70 ns at the tree stage and
+0.52 and +0.40 ns at global route, and only 14 endpoints lie under 0.45 ns at
placement and at global route. Every stage now repairs to a 0.45 ns margin,
the placement's repair included, so that each stage's worst paths come up
to about 0.45 ns while sign-off's binding paths are left about as they are.
Run r17 repaired to that margin and passed sign-off, but the stages then
stood 0.50 to 0.67 ns below it, and release 1.2 rests on r18, with 0.2 ns of
margin before and after global route, 0.40 ns at global route and less
pre-tree uncertainty (*r17 and r18: release 1.2 from a clean checkout*).

=============  ===========  ===========  ===========  ===========
Stage          r16d WNS     margin       r16e WNS     margin
=============  ===========  ===========  ===========  ===========
placement      +0.3115      -0.409       +0.3115      -0.483
clock tree     +0.4159      -0.304       +0.4159      -0.378
global route   +0.2053      -0.515       +0.3615      -0.433
sign-off       +0.720                    +0.794
=============  ===========  ===========  ===========  ===========

Before and after
----------------

===============================================  ==================  ==================
Figure                                           r15                 r16d
===============================================  ==================  ==================
mean register insertion, slow / typ / fast       3.554 / 2.203 /     2.138 / 1.350 /
                                                 1.456 ns            0.898 ns
register skew, slow / typ / fast                 0.794 / 0.492 /     0.341 / 0.206 /
                                                 0.326 ns            0.139 ns
macro offset at slow / fast                      1.189 / 0.449 ns    1.137 / 0.462 ns
tree buffers, delay buffers, dummy loads         1,140, 49, 297      684, 0, 0
balance buffers, late writers' buffers           0, 174              74, 44
hold cells, tree + global route + ECO            331 + 27 + 77       4 + 2 + 6
global-route wire, overflow                      2.407 m, 0          2.373 m, 0
clock network power at typical                   8.533 mW            5.039 mW
total power (sign-off)                           51.950 mW           48.385 mW
wire length (sign-off)                           1.8615 m            1.8432 m
setup / hold slack (sign-off)                    +0.646 / +0.034 ns  +0.720 / +0.058 ns
===============================================  ==================  ==================

Not checked in these trials: DRC, LVS, equivalence and the bench on the final
netlist, which the release run covers, and the tree at ``NUM_SCALES`` 3 and 4,
which is not built (review finding D4).
