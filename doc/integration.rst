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

The block is not signed off. Every figure below names the run that made it.
Run r6 is the latest routed database, and its views were written and read back
as the run record *r6: hand-off views read back* describes. Power and static
drop were last measured on run r5.

Outline
-------

The block is a rectangle of 2394.72 x 1496.88 um (1.600:1), frozen with the
RTL, with its origin at the lower left corner, and its LEF class is BLOCK. It is
meant to be placed in R0, so that the west pins face the channelizer and the
east pins the dedispersion engine. In run r6 the core, where cells and macros
are placed, spans (24.00, 15.12) to (2370.72, 1481.76) um.

Pins
----

Every signal pin is 0.20 um wide and reaches 0.72 um into the block from the
edge of the outline. The west and east pins are on Metal3, which runs across
those edges, and the south pins on Metal2. The tables give the center of each
pin along its edge, measured from the south end of the west and east edges and
from the west end of the south edge. The order is the one that the pin placer chose for
short wires in run r6, not the bit order, so the chip must route each bit to
its own position.

The 19 east pins sit at a pitch of 0.84 um from y = 364.14 um to 379.26 um in
run r6, in this order from the south:

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 30

   * - Slot
     - Port
     - Slot
     - Port
   * - 1
     - ``east_data[0]``
     - 11
     - ``east_data[3]``
   * - 2
     - ``east_valid``
     - 12
     - ``east_data[2]``
   * - 3
     - ``east_sof``
     - 13
     - ``east_data[1]``
   * - 4
     - ``east_flag``
     - 14
     - ``east_data[15]``
   * - 5
     - ``east_data[9]``
     - 15
     - ``east_data[14]``
   * - 6
     - ``east_data[8]``
     - 16
     - ``east_data[13]``
   * - 7
     - ``east_data[7]``
     - 17
     - ``east_data[12]``
   * - 8
     - ``east_data[6]``
     - 18
     - ``east_data[11]``
   * - 9
     - ``east_data[5]``
     - 19
     - ``east_data[10]``
   * - 10
     - ``east_data[4]``
     -
     -

The 17 west pins lie between y = 869.82 um and 997.50 um in run r6, at
multiples of 0.84 um but with gaps of up to 48.7 um:

=================  ===========  =================  ===========
Port               y (um)       Port               y (um)
=================  ===========  =================  ===========
``west_data[12]``  869.82       ``west_data[8]``   978.18
``west_data[13]``  905.94       ``west_data[10]``  980.70
``west_sof``       909.30       ``west_data[4]``   981.54
``west_data[14]``  911.82       ``west_data[1]``   988.26
``west_data[15]``  912.66       ``west_data[3]``   989.94
``west_data[0]``   961.38       ``west_data[2]``   990.78
``west_data[5]``   965.58       ``west_data[9]``   997.50
``west_data[11]``  966.42
``west_data[6]``   967.26
``west_data[7]``   969.78
=================  ===========  =================  ===========

The 20 south pins in run r6, from the west:

==================================  ==========================================
Port                                x (um)
==================================  ==========================================
``scan_en``                         34.08
``scan_in[0]``                      116.64
``rst_n``                           730.08
``test_mode``                       731.04
``scan_out[7]`` to ``scan_out[0]``  732.00 to 738.72, at a pitch of 0.96 um
``scan_in[7]`` to ``scan_in[1]``    739.68 to 745.44, at a pitch of 0.96 um
``clk``                             1197.12
==================================  ==========================================

The clock pin is 0.20 x 0.80 um and is centered on the edge, so in run r6 it
reaches 0.40 um below the outline (y = -0.40 to 0.40 um). The chip must keep
that strip clear. The pin lies below DLY1, the macro in the middle of the south
macro row.

Blockages
~~~~~~~~~

The LEF obstructs Metal1 to Metal5 and TopMetal1 over the whole block, from
y = -0.40 to 1482.39 um across its full width, with the pins inside the
obstruction. The chip can reach the block only at its pins and must not route
over it on those layers. TopMetal2 is not used by the block at all and belongs
to the chip. The strip above y = 1482.39 um along the north edge holds no shape
of the block.

Power
-----

The supply pins are the block's TopMetal1 straps. They run north-south,
2.2 um wide, from y = 14.5 or 14.9 um to 1482.0 or 1482.4 um.

=====  ======  ==========================================================================
Pin    Use     Shapes (run r6)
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

The figures of the supply come from the sign-off of run r5, which ran the
bench's sustained workload on the final netlist at the typical corner with
extracted parasitics. Glitch power is not counted. Run r6 has a new offset of
the Metal5 straps and was rebuilt from synthesis, and neither power nor drop
was run on it.

=====================================  ==============  ==============
Figure (run r5)                        VDD             VSS
=====================================  ==============  ==============
Power of the block                     57.9 mW         57.9 mW
Current of the rail at 1.2 V           48.3 mA         48.3 mA
Worst static drop in the block         1.29 mV         1.55 mV
Share of the supply                    0.11%           0.13%
Share of the 36 mV drop budget         3.6%            4.3%
Left to the chip's grid and package    34.71 mV        34.45 mV
=====================================  ==============  ==============

The specification's limit of 3% of the supply on each rail is shared between
the levels, since their drops add. The block's own drop was measured with every
TopMetal1 strap held at the supply over its whole length, so the chip must
count its drop down to the TopMetal1 straps. The straps themselves add little
between the chip's TopMetal2 straps. For example, a 2.2 um TopMetal1 strap has
about 9.5 mohm a um, and each of the 31 full straps of a rail carries about
1.6 mA, so with TopMetal2 straps 100 um apart the drop along TopMetal1 between
two of them is about 0.01 mV.

Clock
-----

``clk`` is the only clock, at 8.658 ns in ``func`` and 40 ns in ``shift``. The
block has its own tree from the pin. The chip must clock the channelizer's
launching registers and the dedispersion engine's capturing registers together
with the block's registers, that is at the block's mean register arrival, and
not at the earliest or latest sink. The macros are clocked ahead of the
registers on purpose, because they sample their inputs late (*Design plan of
the spectral kurtosis RFI flagger*, section Clocking), and they are the
earliest sinks of the tree.

=================================================  ==============  ==============  ==============
Figure                                             Slow            Typical         Fast
=================================================  ==============  ==============  ==============
Mean register arrival, sign-off (r6)               2.717 ns        1.769 ns        1.243 ns
Port registers, farthest from the mean (r6)        0.320 ns        0.273 ns        0.234 ns
Register arrivals, views (r6)                      2.209 to        1.436 to        0.982 to
                                                   3.337 ns        2.235 ns        1.562 ns
Mean register arrival, views (r6)                  2.579 ns        1.686 ns        1.171 ns
Macro clock pins ahead of that mean, views (r6)    0.93 to         0.58 to         0.39 to
                                                   1.32 ns         0.85 ns         0.59 ns
Clock tree in the Liberty, min and max (r6)        1.262 and       0.835 and       0.577 and
                                                   3.337 ns        2.235 ns        1.562 ns
``clk`` pin capacitance in the Liberty (r6)        0.267 pF        0.246 pF        0.226 pF
=================================================  ==============  ==============  ==============

Sign-off's figures count the 5% derates and its own extraction, and the views'
figures are without derates on the SPEF of the views. The largest clock-pin
slew is 110 ps at the typical corner (sign-off, r6). The Liberty's minimum
clock tree path is the earliest macro clock pin, so a chip tree that balances
to it would clock the neighbours 1.3 ns early at slow.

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
setup arc of ``rst_n`` to ``clk`` (2.005 ns at slow, 1.064 ns at typical and
0.635 ns at fast in run r6), the worst of its paths to clocked pins, and with no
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
every corner (``-reference_pin``). In the SDC views of run r6 that is
``u_config.staged_low[51]$_DFF_PN0_/CLK``. The channelizer therefore has 3.5 ns
from its own clock edge to the west pins, and the dedispersion engine needs
the east outputs 4.3 ns before its edge, provided that the chip clocks both
at the block's mean register arrival.

The Liberty gives the same ports against the ``clk`` pin. These are the worst
figures over each group at each corner, without derates (views of run r6):

=====================================  ==============  ==============  ==============
Figure at the pin, against ``clk``     Slow            Typical         Fast
=====================================  ==============  ==============  ==============
West inputs, setup                     -1.128 ns       -0.804 ns       -0.613 ns
West inputs, hold                      2.103 ns        1.377 ns        0.979 ns
East clock to output, latest           4.445 ns        2.776 ns        1.803 ns
East clock to output, earliest         3.192 ns        2.035 ns        1.373 ns
``scan_in``, setup                     -1.268 ns       -0.952 ns       -0.738 ns
``scan_in``, hold                      1.944 ns        1.409 ns        1.051 ns
``scan_en``, setup and hold            1.730 and       1.093 and       0.708 and
                                       1.541 ns        1.054 ns        0.784 ns
``test_mode``, setup and hold          2.038 and       1.077 and       0.644 and
                                       1.847 ns        1.305 ns        0.951 ns
``scan_out`` clock to output           3.737 to        2.363 to        1.610 to
                                       4.584 ns        2.892 ns        1.927 ns
=====================================  ==============  ==============  ==============

For example, at slow the chip clocks the channelizer's registers at the block's
mean register arrival, 2.579 ns after the ``clk`` pin in the views. Its data
then reaches the west pins by 2.579 + 3.5 = 6.079 ns, and the block needs it by
8.658 - 0.26 + 1.128 = 9.526 ns, which leaves 3.45 ns. At fast the earliest west
data arrives at 1.171 ns and must stay until 0.979 + 0.05 = 1.029 ns, a hold
margin of 0.14 ns with no delay outside. At the east edge sign-off of run r6
gives +2.123 ns of output setup slack at slow and output hold slack of
+0.538 ns at slow, +0.282 ns at typical and +0.143 ns at fast.

Scan
----

The block has full scan with eight chains, from ``scan_in[i]`` to
``scan_out[i]``. In run r6 chains 0 to 6 hold 583 flops each and chain 7 holds
584, 4,665 in all, so a load takes 584 shift cycles, 23.4 us at the shift clock
of 25 MHz. ``scan_en`` high selects the scan inputs of every flop and opens
every clock gate. ``test_mode`` high passes ``rst_n`` straight to the
registers. In ``func`` the chip holds ``scan_en``, ``test_mode`` and
``scan_in`` low. Each ``scan_out`` is driven from the last flop of its chain
through a buffer.

The SRAM macros are not on the chains and have no test access from the chip.
Their BIST ports are tied inactive inside the block, and the block holds every
macro's MEN low while ``scan_en`` is high, so shifting never reads or writes a
macro.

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
   * - ``logs/``
     - The sessions that wrote the views, and the copy of the constraints that the
       timing models were written from

Each Liberty and SPEF comes from a session that loads its corner alone. With
all three corners loaded, the fast model of run r6 took the slow corner's clock
to output (4.39 ns for 1.80 ns at ``east_data[0]``). The models are written from the constraints without their driving
cells, with ``scan_en`` and ``test_mode`` left free, so that one model per corner
carries the arcs of both modes. They hold no derates, no clock uncertainty and
no port delays, so the chip applies its own. Each output has a single clock to
output arc per edge, the latest one. VDD and VSS are pg_pins.

The SPEF comes from OpenRCX with the flow's rules for the kit. At slow its
resistance and capacitance are scaled by 1.110 and at fast by 0.891, the spread
of the kit's bounding rule sets. Sign-off scales capacitance alone by 1.12 and 0.88, so its
figures differ slightly from those of the views.

The SDC views are the block's own constraints of each mode as ``write_sdc``
resolves them. They name the block's internal register pins, so they serve flat
timing with the netlist and the SPEF, not the Liberty models.

``make check-views`` reads the views back as the chip would. It reads the LEF
into a fresh OpenROAD with the kit's technology and cell LEFs and holds every
pin to its side, layer and shape in the final database, and each Liberty into
OpenSTA, where its setup, hold and clock to output at every port must agree
with the block's own timing on the same SPEF to within 10 ps. On run r6 the
largest difference was 6.4 ps, and the check fails on the clock pin, which
reaches outside the outline.

Left to the chip
----------------

The block leaves the following to the chip, or has not checked it:

* Metal and active density fill over the block. The GDS has none, and the
  block's DRC runs did not check density.
* The TopMetal2 grid over the block and its spacing, and the drop above the
  TopMetal1 straps.
* A clock tree that allows for the block's insertion delay, as in `Clock`_.
* Antenna protection on the nets that cross the block's edge. The LEF carries no
  antenna figures, so the chip's antenna check does not see the gates behind the
  block's inputs.
* Timing inside the block, which is the block's own. The Liberty models show
  only the port paths, and run r6 misses hold inside the block at every corner
  (-0.274 ns at fast, 53 of 10,260 endpoints), which the models do not show.
* DRC of the block's GDS of run r6, which was not run. The GDS of run r5 was
  clean.
* The SRAM macros, which the block's LVS takes as black boxes.
