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

Every figure below comes from run r18, the release run of release 1.2, unless a
sentence says otherwise. Release 1.2 gives the block a new clock tree (see
`Clock`_), which changes the clock arrivals, the load of the ``clk`` pin, the
power and the timing views. Run r18 built the block from a clean checkout with
``make signoff RECORD=1``: the whole flow to GDS, with the ECO stage on the
routed database, then the hand-off views, the sign-off command and the
project's own checks. The ECO stage resized one driver, added eight buffers on
five nets over their slew or fanout limits and buffered one macro output, and
it added no hold cells. In its own timing, setup at slow went from +0.808 to
+0.501 ns and hold at fast from +0.061 to +0.062 ns. The sign-off command
passed, and its last line reads:

.. code-block:: text

   SIGNOFF PASS sk_flagger: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Eight of the project's nine own checks passed on r18 (floorplan, channel
crossings, four-state reset, scan shift, clock tree and utilization, views,
stage margins, no TopMetal2). The flow correlation failed, so ``make signoff``
ended with an error, and the block is not yet signed off, since that also needs
the project's own checks to pass. Per-layer wire capacitance is within 4.4% of
OpenRCX, but the estimated delay of the 200 worst setup paths is on average
8.37% above extraction (worst +19.10%, 180 paths over 5%), against the
specification's 5%. This check measures how well the flow's own estimate agrees
with extraction. It changes neither the final database nor the views nor any
figure below.

The stage margins pass. WNS at slow in ``func`` after placement, clock tree and
global routing is 0.207, 0.159 and 0.206 ns more pessimistic than sign-off's
+0.479 ns, within the specification's 5% of the period (0.433 ns).

Outline
-------

The block is a rectangle of 2394.72 x 1496.88 um (1.600:1), frozen with the
RTL, with its origin at the lower left corner, and its LEF class is BLOCK. It is
meant to be placed in R0, so that the west pins face the channelizer and the
east pins the dedispersion engine. In run r18 the core, where cells and macros
are placed, spans (24.00, 15.12) to (2370.72, 1481.76) um.

Pins
----

Every signal pin is 0.20 um wide and reaches 0.72 um into the block from the
edge of the outline, except ``clk``, which is 0.20 x 0.80 um (y = 0 to
0.80 um). Every pin lies inside the outline. The west and east pins are on
Metal3, which runs across those edges, and the south pins on Metal2. Each bus
is in bit order along its edge, bit 0 first. The table gives the center of each
pin along its edge in the final database of run r18, measured from the south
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
run r18. It is an ``sg13g2_buf_1``, except ``sg13g2_buf_4`` on ``scan_in[1]``
to ``scan_in[7]``, ``sg13g2_buf_8`` on ``test_mode`` and ``sg13g2_buf_16`` on
``scan_en``. Hold repair has put a delay cell (``sg13g2_dlygate4sd3_1``)
between the pin and the buffer on 7 of the ``west_data`` inputs and on
``scan_in[2]``, within 31 um of the pin. ``scan_en`` also drives the test
enable of one clock gate copy (``u_egress.u_gate_output.u_gate_copy_8``)
straight from the pin, through 1.26 mm of wire, so its pin capacitance is
0.146 pF at slow, against 0.012 pF on ``test_mode``. The ``clk`` pin drives the
first buffer of the clock trunk, an ``sg13g2_buf_16`` next to the pin, through
18 um of wire, so nearly all of the pin's 0.018 pF at slow is that buffer's
input and 0.002 pF is wire.

Blockages
~~~~~~~~~

The LEF of run r18 obstructs Metal1 to Metal5 and TopMetal1 over the whole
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
Pin    Use     Shapes (run r18)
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

The figures of the supply come from the sign-off of run r18, which ran the
bench's sustained workload on the final netlist at the typical corner with
extracted parasitics, with every pin annotated. Glitch power is not counted,
because the activity comes from a simulation without cell delays.

=====================================  ==============  ==============
Figure (run r18)                       VDD             VSS
=====================================  ==============  ==============
Power of the block                     48.4 mW         48.4 mW
Current of the rail at 1.2 V           40.3 mA         40.3 mA
Worst static drop in the block         2.160 mV        1.270 mV
Share of the supply                    0.180%          0.106%
Share of the 36 mV drop budget         6.0%            3.5%
Left to the chip's grid and package    33.84 mV        34.73 mV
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
each root the registers hang at most eight to a leaf under levels of buffers,
which the flow balances by their measured mean arrival, and every gated group
of up to 64 registers has its own copy of its clock gate. The trunk also feeds
a chain of three ``sg13g2_buf_8`` beside the clock pins of every macro, from
which the macro takes its early clock.

The chip must clock the channelizer's launching registers and the dedispersion
engine's capturing registers together with the block's registers, that is at
the block's mean register arrival, and not at the earliest or latest sink. The
macros are clocked ahead of the registers on purpose, because they sample their
inputs late (*Design plan of the spectral kurtosis RFI flagger*, section Macro
clock offset), and they are the earliest sinks of the tree. The flow aims their
lead at 1.16 ns at slow and at least 0.40 ns at fast. ``make check-clock`` on
the tree stage's database of r18 (placement parasitics) measured leads of 1.115
to 1.185 ns at slow and 0.451 to 0.490 ns at fast, and with the routed wires of
the views they are 1.038 to 1.167 ns and 0.443 to 0.528 ns. Sign-off of
r18 meets hold at every macro input at every corner, by at least 0.131 ns (at
fast, on ACC_INT's ``B_DIN[14]``).

=================================================  ==============  ==============  ==============
Figure                                             Slow            Typical         Fast
=================================================  ==============  ==============  ==============
Mean register arrival, sign-off (r18)              2.081 ns        1.366 ns        0.957 ns
Port registers, farthest from the mean (r18)       0.221 ns        0.135 ns        0.105 ns
Register arrivals, views (r18)                     1.922 to        1.212 to        0.819 to
                                                   2.323 ns        1.501 ns        1.017 ns
Mean register arrival, views (r18)                 2.078 ns        1.349 ns        0.920 ns
Macro clock pins ahead of that mean, views (r18)   1.038 to        0.662 to        0.443 to
                                                   1.167 ns        0.767 ns        0.528 ns
Clock tree in the Liberty, min and max (r18)       0.911 and       0.581 and       0.392 and
                                                   2.323 ns        1.501 ns        1.017 ns
``clk`` pin capacitance in the Liberty (r18)       0.018 pF        0.019 pF        0.020 pF
=================================================  ==============  ==============  ==============

Sign-off's arrivals are without derates on its own extraction, and the views'
figures are without derates on the SPEF of the views. The Liberty's clock tree
figures are those of the rising edge. The largest clock-pin slew is 103.2 ps at
the typical corner (sign-off, r18). The Liberty's minimum clock tree path is the
earliest macro clock pin, so a chip tree that balances to it would clock the
neighbours 1.17 ns early at slow.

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
setup arc of ``rst_n`` to ``clk`` (2.238 ns at slow, 1.287 ns at typical and
0.777 ns at fast in run r18), the worst of its paths to clocked pins, and with no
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
every corner (``-reference_pin``). In the SDC views of run r18 that is
``u_egress.timestamp_history[938]$_DFF_PN0_/CLK``. Sign-off resolves the same
rule again in each corner's own session and may pick another register (in r18
``u_egress.timestamp_history[871]$_DFF_PN0_/CLK`` at slow). The channelizer
therefore has 3.5 ns from its own clock edge to the west pins, and the
dedispersion engine needs the east outputs 4.3 ns before its edge, provided
that the chip clocks both at the block's mean register arrival.

The Liberty gives the same ports against the ``clk`` pin. These are the worst
figures over each group at each corner, without derates (views of run r18):

=====================================  ==============  ==============  ==============
Figure at the pin, against ``clk``     Slow            Typical         Fast
=====================================  ==============  ==============  ==============
West inputs, setup                     -0.733 ns       -0.555 ns       -0.413 ns
West inputs, hold                      1.493 ns        1.007 ns        0.715 ns
East clock to output, latest           4.088 ns        2.494 ns        1.586 ns
East clock to output, earliest         2.931 ns        1.811 ns        1.199 ns
``scan_in``, setup                     -0.531 ns       -0.416 ns       -0.326 ns
``scan_in``, hold                      1.274 ns        0.874 ns        0.627 ns
``scan_en``, setup and hold            1.655 and       1.006 and       0.647 and
                                       1.523 ns        0.970 ns        0.657 ns
``test_mode``, setup and hold          1.779 and       1.028 and       0.642 and
                                       1.199 ns        0.783 ns        0.538 ns
``scan_out`` clock to output           3.394 to        2.141 to        1.424 to
                                       4.372 ns        2.710 ns        1.747 ns
=====================================  ==============  ==============  ==============

For example, at slow the chip clocks the channelizer's registers at the block's
mean register arrival, 2.078 ns after the ``clk`` pin in the views. Its data
then reaches the west pins by 2.078 + 3.5 = 5.578 ns, and the block needs it by
8.658 - 0.26 + 0.733 = 9.131 ns, which leaves 3.55 ns. At fast the earliest west
data arrives at 0.920 ns and must stay until 0.715 + 0.05 = 0.765 ns, a hold
margin of 0.155 ns with no delay outside. With its derates, sign-off of run r18
leaves +0.055 ns of hold on ``west_data[15]`` at fast, the smallest hold slack
of the block. At the east edge sign-off of run r18 gives +1.962 ns of output
setup slack at slow and output hold slack of +0.780 ns at slow, +0.390 ns at
typical and +0.201 ns at fast.

Scan
----

The block has full scan with eight chains, from ``scan_in[i]`` to
``scan_out[i]``. In run r18 chains 0 to 6 hold 583 flops each and chain 7 holds
584, 4,665 in all, so a load takes 584 shift cycles, 23.4 us at the shift clock
of 25 MHz. ``make check-scan-shift`` shifted a pattern through every chain of
the final netlist of r18 and read it back at every ``scan_out`` without a wrong
bit. ``scan_en`` high selects the scan inputs of every flop and opens every
clock gate. ``test_mode`` high passes ``rst_n`` straight to the registers. In
``func`` the chip holds ``scan_en``, ``test_mode`` and ``scan_in`` low. Each
``scan_out`` is driven from the last flop of its chain through a buffer.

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
SPEF's net capacitance in run r18. Sign-off scales capacitance alone by 1.12 and
0.88, so its figures differ slightly from those of the views.

The SDC views are the block's own constraints of each mode as ``write_sdc``
resolves them. They name the block's internal register pins, so they serve flat
timing with the netlist and the SPEF, not the Liberty models.

``make check-views`` reads the views back as the chip would. It reads the LEF
into a fresh OpenROAD with the kit's technology and cell LEFs and holds every
pin to its side, layer and shape in the final database, and each Liberty into
OpenSTA, where its setup, hold and clock to output at every port must agree
with the block's own timing on the same SPEF to within 10 ps. On run r18 every
step passed. The largest difference was 1.0 ps, at ``east_data[15]``, and every
pin lies inside the outline.

Left to the chip
----------------

The block leaves the following to the chip, or has not checked it:

* Metal and active density fill over the block. The GDS has none, and the
  sign-off DRC of run r18 (862 KLayout rules, no marker) did not check density.
* The TopMetal2 grid over the block and its spacing, and the drop above the
  TopMetal1 straps.
* A clock tree that allows for the block's insertion delay, as in `Clock`_.
* Antenna protection on the nets that cross the block's edge. The LEF carries no
  antenna figures, so the chip's antenna check does not see the gates behind the
  block's inputs.
* Timing inside the block, which is the block's own. The Liberty models show
  only the port paths. Sign-off of run r18 meets setup (+0.479 ns worst, at
  slow) and hold (+0.059 ns worst, at fast) inside the block in both modes.
* The SRAM macros, which the block's DRC and LVS take as black boxes.
