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
====  ==========  =================  ==========  =======  ==========  ========  =====  ==========  ===========

Rows r4 and r5 give sign-off's extracted figures (WNS and hold are the worst
over the corners; DRC counts markers of the KLayout deck). Their stage-by-stage
figures are in their records. ``runs/signoff.csv`` holds the figures of the last whole sign-off run once one
has been recorded.
