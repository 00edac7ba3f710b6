Runs of the flagger
===================

Every run of the flow that decided something has a record here. The figures are
from the flow's own reports at the slow corner (1.08 V, 125 C) in ``func`` with
5% derates and 0.26 ns setup uncertainty, unless a record says otherwise. Hold
before the clock tree is with ideal clocks, so the macros' input hold shows as a
miss there until the tree clocks them early.

====  ==========  =================  ==========  =======  ==========  ========  =====  ==========  ===========
Run   NUM_SCALES  Stage reached      WNS (ns)    TNS      Hold (ns)   Overflow  DRC    Instances   Cell area
                                                 (ns)                                              (um2)
====  ==========  =================  ==========  =======  ==========  ========  =====  ==========  ===========
r1    3, 4, 5     synthesis          -           -        -           -         -      17,565 to   321,791 to
                                                                                       21,511      378,976
r2    4           detailed place     +1.065      0        -0.675      -         -      24,070      -
r3    5           detailed place     +1.155      0        -0.704      -         -      25,460      475,342
r4    5           sign-off           +1.176      0        -0.045      0         414    27,772      547,343
r5    5           sign-off           -           0        -0.158      0         0      28,174      555,440
r6    5           route, checks      +0.692      0        -0.274      0         -      27,832      -
r7    5           sign-off           -0.274      -0.455   +0.014      0         2      27,223      516,097
r8    5           sign-off           -0.267      -0.669   +0.009      0         2      25,234      499,303
r9e   5           sign-off           +0.222      0        +0.020      0         0      25,286      500,120
r10   5           sign-off, part     met         0        met         0         -      -           -
r11   5           sign-off, release  +0.225      0        +0.019      0         0      25,288      500,148
r12   5           route, ECO         +0.182      0        -0.036      0         -      -           -
r13   5           sign-off, failed   met         0        met         0         0      -           -
r14   5           sign-off, failed   met         0        met         0         -      -           -
r15   5           sign-off, release  +0.646      0        +0.034      0         0      26,694      516,380
r16   5           route, partial     +0.720      0        +0.058      0         -      -           -
r17   5           sign-off           +0.951      0        +0.053      0         0      -           490,274
r18   5           sign-off, release  +0.479      0        +0.055      0         0      25,474      489,209
r19   5           sign-off, part     +0.736      0        +0.054      0         -      26,537      -
r19b  5           sign-off, part     +0.693      0        +0.054      0         -      26,532      505,930
r20   5           sign-off, release  +0.693      0        +0.054      0         0      26,532      505,929
r21   5           metal-only change  +0.693      0        +0.054      0         0      26,532      505,929
r22   5           change, trials     +0.822      0        +0.067      0         -      26,532      505,929
r23   5           sign-off, change   +0.825      0        +0.067      0         0      26,532      505,929
r24   5           change, trials     +0.822      0        +0.067      0         -      26,532      505,929
r25   5           sign-off, change   +0.822      0        +0.067      0         0      26,532      505,929
r26   5           route, trials      +0.767      0        +0.059      0         -      26,766      -
r27   5           sign-off, release  +0.729      0        +0.054      0         0      26,766      508,050
r28   5           sign-off, change   +0.736      0        +0.054      0         0      26,766      508,050
r29   5           placement, trials  +0.185      0        +0.134      -         -      -           -
r30   5           sign-off, trial    +0.936      0        +0.056      0         0      26,761      508,030
r31   5           sign-off, trial    +0.262      0        +0.050      0         0      26,737      507,353
r32   5           sign-off, release  +0.249      0        +0.052      0         0      26,743      507,372
r33   5           sign-off, change   +0.252      0        +0.052      0         0      26,743      507,372
r34   5           route, GDS check   +0.262      0        +0.057      0         -      26,743      507,372
r35   5           route, trials      +0.252      0        +0.059      0         -      28,223      515,591
r36   5           sign-off, release  +0.228      0        +0.053      0         0      28,223      515,591
r37   5           sign-off, trial    +0.228      0        +0.053      0         0      28,223      515,591
r38   5           sign-off, part     +0.228      0        +0.053      0         -      28,223      515,591
r39   5           mutation check     -           -        -           -         -      -           -
====  ==========  =================  ==========  =======  ==========  ========  =====  ==========  ===========

Rows r4, r5 and r7 on give sign-off's extracted figures (WNS and hold are the worst
over the corners; DRC counts markers of the KLayout deck). Their stage-by-stage
figures are in their records. ``runs/signoff.csv`` holds the figures of the latest release run of each configuration
(r36 for ``sk_flagger``, r33 for ``metal_change``, r25 for release 1.4's ``replace_off``),
recorded by ``make signoff RECORD=1`` and ``make rehearsal-signoff RECORD=1``, and
``runs/stage_margins.csv`` the stage margins of the release runs from r11 on.

Flow correlation and stage margins of every run that reached routing, from
``make check-rc-correlation`` and ``make check-stage-margins`` on its databases.
Capacitance is the worst per-layer error of the estimate against OpenRCX (limit 8%),
path delay the estimate against extraction on the 200 worst setup paths (limit 5%),
and each stage margin is that stage's WNS at slow in ``func`` less sign-off's WNS
(allowed -0.433 to 0 ns). A dash is a figure that was not measured on that run.

====  ===========  ================================  ==========  ==========  ============
Run   Capacitance  Path delay: mean, worst, over 5%  Placement   Clock tree  Global route
====  ===========  ================================  ==========  ==========  ============
r4    -            -                                 -           +0.044      -0.759
r5    2.2%         +7.46%, +14.08%, 155              -           -           -
r6    2.5%         +6.68%, +17.55%, 141              +0.397      +0.672      -0.595
r7    2.9%         +7.51%, +13.93%, 142              +1.385      +1.484      +0.245
r8    4.0%         +5.25%, +13.69%, 124              +1.703      +1.690      +0.701
r9e   3.4%         +5.10%, +13.69%, 129              +1.214      +1.201      +0.211
r11   3.4%         +5.11%, +13.69%, 129              +1.211      +1.198      +0.209
r12d  4.6%         +9.24%, +14.58%, 194              -           -           -
r15   5.3%         +10.15%, +15.99%, 195             -0.334      -0.289      -0.431
r16d  -            -                                 -0.409      -0.304      -0.515
r16e  -            -                                 -0.483      -0.378      -0.433
r17   -            -                                 -0.670      -0.496      -0.551
r18   4.4%         +8.37%, +19.10%, 180              -0.207      -0.159      -0.206
r19   -            -                                 -0.536      -0.376      -0.370
r19b  -            -                                 -0.200      -0.223      -0.413
r20   4.7%         +9.30%, +22.29%, 179              -0.200      -0.223      -0.413
r23   4.7%         +9.67%, +23.71%, 197              -0.332      -0.355      -0.545
r25   4.7%         +9.85%, +23.70%, 196              -0.329      -0.352      -0.542
r27   4.8%         +8.99%, +20.60%, 183              -0.544      -0.508      -0.339
r28   -            -                                 -0.551      -0.515      -0.346
r30   5.2%         +8.74%, +21.04%, 187              -0.505      -0.570      -0.584
r31   4.9%         +2.24%, +8.86%, 40                -0.076      -0.041      +0.064
r32   5.1%         +1.80%, +8.21%, 29                -0.064      -0.028      -0.028
r33   5.1%         +1.78%, +7.99%, 28                -0.067      -0.031      -0.031
r36   5.1%         +1.62%, +10.71%, 18               -0.043      -0.007      -0.007
====  ===========  ================================  ==========  ==========  ============

Row r12 gives the global-route stage of r12d and its routed database before the ECO,
where the ECO stage stopped (record of r12); r12d's margins were not measured, as it
was not signed off. Runs r13 and r14 failed sign-off on faults of the new channel
buffers and of the ECO stage (record of r15). From r12 on, the units are placed by
band, and the stage WNS lie below sign-off's instead of above it. From r16 on, the
clock tree is the project's own (record of r16). Rows r16d, r16e and r17 give
stage margins measured with the check's own script against each run's sign-off
WNS (records of r16 and of r17 and r18). Row r16 gives r16d, routed and signed
off in part (no DRC or LVS). From r19 on, the block carries spare cells (record
of r19), and rows r19 and r19b were signed off for timing, power and routing
only. Row r21 is the metal-only change on r20's layout, signed off with its own
configuration (record of r20 and r21). Row r22 gives the trials of the
replacement-off change on r20's layout, and r23 its release run, the base built
anew and the change signed off with ``signoff/replace_off.toml`` (records of r22
and r23); the correlation and stage margins of r23 compare the base's stage
estimates with the change's extraction and sign-off. Rows r24 and r25 are the antenna
trials and the release run of release 1.4 (records of r24 and r25). From r26 on, ``rtl/``
holds the replacement-off bit and the clusters hold diodes, constant cells and, at the
likely places, a second row of spares (record of r26, whose WNS and hold are the flow's
final report in ``func``). Row r27 is the release run of release 2.0 and r28 its rehearsal
of a metal-only change, signed off with ``signoff/metal_change.toml``; r28's stage margins
compare r27's stages with r28's sign-off (record of r27 and r28). Row r29 is a placement with
the flow's settings, made beside one with ABC's speed script, and the record of r29 also
holds the mutation check run again on the present RTL. Row r30 is a whole sign-off run of a
second setup repair after legalization, the third attempt at the stage margins, which was
taken out again (record of r30). Rows r31 and r32 repair the global-route stage with
the placement estimate before routing, at 0.30 and 0.2 ns; from r31 on, the path delay and
the global-route stage are measured on the placement estimate (record of r31 to r33). Row
r32 is the release run of release 2.1, and r33 its rehearsal of a metal-only change, whose
stage margins compare r32's stages with r33's sign-off. Row r34 rebuilt release 2.1 for the
GDS antenna check, whose WNS and hold are the flow's final report in ``func``; row r35 gives
the trials of the antenna diodes at the macros (r35a to r35c, the figures of r35c), and r36
the release run of release 2.2 (record of r34 to r36). Rows r37 and r38 run the whole
sign-off again on r36's build at 4 and 2 jobs, r38 stopped in the DRC, and r39 the mutation
check alone at 1 job (record of r37 to r39).

The r4 margins were measured against the check's own extraction, not sign-off's
report. The records of r6 (``r6_rc_correlation.rst``) and of r8 and r9 give the
causes: the pin wires of the global-route estimate, and nets that detour through a
channel of the middle macro row.
