r13 to r15: release 1.1 from a clean checkout
=============================================

Each of these runs is ``make signoff RECORD=1`` from a fresh clone of main with an empty
build folder, at 8 threads, on the flow of the placement by band (record of r12). The
first two failed sign-off and are kept here with what they found; run r15 is the one that
release 1.1 rests on.

r13: commit 68691a8
-------------------

The flow ran clean to the hand-off views. Sign-off then failed:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 9 s
           error run: yosys exited with 1: .../layout/final.v:87073: ERROR: Cannot add cell `\scan_in_0_north'
           because a signal with the same name was already created at .../layout/final.v:7618.7-7618.22!
   FAIL  antenna      0 of 1 items passed, 52 s
           fail nets: 1 nets break an antenna rule: channel_60 on Metal2 at channel_60_south/A (ratio 312.37, at most 200.00)
   FAIL  parasitics   0 of 3 items passed, 101 s
           fail slow_1p08V_125C: 16 of 26591 loaded nets have no or partial parasitics (unrouted or open?): scan_out_7_south, ...
   FAIL  clocks       8 of 10 items passed, 199 s
           fail slew/func/typ_1p20V_25C: 173.11 ps (at most 150), u_pyramid.g_pairs.a_data[53]$_DFF_PN0_/CLK; 8 of 4665 pins over
   FAIL  mutants      1 of 2 items passed, 518 s
           fail all: 83.333 % (at least 85), 25 of 30 caught

* The outer nets of the scan pins' channel buffers had the names of the buffers, which a
  Verilog netlist cannot hold. That stopped equivalence, power, IR and gate simulation,
  and left 16 nets without parasitics. The nets are now named apart.
* The wire through the channel of the reset crossing broke the antenna rule at its far
  buffer, and repair after routing did not mend it. Every far buffer now has an
  ``sg13g2_antennanp`` beside it, placed with the pair.
* The ``buf_1`` that delays the clock of the registers writing PYR_A left eight clock
  pins at 173 ps of slew at typical. It is now a ``buf_2``.
* Mutant 31 (``out_flag`` never reset) survived because its equivalence proof did not
  end in time, with two other flows and a CI run on the machine. The same check passed
  in r14 with the machine less loaded. This is the time-out noted in the bench's notes.

DRC and LVS of r13 were clean, and timing passed (slack 39 of 39).

r14: commit aee6730
-------------------

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 36 s
           fail nets: 1 nets break an antenna rule: net15020 on Metal2 at u_delay.u_dly2.u_macro/A_DIN[34]
           (ratio 210.88, at most 200.00)
   FAIL  electrical   17 of 19 items passed, 109 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _27068_/A 2.621 ns (at most 2.507)

Both misses were in the ECO stage's own report and left there. The write-data net into
DLY2 kept its antenna ratio through three rounds of diode repair, because the row of
keep-out along the macro's pin edge leaves no site for a diode beside the pin. The slew
miss was an ``a221oi_1`` driving 488 um of routed wire to a ``nand2_1``, which
``repair_design`` did not take on. The ECO stage now buffers a macro input that keeps an
antenna miss, just beyond its keep-out, and treats a slew miss as it treats a
capacitance miss: the driver takes the next size, or a buffer where it has none. A trial
of the new ECO on r14's routed database stopped once more, on an ``a221oi_1`` that has no
larger size, which is why a buffer is the fallback. The rest of r14's sign-off passed up
to the point where it was stopped to free the machine (DRC and LVS were not run).

r15: commit 8374c02
-------------------

Run r15 took 70 minutes to the end of the own checks. The ECO stage buffered the
``a221oi_1`` and two macro outputs, and three macro inputs for their antenna ratio, and
ended with no capacitance, slew, antenna or routing miss:

.. code-block:: text

   [INFO FLW-0967] _27066_/Y: buffered
   [INFO FLW-0972] u_delay.u_dly2.u_macro/A_DIN[34]: antenna, buffered
   [INFO FLW-0972] u_delay.u_dly3.u_macro/A_DIN[34]: antenna, buffered
   [INFO FLW-0972] u_delay.u_dly3.u_macro/A_DIN[50]: antenna, buffered
   setup  func  slow         worst   0.658 ns  total    0.000 ns     0 endpoints
   hold   func  fast         worst   0.046 ns  total    0.000 ns     0 endpoints
   max_slew misses 0
   max_capacitance misses 0

.. image:: r15_routed_layout.png

Sign-off
~~~~~~~~

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1340 s
   figures: ... cell_area_um2=5.1638e+05 wire_length_um=1.8615e+06 power_mw=51.95 period_ns=8.658
            setup_slack_ns=0.64572 hold_slack_ns=0.03446 ...
   SIGNOFF PASS sk_flagger: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
~~~~~~~~~~

.. code-block:: text

   FLOORPLAN PASS: 0 failed
   crossing nets: 163 functional (limit 160), 0 scan links
   CROSSINGS FAIL: 163 functional crossing nets over the limit of 160
   RESET-X PASS
   SCAN-SHIFT PASS
   slow macro offset  -1.189 ns (window 0.72 to 1.20 ns early)   CLOCK PASS at slow
   fast macro offset  -0.449 ns (window 0.29 to 0.60 ns early)   CLOCK PASS at fast
   utilization  54.10% placed, 55.37% final   UTILIZATION PASS
   path delay, estimate against extracted: 200 paths, mean +10.15%, worst +15.99%, 195 over 5%
   RC-CORRELATION FAIL
   VIEWS PASS (abstract; block and model at slow, typ and fast)
   placement     WNS minus sign-off WNS -0.334 ns (allowed -0.433 to 0) PASS
   clock tree    WNS minus sign-off WNS -0.289 ns (allowed -0.433 to 0) PASS
   global route  WNS minus sign-off WNS -0.431 ns (allowed -0.433 to 0) PASS
   STAGE-MARGINS PASS
   TOPMETAL2 PASS

The crossing check failed on a fault of its own. It tells a scan link by following the
net's loads through buffers to scan inputs, and the diode beside each far channel buffer,
new in this run, is a load that is neither, so the 16 scan links counted as functional
crossings. The check now passes over diodes (the commit after the release). Run again
on r15's placed and final databases it passes, and it still fails on release 1.0's
placement:

.. code-block:: text

   3_place.odb  outside every channel: 0 nets; crossing nets: 147 functional (limit 160), 16 scan links
   6_final.odb  outside every channel: 0 nets; crossing nets: 147 functional (limit 160), 16 scan links
                worst routed/straight: 1.21 (channel_7, 527.0 um routed over 437.3 um)
   CROSSINGS PASS

The path-delay correlation is the one target that stays open; ``signoff/pending`` gives
its cause. ``make signoff`` therefore ended with an error, and the design is not signed
off.

Before and after
~~~~~~~~~~~~~~~~

==========================================  =======================  =======================
Figure                                      r11 (release 1.0)        r15 (release 1.1)
==========================================  =======================  =======================
crossings, functional / scan                187 / 2                  147 / 16
crossings outside the channels, worst       150, 926.5 um            0, 37.0 um
placement WNS, less sign-off's              +1.211 ns                -0.334 ns
tree WNS, less sign-off's                   +1.198 ns                -0.289 ns
global-route WNS, less sign-off's           +0.209 ns                -0.431 ns
sign-off setup / hold                       +0.225 / +0.019 ns       +0.646 / +0.034 ns
path delay, mean / worst / over 5%          +5.11% / +13.69% / 129   +10.15% / +15.99% / 195
per-layer capacitance, worst                3.4%                     5.3%
hold cells, tree + route + ECO              53 + 13 + 46             331 + 27 + 77
insertion, mean, slow / typ / fast          3.239 / 2.020 / 1.342    3.551 / 2.199 / 1.450
spread of register arrivals, slow           0.323 ns                 0.794 ns
utilization, placed / final                 53.77% / 54.90%          54.10% / 55.37%
cell area, instances without fill           500,148 um2, 25,288      516,384 um2, 26,694
power on the workload                       51.6 mW                  51.9 mW
==========================================  =======================  =======================

The spread of register arrivals at slow includes the registers that write PYR_A, PYR_B
and MASK, which are clocked late on purpose for the macros' data hold. The tree stage's
hold cells grew with that spread and with the units' spread over their bands.

.. image:: r15_routed_clock_tree.png

Release bars
~~~~~~~~~~~~

``signoff run signoff/sk_flagger.toml --release`` on the same build, after r15 had
written ``runs/signoff.csv``, compared the record and passed in 8.4 minutes:

.. code-block:: text

   PASS  ir           drop/VSS 0.079667 % (at most 3), 0.956 mV; drop/VDD 0.078167 %, 0.938 mV
   PASS  coverage     lines 99.884 %, branches 99.286 %
   PASS  mutants      all 86.667 % (26 of 30), control 85 % (17 of 20)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sk_flagger: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars do not read the project's own checks, so the path-delay correlation
stands open.
