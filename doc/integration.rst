Integration notes of the spectral kurtosis RFI flagger
======================================================

``sk_flagger`` is a hard block of the pulsar and transient search back-end. It
takes the channelizer's samples on its west edge and hands integrals and flags
to the dedispersion engine on its east edge, with its clock, reset and scan
pins on the south edge. It has one clock, one reset, full scan with eight
chains and one supply pair, and it is built flat on IHP SG13G2 at 115.5 MHz
(8.658 ns) with ten SRAM macros inside. What the ports carry and when is given
in *Interface of the spectral kurtosis RFI flagger*. These notes give what the
chip needs to place, connect, power, clock, time and test the block.

Release 2.2
-----------

Release 2.2 is release 2.1's RTL, outline, pins, layers, power grid, placement
and clock tree with antenna diodes at the SRAM macros: the global-route stage
puts an ``sg13g2_antennanp`` beside each macro input that logic drives and
beside each gate that a macro output drives, and the ECO stage one beside each
gate that check_antennas finds within 10% of a limit. The diodes and the
repair around them change cells, routing, timing views, parasitics and power,
so those are release 2.2's. Macro inputs that are tied to a constant carry no
diode. The table gives the sign-off figures that changed (run r36); the
sections below give release 1.3's figures (run r20) where no later release
names its own.

=============================================  ==================  ==================
Figure (sign-off)                              Release 2.1 (r32)   Release 2.2 (r36)
=============================================  ==================  ==================
setup slack at slow, ``func``                  +0.249 ns           +0.228 ns
hold slack at fast                             +0.052 ns           +0.053 ns
total power on the workload, typical           48.54 mW            48.55 mW
clock network power (sign-off)                 5.165 mW            5.166 mW
static IR drop, VDD                            0.186% (2.23 mV)    0.182% (2.18 mV)
register clock latency at slow (sign-off)      2.109 ns            2.098 ns
register clock skew at slow (sign-off)         0.308 ns            0.305 ns
port skew                                      0.186 ns            0.179 ns
wire length                                    1.8497 m            1.8576 m
instances after the ECO stage                  26,743              28,223
=============================================  ==================  ==================

Release 2.1
-----------

Release 2.1 is release 2.0's base with a new global-route stage, which repairs
with the placement estimate before routing. Outline, pins, layers, power grid,
placement and clock tree are release 2.0's. The new stage added two buffers
where release 2.0's repair after routing resized and buffered against the
global-route estimate, so the routing, some cells, the timing views, parasitics
and power are release 2.1's.
The table gives the sign-off figures that changed (run r32); the sections below
give release 1.3's figures (run r20) where neither release names its own.

=============================================  ==================  ==================
Figure (sign-off)                              Release 2.0 (r27)   Release 2.1 (r32)
=============================================  ==================  ==================
setup slack at slow, ``func``                  +0.729 ns           +0.249 ns
hold slack at fast                             +0.054 ns           +0.052 ns
total power on the workload, typical           48.55 mW            48.54 mW
clock network power (sign-off)                 5.168 mW            5.165 mW
static IR drop, VDD                            0.190% (2.28 mV)    0.186% (2.23 mV)
register clock latency at slow (sign-off)      2.110 ns            2.109 ns
register clock skew at slow (sign-off)         0.295 ns            0.308 ns
port skew                                      0.174 ns            0.186 ns
wire length                                    1.8496 m            1.8497 m
instances after the ECO stage                  26,766              26,743
=============================================  ==================  ==================

Release 2.0
-----------

Release 2.0 is a new base, built from the RTL with the replacement-off bit
(``CONTROL[10]``, and bit 7 of status word 527) that release 1.4 made on metal.
Its outline, die and core are release 1.3's (2394.72 x 1496.88 um), and so are
the pin sides, layers and the power grid; the cells and wires are new, so the
timing views, parasitics, power and clock arrivals are release 2.0's, and
``make flow`` writes them into ``build/handoff/``. The sections below give
release 1.3's figures (run r20) where release 2.0's are not named; the table
gives the sign-off figures that changed (run r27).

=============================================  ==================  ==================
Figure (sign-off)                              Release 1.3 (r20)   Release 2.0 (r27)
=============================================  ==================  ==================
setup slack at slow, ``func``                  +0.693 ns           +0.729 ns
hold slack at fast                             +0.054 ns           +0.054 ns
total power on the workload, typical           48.74 mW            48.55 mW
clock network power (sign-off)                 \-                  5.168 mW
static IR drop, VDD                            0.228% (2.73 mV)    0.190% (2.28 mV)
register clock latency at slow (sign-off)      2.097 ns            2.110 ns
register clock skew at slow (sign-off)         0.393 ns            0.295 ns
port skew                                      0.132 ns            0.174 ns
wire length                                    1.8490 m            1.8496 m
scan flops on chains                           4,665               4,671
instances after the ECO stage                  26,532              26,766
=============================================  ==================  ==================

The chains hold 583 or 584 flops each (4,671 in all), so a load takes 584
shift cycles. Release 1.4 (commit ``1dba881``) stays buildable from its commit;
its figures are in its README and the record of run r25.

Release 1.3
-----------

Every figure below comes from run r20, the release run of release 1.3, unless a
sentence says otherwise. Release 1.3 adds the spare cells (see `Spare cells`_),
leaves of seven registers in the clock tree and a tree of its own for the test
enables of the clock gates (see `Clock`_), which change the clock arrivals, the
load of the ``scan_en`` pin, the power and the timing views. Run r20 built the
block from a clean checkout with ``make signoff RECORD=1``: the whole flow to
GDS, with the ECO stage on the routed database, then the hand-off views. The ECO
stage now estimates the parasitics of the nets that it changes. It resized one
driver, added eight buffers on seven nets over their slew, capacitance or fanout
limits, buffered four macro outputs and added 12 hold cells. In its own timing,
setup at slow went from +0.799 to +0.706 ns and hold at fast from +0.027 to
+0.061 ns.

The sign-off command passed on r20, and its last line reads:

.. code-block:: text

   SIGNOFF PASS sk_flagger: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Nine of the project's ten own checks passed on r20: floorplan, channel
crossings, four-state reset, clock tree and utilization, views, stage margins,
TopMetal2, spare cells, and the scan shift, which first failed because its
script counted the free spare flops as flops missing from the chains and passed
on the same build once that was mended (see the run record). The flow
correlation failed: per-layer wire
capacitance was within 4.7% of OpenRCX, but the estimated delay of the 200 worst
setup paths was on average 9.30% above extraction (worst +22.29%, 179 paths over
5%), against the specification's 5%. This check measures how well the flow's
own estimate agrees with extraction. It changes neither the final database nor
the views nor any figure below.

The stage margins pass. WNS at slow in ``func`` after placement, clock tree and
global routing is 0.200, 0.223 and 0.413 ns more pessimistic than sign-off's
+0.693 ns, within the specification's 5% of the period (0.433 ns).

Outline
-------

The block is a rectangle of 2394.72 x 1496.88 um (1.600:1), frozen with the
RTL, with its origin at the lower left corner, and its LEF class is BLOCK. It is
meant to be placed in R0, so that the west pins face the channelizer and the
east pins the dedispersion engine. In run r20 the core, where cells and macros
are placed, spans (24.00, 15.12) to (2370.72, 1481.76) um.

Pins
----

Every signal pin is 0.20 um wide and reaches 0.72 um into the block from the
edge of the outline, except ``clk``, which is 0.20 x 0.80 um (y = 0 to
0.80 um). Every pin lies inside the outline. The west and east pins are on
Metal3, which runs across those edges, and the south pins on Metal2. Each bus
is in bit order along its edge, bit 0 first. The table gives the center of each
pin along its edge in the final database of run r20, measured from the south
end of the west and east edges and from the west end of the south edge:

=====  =====================================  ======  ======================  ==========
Edge   Ports, in order                        Layer   Center (um)             Pitch (um)
=====  =====================================  ======  ======================  ==========
West   ``west_data[0]`` to ``west_data[15]``  Metal3  y = 1163.82 to 1176.42  0.84
West   ``west_sof``                           Metal3  y = 1177.26
East   ``east_data[0]`` to ``east_data[15]``  Metal3  y = 360.78 to 373.38    0.84
East   ``east_flag``                          Metal3  y = 374.22
East   ``east_sof``                           Metal3  y = 375.06
East   ``east_valid``                         Metal3  y = 375.90
South  ``rst_n``                              Metal2  x = 719.52
South  ``scan_en``                            Metal2  x = 720.48
South  ``scan_in[0]`` to ``scan_in[7]``       Metal2  x = 721.44 to 728.16    0.96
South  ``scan_out[0]`` to ``scan_out[7]``     Metal2  x = 729.12 to 735.84    0.96
South  ``test_mode``                          Metal2  x = 736.80
South  ``clk``                                Metal2  x = 750.72
=====  =====================================  ======  ======================  ==========

The west pins face band B2 and the east pins band B1 (*Design plan of the
spectral kurtosis RFI flagger*, section Pins). The south pins sit at the east
end of the part of the south edge that no macro covers, in line with the west
channel, which runs between the west macro column (up to x = 709.49 um) and the
middle one (from x = 755.52 um). ``clk`` is the last of them, 13.92 um east of
``test_mode`` and about 5 um west of DLY1, so the clock enters at the south
mouth of the west channel, where the trunk of the block's tree starts.

Every port but ``clk`` has its own buffer next to its pin, within 48 um in
run r20. It is an ``sg13g2_buf_1``, except ``sg13g2_buf_4`` on ``scan_in[1]``
to ``scan_in[7]``, ``sg13g2_buf_8`` on ``scan_en`` and ``sg13g2_buf_16`` on
``test_mode``. Hold repair has put a delay cell (``sg13g2_dlygate4sd3_1``)
between the pin and the buffer on 7 of the ``west_data`` inputs, within 33 um
of the pin. ``scan_en`` drives a second ``sg13g2_buf_8`` beside the first, the
root of the test-enable tree of the clock gates (see `Clock`_), and nothing
else. Its pin capacitance is 0.019 pF at slow, against 0.022 pF on
``test_mode``. The ``clk`` pin drives the first buffer of the clock trunk, an
``sg13g2_buf_16`` next to the pin, through 18 um of wire, so most of the pin's
0.019 pF at slow is that buffer's input (0.016 pF) and about 0.003 pF is
wire.

Blockages
~~~~~~~~~

The LEF of run r20 obstructs Metal1 to Metal5 and TopMetal1 over the whole
block, from y = 0 to 1482.39 um across its full width, with the pins inside the
obstruction. The chip can reach the block only at its pins and must not route
over it on those layers. TopMetal2 is not used by the block at all and belongs
to the chip. The strip above y = 1482.39 um along the north edge holds no shape
of the block.

Power
-----

The supply pins are the block's TopMetal1 straps. They run north-south,
2.2 um wide, from y = 14.5 or 14.9 um to 1482.0 or 1482.4 um.

=====  ======  ==========================================================================
Pin    Use     Shapes (run r20)
=====  ======  ==========================================================================
VDD    POWER   31 straps at a pitch of 75.6 um from x = 74.3 um (left edge), and four
               shorter pieces at x = 732.42 and 1562.34 um in the two channels between
               the macro columns, 35 shapes in all
VSS    GROUND  31 straps at a pitch of 75.6 um from x = 36.5 um (left edge)
=====  ======  ==========================================================================

The chip connects its TopMetal2 grid to these straps with TopVia2 wherever a
TopMetal2 strap of the same net crosses them. TopMetal2 straps wider than
5 um that run side by side for more than 50 um must stay 5 um apart (the kit's
TM2.bR), over the block as anywhere else.

The figures of the supply come from the sign-off of run r20, which ran the
bench's sustained workload on the final netlist at the typical corner with
extracted parasitics, with every pin annotated. Glitch power is not counted,
because the activity comes from a simulation without cell delays.

=====================================  ==============  ==============
Figure (run r20)                       VDD             VSS
=====================================  ==============  ==============
Power of the block                     48.7 mW         48.7 mW
Current of the rail at 1.2 V           40.6 mA         40.6 mA
Worst static drop in the block         2.731 mV        1.348 mV
Share of the supply                    0.228%          0.112%
Share of the 36 mV drop budget         7.6%            3.7%
Left to the chip's grid and package    33.27 mV        34.65 mV
=====================================  ==============  ==============

On both rails the worst drop is at the first buffer of the clock trunk, beside
the ``clk`` pin. The specification's limit of 3% of the supply on each rail is
shared between the levels, since their drops add. The block's own drop was
measured with every TopMetal1 strap held at the supply over its whole length,
so the chip must count its drop down to the TopMetal1 straps. The straps themselves add little
between the chip's TopMetal2 straps. For example, a 2.2 um TopMetal1 strap has
about 9.5 mohm a um, and each of the 31 full straps of a rail carries about
1.3 mA, so with TopMetal2 straps 100 um apart the drop along TopMetal1 between
two of them is about 0.01 mV.

Clock
-----

``clk`` is the only clock, at 8.658 ns in ``func`` and 40 ns in ``shift``. The
block has its own clock tree from the pin. A trunk of ``sg13g2_buf_16`` carries
the clock from the pin to one root on each side of the middle macro row. Below
each root the registers hang at most seven to a leaf under levels of buffers,
which the flow balances by their measured mean arrival, and every gated group
of up to 56 registers has its own copy of its clock gate. The trunk also feeds
a chain of three ``sg13g2_buf_8`` beside the clock pins of every macro, from
which the macro takes its early clock. The test enables of the 64 clock gates
take ``scan_en`` through a tree of their own, 26 buffers with an
``sg13g2_buf_8`` beside the pin as its root.

The chip must clock the channelizer's launching registers and the dedispersion
engine's capturing registers together with the block's registers, that is at
the block's mean register arrival, and not at the earliest or latest sink. The
macros are clocked ahead of the registers on purpose, because they sample their
inputs late (*Design plan of the spectral kurtosis RFI flagger*, section Macro
clock offset), and they are the earliest sinks of the tree. The flow aims their
lead at 1.16 ns at slow and at least 0.40 ns at fast. The check of
``make check-clock`` on the tree stage's database of r20 (placement parasitics)
measured leads of 1.104 to 1.173 ns at slow and 0.446 to 0.487 ns at fast, and
with the routed wires of the views they are 1.090 to 1.185 ns and 0.459 to
0.530 ns. Sign-off of r20 meets hold at every macro input at every corner, by at
least 0.134 ns (at fast, on ACC_INT's ``B_DIN[14]``).

=================================================  ==============  ==============  ==============
Figure                                             Slow            Typical         Fast
=================================================  ==============  ==============  ==============
Mean register arrival, sign-off (r20)              2.097 ns        1.384 ns        0.971 ns
Port registers, farthest from the mean (r20)       0.132 ns        0.102 ns        0.093 ns
Register arrivals, views (r20)                     1.948 to        1.240 to        0.844 to
                                                   2.362 ns        1.544 ns        1.055 ns
Mean register arrival, views (r20)                 2.096 ns        1.366 ns        0.932 ns
Macro clock pins ahead of that mean, views (r20)   1.090 to        0.693 to        0.459 to
                                                   1.185 ns        0.773 ns        0.530 ns
Clock tree in the Liberty, min and max (r20)       0.911 and       0.593 and       0.402 and
                                                   2.362 ns        1.544 ns        1.055 ns
``clk`` pin capacitance in the Liberty (r20)       0.019 pF        0.020 pF        0.021 pF
=================================================  ==============  ==============  ==============

Sign-off's arrivals are without derates on its own extraction, and the views'
figures are without derates on the SPEF of the views. The Liberty's clock tree
figures are those of the rising edge. The largest clock-pin slew is 107.0 ps at
the typical corner (sign-off, r20). The Liberty's minimum clock tree path is the
earliest macro clock pin, so a chip tree that balances to it would clock the
neighbours 1.19 ns early at slow.

Reset
-----

``rst_n`` is active low. It is asserted asynchronously and released through a
two-stage synchronizer inside the block. It must stay low for at least two
rising edges of ``clk``, and every output is 0 while it is low. The west port is
first sampled at the third rising edge after ``rst_n`` rises, which is the first
cycle after reset (*Interface of the spectral kurtosis RFI flagger*, section
Reset). With ``test_mode`` high the reset reaches the registers without the
synchronizer, so in ``shift`` the tester must hold ``rst_n`` steady while the
chains shift.

The block times ``rst_n`` with a bound instead of a budget. Its paths from the
pin may take at most the period less the test-pin budget (5.195 ns in ``func``
and 24 ns in ``shift``), and they have no hold check. The Liberty carries this as a
setup arc of ``rst_n`` to ``clk`` (3.161 ns at slow, 1.793 ns at typical and
1.043 ns at fast in run r20), the worst of its paths to clocked pins, and with no
hold arc. The chip may time its reset driver against that arc or treat
``rst_n`` as asynchronous, as the block does.

Port budgets
------------

The port budgets of the specification count from the mean clock arrival at the
registers, not from the ``clk`` pin:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Ports
     - Outside, max
     - Outside, min
     - Mode
   * - ``west_sof``, ``west_data``
     - 3.5 ns
     - 0 ns
     - ``func``
   * - ``east_valid``, ``east_sof``, ``east_data``, ``east_flag``
     - 4.3 ns
     - 0 ns
     - ``func``
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, and every port in
       ``shift``
     - 40% of the period
     - 0 ns
     - both

The clock uncertainty is 0.26 ns for setup and 0.05 ns for hold, with 5% early
and late derates on cells and wires. In the SDC each input and output delay is
set against the clock pin of the register whose arrival is nearest the mean at
every corner (``-reference_pin``). In the SDC views of run r20 that is
``u_ingress.header[14]$_DFF_PN0_/CLK``. Sign-off resolves the same
rule again in each corner's own session and may pick another register (in r20
``u_ingress.power_square[28]$_DFF_PN0_/CLK`` at slow). The channelizer
therefore has 3.5 ns from its own clock edge to the west pins, and the
dedispersion engine needs the east outputs 4.3 ns before its edge, provided
that the chip clocks both at the block's mean register arrival.

The Liberty gives the same ports against the ``clk`` pin. These are the worst
figures over each group at each corner, without derates (views of run r20):

=====================================  ==============  ==============  ==============
Figure at the pin, against ``clk``     Slow            Typical         Fast
=====================================  ==============  ==============  ==============
West inputs, setup                     -0.799 ns       -0.592 ns       -0.434 ns
West inputs, hold                      1.489 ns        1.011 ns        0.717 ns
East clock to output, latest           4.129 ns        2.529 ns        1.612 ns
East clock to output, earliest         2.957 ns        1.841 ns        1.224 ns
``scan_in``, setup                     -0.665 ns       -0.506 ns       -0.380 ns
``scan_in``, hold                      1.457 ns        0.971 ns        0.678 ns
``scan_en``, setup and hold            1.906 and       1.145 and       0.729 and
                                       1.338 ns        0.851 ns        0.587 ns
``test_mode``, setup and hold          2.966 and       1.690 and       0.980 and
                                       1.194 ns        0.773 ns        0.525 ns
``scan_out`` clock to output           3.371 to        2.138 to        1.425 to
                                       4.889 ns        3.021 ns        1.925 ns
=====================================  ==============  ==============  ==============

For example, at slow the chip clocks the channelizer's registers at the block's
mean register arrival, 2.096 ns after the ``clk`` pin in the views. Its data
then reaches the west pins by 2.096 + 3.5 = 5.596 ns, and the block needs it by
8.658 - 0.26 + 0.799 = 9.197 ns, which leaves 3.60 ns. At fast the earliest west
data arrives at 0.932 ns and must stay until 0.717 + 0.05 = 0.767 ns, a hold
margin of 0.165 ns with no delay outside. With its derates, sign-off of run r20
leaves +0.064 ns of hold on ``west_data[1]`` at fast, the smallest hold slack
of any input port. At the east edge sign-off of run r20 gives +1.939 ns of output
setup slack at slow and output hold slack of +0.784 ns at slow, +0.402 ns at
typical and +0.214 ns at fast.

Scan
----

The block has full scan with eight chains, from ``scan_in[i]`` to
``scan_out[i]``. In run r20 chains 0 to 6 hold 583 flops each and chain 7 holds
584, 4,665 in all, so a load takes 584 shift cycles, 23.4 us at the shift clock
of 25 MHz. The spare flops are on no chain. ``make check-scan-shift`` shifted a
pattern through every chain of the final netlist of r20 and read it back at
every ``scan_out`` without a wrong bit. ``scan_en`` high selects the scan inputs
of every flop and opens every clock gate. ``test_mode`` high passes ``rst_n``
straight to the registers. In ``func`` the chip holds ``scan_en``,
``test_mode`` and ``scan_in`` low. Each ``scan_out`` is driven from the last
flop of its chain through a buffer. In shift the east outputs follow the chains
and carry no data, and the block must be reset before it is used in ``func``
again.

The SRAM macros are not on the chains and have no test access from the chip.
Their BIST ports are tied inactive inside the block, and the block holds every
macro's MEN low while ``scan_en`` is high, so shifting never reads or writes a
macro.

Spare cells
-----------

The block carries spare cells for a change after the base masks are made,
which can then be made on metal alone. There are 75 clusters, 70 that keep
every register within 150 um of a spare flop and one at each of five likely
places of a change, with 690 spares in all (2.71% of the standard cells in run
r27), and in every cluster a diode and two constant cells. The plan's section
Spare cells gives their content and how they were placed.

=============  ==========================  ===========================================
Kind           Cell                        Input held by the cluster's
=============  ==========================  ===========================================
flop           ``sg13g2_sdfrbpq_1``        ``tie_low_0`` (D, SCD, SCE, CLK, RESET_B)
mux2           ``sg13g2_mux2_1``           ``tie_low_0``
nand2          ``sg13g2_nand2_1``          ``tie_high_0``
inv            ``sg13g2_inv_1``            ``tie_high_0``
a21oi          ``sg13g2_a21oi_1``          ``tie_high_0``
nor2           ``sg13g2_nor2_1``           ``tie_low_1``
xnor2          ``sg13g2_xnor2_1``          ``tie_low_1``
buf            ``sg13g2_buf_8``            ``tie_low_1``
delay          ``sg13g2_dlygate4sd3_1``    ``tie_low_1``
diode          ``sg13g2_antennanp``        none, left unconnected
const_high     ``sg13g2_tiehi``            none, output left unconnected
const_low      ``sg13g2_tielo``            none, output left unconnected
flop_b         ``sg13g2_sdfrbpq_1``        ``tie_low_2``, likely places only
mux2_b         ``sg13g2_mux2_1``           ``tie_low_2``, likely places only
buf_b          ``sg13g2_buf_8``            ``tie_low_1``, likely places only
=============  ==========================  ===========================================

A spare is named ``spare_cNN_KIND`` and its ties ``spare_cNN_tie_low_0``,
``spare_cNN_tie_high_0``, ``spare_cNN_tie_low_1`` and, at the likely places,
``spare_cNN_tie_low_2``, which drive the nets ``spare_cNN_low_0`` and so on.
Spare outputs are open, and each open pin lies under a Metal2 routing
obstruction of the block's database, so that no wire of the base covers it;
the obstructions are not drawn in the GDS or the LEF. A free spare flop is held
in reset with its clock low, so it never toggles, and it is on no scan chain.
Every register lies within 144.1 um (Manhattan, cell centres) of a free spare
flop in r27. Each leaf of the clock tree drives at most seven registers, so a
spare flop can be clocked from the leaf of the register that it copies.
``make flow`` lists every spare cell, its diode and constant cells included, in
``build/handoff/spares.csv`` (instance, kind, cell, cluster, lower-left corner
in um, orientation, free or used), and ``make check-spares`` checks them on any
database, every spare pin's free access point among its rules. The antenna
diodes at the macros (``macro_diode_N``) and those of the ECO stage
(``eco_margin_diode_N``) are not spares and are not listed.

Metal-only changes
------------------

A change to a released block starts from that release's routed database and a
patch file that names the spares to use and the connections to make and cut
(``flow/changes/``). ``make metal-change PATCH=...`` applies it without
placing, moving, adding or removing a cell, removes the obstructions over the
pins that it connects, routes only the changed nets and those whose wires the
router must move, mends an antenna fault by lifting the net's long runs two
layers up (or by a diode that the patch connects), and writes the final
database, the GDS and the views of the change as a flow variant of its own.
Sign-off then judges it with ``signoff/metal_change.toml``, whose ``[frozen]``
section holds the base layers, placement, pins and outline of the release.
The rehearsal on release 2.0 (run r28) used 23 cells in 10 clusters, rerouted
734 nets, and changed the nine metal and via masks by the areas in
``build/metal_change/handoff/changed_layers.csv`` (3 um2 of Metal1 to
4,687 um2 of Metal3); *Metal-only change* gives the steps.

Views
-----

``make flow`` writes the views into ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``sk_flagger.gds``
     - Routed layout, with the layouts of the SRAM macros, and no metal or active
       fill
   * - ``sk_flagger.lef``
     - Abstract: outline, pins, the TopMetal1 supply pins, obstructions on Metal1 to
       TopMetal1
   * - ``sk_flagger.v``
     - Netlist without filler and other cells that are only physical, and without
       supply connections
   * - ``sk_flagger_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C, with the SRAMs' -55 C view)
   * - ``sk_flagger_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the routed block at each corner
   * - ``sk_flagger_func.sdc``, ``sk_flagger_shift.sdc``
     - The block's own constraints in each mode
   * - ``spares.csv``
     - The spare cells, with kind, cluster and place
   * - ``logs/``
     - The sessions that wrote the views, and the copy of the constraints that the
       timing models were written from

Each Liberty and SPEF comes from a session that loads its corner alone, because
with all three corners loaded the fast model took the slow corner's clock to
output (run record *r6: hand-off views read back*). The models are written from
the constraints without their driving cells, with ``scan_en`` and ``test_mode``
left free, so that one model per corner carries the arcs of both modes. They
hold no derates, no clock uncertainty and no port delays, so the chip applies
its own. Each output has a single clock to output arc per edge, the latest one.
VDD and VSS are pg_pins.

The SPEF comes from OpenRCX with the flow's rules for the kit. At slow its
resistance and capacitance are scaled up and at fast down by the spread of the
kit's bounding rule sets, which gave 1.1096 and 0.8909 times the typical
SPEF's net capacitance in run r20. Sign-off scales capacitance alone by 1.12 and
0.88, so its figures differ slightly from those of the views.

The SDC views are the block's own constraints of each mode as ``write_sdc``
resolves them. They name the block's internal register pins, so they serve flat
timing with the netlist and the SPEF, not the Liberty models.

``make check-views`` reads the views back as the chip would. It reads the LEF
into a fresh OpenROAD with the kit's technology and cell LEFs and holds every
pin to its side, layer and shape in the final database, and each Liberty into
OpenSTA, where its setup, hold and clock to output at every port must agree
with the block's own timing on the same SPEF to within 10 ps. On the views of
run r20 every step passed. The largest difference was 0.9 ps, at
``scan_out[0]``, and every pin lies inside the outline.

Left to the chip
----------------

The block leaves the following to the chip, or has not checked it:

* Metal and active density fill over the block. The GDS has none, and the
  sign-off DRC of run r20 (862 KLayout rules, no marker) did not check density.
* The TopMetal2 grid over the block and its spacing, and the drop above the
  TopMetal1 straps.
* A clock tree that allows for the block's insertion delay, as in `Clock`_.
* Antenna protection on the nets that cross the block's edge. The LEF carries no
  antenna figures, so the chip's antenna check does not see the gates behind the
  block's inputs.
* Timing inside the block, which is the block's own. The Liberty models show
  only the port paths. Sign-off of run r20 meets setup (+0.693 ns worst, at
  slow) and hold (+0.054 ns worst, at fast) inside the block in both modes.
* The SRAM macros, which the block's DRC and LVS take as black boxes.
