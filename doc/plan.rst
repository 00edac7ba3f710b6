Design plan of the spectral kurtosis RFI flagger
================================================

``sk_flagger`` sits in the pulsar and transient search back-end between the
channelizer, on its west side, and the dedispersion engine, on its east side.
Every cycle it takes one input slot, which is either a complex 8+8-bit sample of
one channel or a header word. It forms the power of each sample, integrates it
over 4 frames for the output, and accumulates S1 and S2 (the sums of the power
and of its square) over 16-frame blocks. A spectral kurtosis (SK) test on each
block of each channel, and on coarser cells made of adjacent channels and
blocks, decides which integrals carry RFI. A flagged integral is replaced by the
last clean mean of its channel. In a stream without framing errors every
integral leaves 64 frames after its last input sample, which is just long
enough for the coarsest decision to be known before the data goes east.

The block is built flat, as one level, on IHP SG13G2 at 115.5 MHz (8.658 ns),
which is 33/32 of the digitizer rate. It has ten SRAM macros, or nine when the
2x2 scale is not built. What is seen at the ports and in the registers is
specified in *Interface of the spectral kurtosis RFI flagger*, which this
document does not repeat. Here we explain how the design meets that interface
and derive its sizes, timing margins, floorplan and power grid.

Targets
-------

=====================================  ===============================================
Item                                   Target
=====================================  ===============================================
Core clock                             115.5 MHz (8.658 ns) in ``func``
Scan shift clock                       25 MHz (40 ns) in ``shift``
Clock uncertainty                      0.26 ns setup, 0.05 ns hold
Timing corners                         slow (1.08 V, 125 C) with 5% derate, hold
                                       also at fast
Input delay, west edge                 3.5 ns
Output delay, east edge                4.3 ns
Throughput                             one input slot per cycle, sustained
Latency                                64 frames (33,792 cycles) plus 8 cycles
Outline                                1.6:1, long east-west
Utilization                            53% ((cells + macros) / core)
Routing                                signals on Metal1 to Metal5, grid on Metal5 and
                                       TopMetal1, no TopMetal2
Static IR drop                         3% of the supply on each rail
Test                                   full scan, eight chains, pins on the south edge
=====================================  ===============================================

Data flow
---------

Samples enter at the west edge and integrals leave at the east edge. In between,
the work splits into a statistics path and a data path.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Job
   * - ``sk_ingress``
     - West registers, slot, frame and span counters, framing check, header
       parsing, P = I\ :sup:`2` + Q\ :sup:`2` and P\ :sup:`2`
   * - ``sk_accumulate``
     - Read-add-write of the integral, S1 and S2 of every channel in the three
       accumulator macros
   * - ``sk_pyramid``
     - 1x4 running sums, 2x2 and 4x4 partial sums in PYR_A and PYR_B, coarse
       reads, 4x16 sums formed as the 4x4 results are read
   * - ``sk_evaluator``
     - One shared pipeline that normalizes S1 and S2, squares, forms the two
       threshold products and compares
   * - ``sk_mask``
     - Mask memory, flag writes, start-up clearing sweep, flag merge, last clean
       mean and replacement
   * - ``sk_delay``
     - Four delay macros that hold 16 integrals of every channel
   * - ``sk_egress``
     - Output framing, status words, east registers
   * - ``sk_config``
     - Configuration registers, the span load, readback and status counters

The wrappers ``sk_sram_2p_512x32``, ``sk_sram_1p_256x64``,
``sk_sram_1p_512x64``, ``sk_clock_gate`` and ``sk_reset_sync`` hide the kit
cells from the units. The statistics path (ingress, S1 and S2, pyramid,
evaluator, configuration and mask) and the data path (integral accumulator,
delay buffer and egress) meet only in a few places, and the floorplan puts them
in two separate bands (see `Floorplan`_).

Frames, blocks and spans
------------------------

An input frame is 528 slots, 512 channel slots followed by 16 header slots. An
integral covers 4 frames, a block 16 frames and a span 4 blocks, which is 64
frames or 33,792 cycles. The frame phase is p = frame mod 4. A cell is one
channel over one block and holds M = 16 power samples. A group is the rectangle
of cells that one SK test covers.

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 9 9 46

   * - Scale (blocks x channels)
     - M
     - Groups in a span
     - S1 bits
     - S2 bits
     - Where the partial sum lives
   * - 1x1
     - 16
     - 2048
     - 20
     - 35
     - accumulator words
   * - 1x4
     - 64
     - 512
     - 22
     - 37
     - PYR_B words 128 to 255, until evaluated
   * - 2x2
     - 64
     - 512
     - 22
     - 37
     - PYR_A, one word for each of the 256 channel pairs
   * - 4x4
     - 256
     - 128
     - 24
     - 39
     - PYR_B words 0 to 127
   * - 4x16
     - 1024
     - 32
     - 26
     - 41
     - none, summed from four 4x4 results as they are read

The coarsest time span is four blocks at every setting of ``NUM_SCALES``.

Word sizes
~~~~~~~~~~

Every sum in the block is exact. We size each one from the largest input, so
that no input is clipped and no sum wraps.

* I and Q are in -128 to 127, so P = I\ :sup:`2` + Q\ :sup:`2` is at most
  2 x 128\ :sup:`2` = 32,768 = 2\ :sup:`15`, which needs 16 bits.
* P\ :sup:`2` is at most 2\ :sup:`30`, which needs 31 bits.
* An integral is four powers, at most 2\ :sup:`17`, so 18 bits.
* S1 of a group of M samples is at most M x 2\ :sup:`15`. That is
  2\ :sup:`19` at M = 16 (20 bits), 2\ :sup:`21` at M = 64 (22 bits),
  2\ :sup:`23` at M = 256 (24 bits) and 2\ :sup:`25` at M = 1024 (26 bits).
* S2 of a group is at most M x 2\ :sup:`30`. That is 2\ :sup:`34` at M = 16 (35
  bits), 2\ :sup:`36` at M = 64 (37 bits), 2\ :sup:`38` at M = 256 (39 bits) and
  2\ :sup:`40` at M = 1024 (41 bits).
* The evaluator inputs are 26 and 41 bits wide, the widths of the 4x16 scale.

In each case the largest value is a power of two, so it needs one bit more than
its exponent.

Sizing parameter
~~~~~~~~~~~~~~~~

``NUM_SCALES`` sets how many scales are built. The plan started from 4, and 3
and 5 must elaborate and work as well. The first synthesis gave 17,565, 19,645
and 21,179 instances at 3, 4 and 5 scales (run r1), so the block is built with
5, the value nearest the planned 31,000 instances.

===========  ==================================  ======  ========================
NUM_SCALES   Scales                              Macros  Evaluator load, p = 1/2
===========  ==================================  ======  ========================
3            1x1, 1x4, 4x4                       9       128 / 128 groups
4            1x1, 1x4, 2x2, 4x4                  10      384 / 128 groups
5            1x1, 1x4, 2x2, 4x4, 4x16            10      384 / 160 groups
===========  ==================================  ======  ========================

PYR_A holds only 2x2 sums, so it exists only where that scale is built, and
every script finds the macros by query. The 4x16 scale needs no memory, because
its groups are summed from consecutive 4x4 results as they are read. The
parameter also appears in the ``ID`` register and in status word 527.

Schedule
--------

Every unit owns fixed frame phases, so a single-port macro is never asked for
two accesses in one cycle and the mask memory's write port takes one writer at a
time. The table gives the work of each phase. The pyramid and the evaluator work
only in the first three frames of a block (frames 16b to 16b+2), and the
entries marked "block start" refer to those frames. In the other frames of a
block they are idle and their clocks are gated off.

.. list-table::
   :header-rows: 1
   :widths: 7 17 17 15 11 16 17

   * - Phase
     - Accumulators (two-port)
     - PYR_A, PYR_B (single-port)
     - Evaluator
     - MASK port A
     - MASK port B
     - DLY0 to DLY3 (single-port)
   * - p = 0
     - Read-add-write. The old word is the finished integral, and at block
       start also the finished S1 and S2 of the block.
     - At block start, 2x2 and 4x4 read-add-write, 1x4 sums written
     - At block start, 1x1 groups of the block just ended (512)
     - idle
     - At block start, the 1x1 flag as a plain masked write
     - Finished integral written
   * - p = 1
     - Read-add-write
     - 1x4 sums read, and 2x2 sums after an odd block
     - 1x4 and 2x2 groups (up to 384)
     - idle
     - 1x4 and 2x2 flags ORed in
     - idle
   * - p = 2
     - Read-add-write
     - 4x4 sums read after the last block of a span
     - 4x4 and 4x16 groups (up to 160)
     - idle
     - 4x4 and 4x16 flags ORed in
     - idle
   * - p = 3
     - Read-add-write
     - idle
     - idle
     - Flags and last clean mean read
     - Last clean mean updated
     - Integral due out read

The evaluator takes at most one group a cycle, which is 512 groups in the p = 0
frame, against 528 cycles in a frame. The 1x4 sums are written to PYR_B in p = 0
and evaluated a frame later because the evaluator is already full with the 1x1
groups in p = 0. PYR_A is the busiest single-port macro. At block start it reads
and writes each of its 256 words once, which is 512 accesses in the 512 channel
slots.

Accumulators
~~~~~~~~~~~~

Each accumulator sees each channel once a frame. Port A reads channel c in slot
c, the wrapper registers the read data two cycles later, the adder result is
registered in the next cycle, and port B writes the new word in slot c + 3. The
two ports therefore never hold one address in a cycle, and a word is always
written 525 cycles before it is read again. At the first frame of an integral
or a block the old value is dropped and the new word is the frame's own power,
so no word is read before it has been written in the current stream.

Mask write port
~~~~~~~~~~~~~~~

MASK port B takes at most one write for each channel in each frame, in channel
order, whatever the phase. Every writer issues the write for channel c in slot
c + W of its own frame, with one constant W for all of them. That covers the 1x1
flag, the merged coarse flags and the last clean mean update. W is set by the
slowest writer, the 4x16 flag, which must wait for the 16 channels of its group
to be read and summed and then pass the evaluator's six stages. The faster
writers are delayed to match. W is a constant of the RTL, derived from
``EVAL_DEPTH``.

With one W, the writes of a frame occupy slots W to 511 + W, and those of the
next frame start in slot 528 + W. Since 511 is less than 528, consecutive frames
never meet on the port, whatever the evaluator's depth. The coarse flags that
one channel gets in a frame (1x4 with 2x2, or 4x4 with 4x16) are merged into its
one write, and a flag is ORed in by writing ones under the bit mask. Port A
reads channel c near slot c in p = 3 frames, so it never meets a port B write of
the same word, since W differs from the read offset. This is the fix of finding
R1 in *Design review of the spectral kurtosis RFI flagger*, where an evaluator of
ten or more stages made the last coarse flags of a frame collide with the first
last clean mean updates of the next. An assertion in ``sk_mask`` checks that
port B never has two writers in a cycle, and one in the two-port wrapper checks
that the two ports never address one word in a cycle with a write.

The mask word keeps the flags of eight cells, the four blocks of two spans.
The flags of span s are written from frame 64s+16 (the 1x1 flags of its block 0)
to frame 64s+66 (its 4x4 and 4x16 flags), and they are read by output frames
64s+67 to 64s+127. Span s+2 reuses the same bits from frame 64s+144 on, after
the last of those reads, so two spans of flags are enough. The 4x4 and 4x16
flags of a span reach the mask one frame before the first integral of the span
leaves.

Delay buffer
~~~~~~~~~~~~

Integral k of channel c ends in frame 4k+3. It is read from the accumulator in
frame 4k+4, shifted and saturated to 16 bits, and written to delay position
k mod 16, which is macro DLY((k mod 16) div 4), lane k mod 4, under the bit mask
of that lane. It is read in frame 4k+67 and leaves in that frame's output frame.
Integral k+16 takes over the position in frame 4k+68, one frame after the read.
The integral waits 63 frames in the buffer, so 16 positions of 16 bits are
enough, and four 512x64 macros give exactly that.

Memories
--------

=======================  ==================================  ===============  ===============================================
Instance                 Kit macro                           Size (um)        Content
=======================  ==================================  ===============  ===============================================
ACC_INT, ACC_S1, ACC_S2  RM_IHPSG13_2P_512x32_c2_bm_bist     685.5 x 219.8    integral (18 bits), S1 (20), S2 (35), 73 of 96
                                                                              bits used
MASK                     RM_IHPSG13_2P_512x32_c2_bm_bist     685.5 x 219.8    flags of 8 cells, last clean mean and its shift
PYR_A, PYR_B             RM_IHPSG13_1P_256x64_c2_bm_bist     784.5 x 118.8    coarse partial sums
DLY0 to DLY3             RM_IHPSG13_1P_512x64_c2_bm_bist     784.5 x 191.3    16 integrals of 16 bits for every channel
=======================  ==================================  ===============  ===============================================

The wrapper instances in the design are ``u_acc_int``, ``u_acc_s1``,
``u_acc_s2``, ``u_mask``, ``u_pyr_a`` (only where ``NUM_SCALES`` is 4 or more),
``u_pyr_b`` and ``u_dly0`` to ``u_dly3``. The kit macro inside each wrapper is
named ``u_macro``, and the floorplan finds the macros by these names. The ten
macros cover 1.39 mm\ :sup:`2` (1.30 mm\ :sup:`2` without PYR_A).

Each wrapper ties the BIST ports inactive and ``A_DLY`` and ``B_DLY`` to 1, holds
MEN low while ``scan_en`` is high, and registers the read data at once, so that
read data is valid two cycles after the cycle in which the address was
presented. The two-port wrapper reads on port A and writes on port B.

Packing
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Memory
     - Word
   * - ACC_INT
     - [17:0] integral, [20:18] S2[34:32], the rest 0
   * - ACC_S1
     - [19:0] S1
   * - ACC_S2
     - [31:0] S2[31:0]
   * - MASK
     - [7:0] flags of 8 cells, bit 4 x (span mod 2) + block in span. [23:8] last
       clean mean value, [25:24] its output shift, [31:26] 0.
   * - PYR_A
     - Word j holds the 2x2 partial sum of channels 2j and 2j+1, with S1 in
       [21:0] and S2 in [58:22].
   * - PYR_B
     - Words 0 to 127 hold the 4x4 partial sum of channels 4j to 4j+3, with S1 in
       [23:0] and S2 in [62:24]. Words 128 to 255 hold the 1x4 sum of quad j,
       with S1 in [21:0] and S2 in [58:22].
   * - DLY0 to DLY3
     - DLYm word c, lane l (bits 16l+15 to 16l) holds the output value of
       channel c for integral k with k mod 16 = 4m + l, already shifted and
       saturated. It is written under the bit mask of that lane.

S2 of a 1x1 cell needs 35 bits, three more than ACC_S2 has. We keep the top
three bits in ACC_INT, which is read and written in the same cycles anyway.

The mask memory is two-port because every output frame reads 512 words while up
to 512 last clean means are written back. The last clean mean of a channel is the
most recent integral that left unflagged, stored with the output shift it was
made with, and it is 0 after the start-up sweep. The output shift can change
while integrals wait in the delay buffer, so the shift of each span travels to
the output with its integrals, and a replacement is rescaled to the shift of the
integral that it replaces. This is the fix of finding R2.

Every SRAM word is unknown after power-up. Accumulator and pyramid words are
always written before they are read. The mask memory is cleared by a 512-cycle
sweep on port B that starts in the first cycle after reset. The first flag
write of a stream comes in its frame 16, long after the sweep has finished.

Evaluator
---------

The evaluator is the hardest unit and was written first. It bounds the ratio

    R = M S2 / S1\ :sup:`2` = 1 + (M - 1) / (M + 1) SK,

where SK is the usual spectral kurtosis estimator. For Gaussian noise SK is
about 1, so R is about 2 for large M (1.88 at M = 16). A steady carrier of
constant power gives R = 1, and intermittent pulses push R well above 2. R is
at least 1 (because the powers are not negative and S2 is at least
S1\ :sup:`2`/M) and at most M (because S2 is at most S1\ :sup:`2`).

A group is flagged when 256 M S2 > T_hi S1\ :sup:`2` or 256 M S2 <
T_lo S1\ :sup:`2`, where T_lo and T_hi are the 12-bit thresholds of the scale
with 8 fractional bits (R from 0 to 16). Done directly, that needs a 26-bit
squarer and 64-bit products. We normalize first. With n the bit length of S1
and e = max(0, n - 12), the evaluator uses a = S1 >> e (12 bits at most) and
b = S2 >> 2e, and tests b << (8 + log2 M) against T a\ :sup:`2`. The exact
rule, with its truncation, is the one of *Interface of the spectral kurtosis
RFI flagger*, section Spectral kurtosis flags, and the reference model matches
it bit for bit.

The products then stay narrow:

* a\ :sup:`2` is a 12x12 square, 24 bits.
* T_lo a\ :sup:`2` and T_hi a\ :sup:`2` are two 12x24 products of 36 bits,
  each split into two 12x12 multiplies.
* b fits in 24 bits. S2 is at most S1\ :sup:`2`, which is below
  2\ :sup:`2n`, so b is below 2\ :sup:`2n - 2e`, which is at most 2\ :sup:`24`.
  The RTL keeps one overflow bit above those 24 bits so that the result stays
  exact for any 41-bit input.

For example, take a 1x1 cell (M = 16) of noise with a mean power of 2,000.
S1 = 32,000 has 15 bits, so e = 3 and a = 4,000. With S2 = 128,000,000,
b = 2,000,000 and b << 12 = 8.19 x 10\ :sup:`9`. With T_lo = 0x100 and
T_hi = 0x400 the bounds are 256 x 1.6 x 10\ :sup:`7` =
4.10 x 10\ :sup:`9` and 1024 x 1.6 x 10\ :sup:`7` = 1.64 x 10\ :sup:`10`, so the
cell is clean, with R = 2.0.

The pipeline has six register stages (``EVAL_DEPTH`` in ``sk_pkg``): exponent,
normalization, square, threshold partial products, the two bounds, and the
compare. Each stage holds about 6 ns of logic at most at the slow corner. It
takes one group a cycle and carries a 16-bit tag for the caller. The caller
applies the scale enable and counts the flags. A group with S1 = 0 is never
flagged, which the formula gives by itself. The depth only moves W.

Settings, status and readback
-----------------------------

Header slots 512 to 515 carry the timestamp and slots 516 to 527 up to six
packets. The packet format, the registers and the status words are specified in
the interface specification.

Writes to ``CONTROL`` and the thresholds are held and loaded together at the
end of frame 3 of a span. The evaluations that use span s's cells run from
frame 64s+16 (the 1x1 groups of block 0) to frame 64(s+1)+2 (the 4x4 and 4x16
groups), and their last mask writes end early in frame 64(s+1)+3, at slot
W - 17. The first integral of span s+1 is read from the accumulator and shifted
in frame 64(s+1)+4. The end of frame 3 is the one point that falls between
both, so every evaluation of a span uses one set of thresholds and enables, and
every integral of a span uses one output shift.

================================  ==========================================
Write in the header of            Takes effect at the end of
================================  ==========================================
frames 0 to 2 of span s           frame 3 of span s
frame 3 or later of span s        frame 3 of span s+1
================================  ==========================================

The header of frame 3 arrives in its last 16 slots, so a packet there could land
in the same cycle as the load. To keep the rule simple, writes from frame 3 on
wait for the next span (finding C5). The output shift of the span being written
into the delay buffer and that of the span being sent are kept in two registers,
selected by span parity.

A read leaves a pending reply. The egress samples the status words in slot 512
of each output frame, which is input cycle T + 512, takes the pending reply into
them and frees the pending register. A read after that belongs to the next
output frame, and a read that replaces a pending one is counted in
``DROPPED_READS`` (findings R4 and C4).

Framing errors
--------------

The input side checks ``west_sof`` in every slot. On a framing error it drops the
work in progress and waits for the next sof, as after reset, while its frame
timer keeps counting. The interface specification, section Framing, lists what
survives. In short, an output frame that has started runs to its end, flags of
earlier frames still reach the mask memory, and settings, last clean means,
counters and the pending reply are kept (findings R3, C2 and C3). Once a new
stream reaches its frame 3, the output timer follows its frame count, so the
fixed latency holds again from its first integral (finding C1). Until then the
output timer runs on by itself, so a channelizer that restarts every frame still
gets status words every fourth frame. An output
frame is started at slot 0 of its p = 3 frame even when that slot's sof is
missing.

Latency
-------

The 4x4 and 4x16 flags of span s need all 64 frames of the span. The last 4x4
partial sum is added in frame 64(s+1), read and evaluated in frame 64(s+1)+2,
and written to the mask by early frame 64(s+1)+3. The first integral of span s
ends in frame 64s+3, so frame 64s+67 is the earliest frame in which it can leave
with all its flags. Every integral that leaves then waits the same 64 frames:

    64 x 528 = 33,792 cycles

Slot j of the output frame tied to input frame f leaves 8 cycles after slot 0 of
frame f plus j, so channel c leaves 33,792 + 8 = 33,800 cycles after its last
sample. The 8 cycles are the output pipeline: the delay and mask reads of
channel c are issued near slot c of the p = 3 frame, their data is registered
two cycles later, and the flag test, the replacement with rescaling, and the
east registers take the rest. The dedispersion engine would accept a constant
of up to 12 cycles, and the interface fixes it at 8. The bench reports the latency that
every integral showed.

Clocking
--------

There is one clock, ``clk``, and no asynchronous clock. The two modes are
``func`` (``scan_en`` = 0, ``test_mode`` = 0) at 8.658 ns and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1) at 40 ns.

Clock gates
~~~~~~~~~~~

Clock gates are ``sk_clock_gate`` instances of the kit's latch-based gate
``sg13g2_slgcp_1``, with ``scan_en`` on the test enable (SCE), so every gate is
open during shift. Each gate has an enable driven by the function:

======================================  ==============================================
Gated registers                         Enabled in
======================================  ==============================================
pyramid and evaluator                   frames 16b to 16b+2 and the pipeline tail
delay write registers                   p = 0 frames
output registers                        output frames
configuration registers                 a write packet or the span load
======================================  ==============================================

Macro clock offset
~~~~~~~~~~~~~~~~~~

The macros sample their inputs late and deliver read data late, and both bind
at this clock. The figures below are read from the kit's Liberty models of the
SRAMs at typical slews and loads and are estimates until a routed run confirms
them.

=========================================  ======================  ======================
Liberty figure                             Slow (1.08 V, 125 C)    Fast (1.32 V)
=========================================  ======================  ======================
DOUT after clock, 512-word macros          6.4 to 6.9 ns           about 2.4 ns
DOUT after clock, 256x64 macros            5.0 to 5.5 ns           1.85 to 2.0 ns
DIN and BM hold                            1.0 to 1.05 ns          about 0.4 ns
ADDR hold                                  about 0.85 ns           about 0.35 ns
DIN, BM and ADDR setup                     negative                negative
MEN, WEN and REN setup                     up to 0.45 ns           about 0.2 ns
Scan flop clock to Q, light load           about 0.40 ns           about 0.17 ns
Scan flop setup                            about 0.3 ns            about 0.1 ns
=========================================  ======================  ======================

With the macros clocked 0.3 to 0.6 ns ahead of the registers, as first
planned, all 1,024 written DIN and BM pins missed hold by 0.12 to 0.42 ns and
would have needed about 1,100 delay cells (finding R8). Instead the macro clock
pins are clocked about 0.8 ns ahead of the registers at the slow corner. The
offset is built from clock buffers, which are about 2.3 times faster at the fast
corner, so there it is about 0.35 ns. That clears the input hold without delay cells and gives the
same 0.8 ns to the read path.

Write path, hold, from a register to a macro input (DIN and BM):

=====================================  ============  ============
Step                                   Slow (ns)     Fast (ns)
=====================================  ============  ============
Macro clock edge                       -0.80         -0.35
Hold requirement plus 0.05 ns          +1.10         +0.45
Required data arrival                  0.30          0.10
Clock to Q with 5% early derate        0.38          0.16
Hold slack, before clock-path derate   +0.08         +0.06
=====================================  ============  ============

The ADDR pins have about 0.2 ns more at the slow corner. The slack is small, so
0.8 ns at slow and 0.35 ns at fast are minimum offsets, and the derate on the
unshared part of the two clock branches comes out of them. A larger offset costs little, because it only
takes time from paths into the macros, which start at registers.

Write path, setup, at the slow corner:

==========================================  ============
Step                                        ns
==========================================  ============
Period                                      8.658
Macro clock edge ahead of the registers     -0.80
Setup uncertainty                           -0.26
MEN and WEN setup (worst)                   -0.45
Required arrival at the macro               7.15
Clock to Q, 0.45 ns loaded, 5% derate       -0.47
Left for logic and wire, after 5% derate    6.36
==========================================  ============

DIN, BM and ADDR have negative setup and 0.4 ns more. So over 6 ns remain for
the paths into the macros.

The offset is measured against the mean clock arrival of the registers, but a
macro's DIN and BM hold is against the registers that write it. In release 1.1
those could be clocked well before the mean, since the stock tree's branches
differed by up to 0.8 ns, and 174 of their clock nets were delayed through
``buf_2`` cells, up to five times, to keep DIN hold at fast. The lead itself
cannot give more: it is built of buffers like the register tree, so it scales
by about 0.36 from slow to fast (0.41 to 0.44 ns at fast for 1.11 to 1.19 ns at
slow in r16), and the window's 1.2 ns at slow allows at most 0.43 ns at fast.
With the balanced tree of r16 the writing registers sit at the mean, and the
data pins keep about 0.1 ns of hold at fast on the lead alone. The tree stage
still measures each macro's data-pin hold while it picks the macro's tap and
raises the macro's fast aim by what the hold lacks of 0.1 ns. Only where a
macro keeps less than 0.08 ns do the registers that write it take their clock
through a ``buf_2`` of their own, once. That delays them 0.05 to 0.08 ns at
fast but 0.11 to 0.19 ns at slow, which counts in the skew. Their only loads are the
macro's write pins, which have several nanoseconds of setup to spare.

Read path, setup, from a 512-word macro to its capture register at the slow
corner:

==========================================  ============
Step                                        ns
==========================================  ============
Macro clock edge                            -0.80
DOUT, 6.86 ns worst with 5% derate          +7.20
Wire to a flop within 50 um (estimate)      +0.05
Data arrival                                6.45
Period less setup uncertainty               8.40
Capture flop setup                          -0.30
Required arrival                            8.10
Slack                                       1.65
==========================================  ============

Without the offset the slack would be 0.85 ns. The read data is registered in a
flop within about 50 um of its pin, which the wrapper provides. No logic comes
between DOUT and that flop. At the fast corner the earliest read data arrives
1.85 ns x 0.95 - 0.35 ns = 1.4 ns after the register clock, far beyond the
capture flop's hold. The 256x64 macros are faster by 1.4 ns and have more room.

The flow builds the register tree first. The trunk feeds a ``buf_16`` at the
centre of each group of up to four macros, and that feeds a chain of three
``buf_8`` beside each macro's clock pins. The tree stage then joins each
macro's clock pins to the output of its own chain that leads the mean register
arrival by the offset, about 0.1 ns apart at slow. It aims at 1.16 ns at slow
and at least 0.40 ns at fast, because the DIN hold of about 0.42 ns at fast
binds before the slow minimum does, and the upper end of 1.2 ns at slow keeps
the paths into the macros above 6 ns. The macros take no tap of the register
tree, since their wires there would make the registers below it later than
the taps were chosen for (0.13 ns in a trial of r16). The project's skew
script measures the offset at every corner after the tree is built.

Clock tree
~~~~~~~~~~

The register tree is the project's own (``flow/clock_tree.tcl``), built from
the registers upwards, and the stock tree builder is not used. Registers are
grouped by clock source (the clock port or one of the nine gates) and by side
of the middle macro row, and each group is cut into clusters by recursive
bisection across the longer side of its box:

=====================  ============================  ==========================================
Stage                  Cell                          Drives
=====================  ============================  ==========================================
Trunk                  ``sg13g2_buf_16``             side roots and macro feeds, through a
                                                     repeater for every 800 um beyond the first
Upper levels           ``sg13g2_buf_16``             up to eight nodes of the level below
Group                  gate copy and ``buf_8``,      up to eight leaves (56 registers) of
                       or ``buf_8`` alone            one clock source
Leaf                   ``sg13g2_buf_4``, or          up to seven registers
                       ``buf_8`` where the cluster
                       is spread
=====================  ============================  ==========================================

Every register of a side lies the same number of stages below the side's root,
and no branch is deeper than the others. Band B2 needs three upper levels for
its 70 groups and band B1 one for its eight, and buffers ahead of B1's root
make up the difference (see below). A gated group has its own copy of
the clock gate at its centre, with the enable and test enable of its side, and
electrical repair then buffers the enable nets, which now reach up to 17 copies
across a band. In release 1.1 one gate drove about 1,100 registers spread
over band B2 under eight levels of a binary tree, and the stock builder padded
every shallower branch with delay buffers to match it.

The groups are then balanced at the slow corner with the placement estimate.
The side whose registers have the earlier mean arrival gets buffers ahead of
its root until the two sides are within 0.1 ns, and every group whose mean is
more than 0.12 ns earlier than the latest group gets a ``buf_2`` ahead of it,
up to four times. The south side has a tenth of the registers and a shorter
trunk, and a gated group passes its gate where an ungated one does not, so
these few buffers take the place of the stock builder's delay buffers and
dummy loads.

The trunk starts at the clock pin, at the south mouth of the west channel. Its
wires to the north root and to the macro feeds cross the macros on Metal5,
where the buffers cannot stand, with a repeater beside the macro where a
straight line falls on one. The macros take their clock from feeds of their
own (see Macro clock offset).

Every cluster holds at most eight sinks, since Liberty's fanout limit of 8 binds
clock nets too. A leaf takes seven registers, so that a metal-only change can
clock a spare flop from the leaf of the register that it copies (see Spare
cells). With eight a leaf, 556 or more of the 587 leaves of r18 were full. A
``buf_4`` leaf drives its registers within a few tens of
microns at half the power of a ``buf_8``. Where a cluster is spread wider, its
clock pins would pass the 150 ps limit at typical (164 ps on the egress
timestamp registers in r16), so a leaf whose pins see more than 0.16 ns at slow
(about 0.1 ns at typical) is made a ``buf_8``. In r16d that took 9 of 587
leaves. Before the tree exists, the constraints give the macro clock pins an
ideal latency of -1.16 ns and add 0.1 ns of setup uncertainty for skew, so that
placement sees the timing that the built tree will give. The stock tree of
release 1.1 cost about 0.3 ns (r7), the project's tree about 0.1 ns (r17).

Clock tree targets
~~~~~~~~~~~~~~~~~~

Release 1.2 set the tree and its power these targets, beside the
specification's, against release 1.1 (r15):

================================================  ==========  =================  ================
Figure                                            r15         Target             r18
================================================  ==========  =================  ================
mean register clock insertion at slow             3.554 ns    2.5 ns at most     2.157 ns
register skew at slow, every register counted     0.794 ns    0.45 ns at most    0.326 ns
hold cells, tree + global route + ECO             435         200 at most        8
clock network power at typical on the workload    8.533 mW    6.0 mW at most     5.035 mW
total power on the workload (sign-off)            51.95 mW    49.4 mW at most    48.37 mW
wire length (sign-off)                            1.8615 m    not above r15      1.8399 m
================================================  ==========  =================  ================

Insertion and skew are ``make check-clock`` on the tree stage's database,
clock power ``make power-groups`` on the final database, the rest sign-off's.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers.

* Input. 8.658 - 3.5 - 0.26 = 4.9 ns from the west pins to the setup of the
  first register. The west registers take ``west_sof`` and ``west_data`` from
  the pins with nothing but wire and buffers in between.
* Output. 8.658 - 4.3 - 0.26 = 4.1 ns from the clock of the last register to the
  east pins. Every east output is driven straight from a register, so the path
  is a clock to Q and a wire.

Both budgets are generous, provided the port registers sit at their edges and
near the mean clock arrival. The ingress is therefore in band B2 beside the west
pins and the egress in band B1 beside the east pins.

Reset
-----

``rst_n`` is asserted asynchronously and released through ``sk_reset_sync``, a
two-flop synchronizer. Its output is the asynchronous reset of every register
that needs one. In ``shift`` (``test_mode`` = 1) a multiplexer passes ``rst_n``
itself, so that scan controls the reset directly. The minimum length of
``rst_n``, the first cycle after reset and what the block does in it are given
in the interface specification, section Reset. The mask memory's clearing sweep
starts in that first cycle and takes 512 cycles.

Test
----

The block has full scan with eight chains of about equal length, stitched by the
flow. ``scan_in[7:0]`` and ``scan_out[7:0]`` are on the south edge, and
``scan_out`` is tied low in the RTL until the flow connects the chains. The
flow orders the south band's flops first and the north band's after them and
cuts the order into eight chains of 583 or 584 flops. Chain 0 holds the 419
flops of band B1 and 164 of band B2, and the other seven lie in B2. A chain
reaches B2 through a pair of channel buffers in the west channel, one pair for
its way in and one for its way out, and the north flops take ``scan_en`` from
the north side of its own pair.
``scan_en`` is also the test enable of every clock gate, so all registers shift
in ``shift``. The wrappers hold every macro's MEN low while ``scan_en`` is high,
so shifting never reads or writes a macro. A project script simulates a shift
through every chain.

Floorplan
---------

Core size
~~~~~~~~~

The outline is 1.6:1, long east-west, at 53% utilization, where utilization
counts cells and macros over the core area:

    core area = (cell area + macro area) / 0.53

    width = sqrt(1.6 x core area), height = width / 1.6

With the planned 31,000 instances at about 17 um\ :sup:`2` each, the cells take
0.527 mm\ :sup:`2`. With the 1.39 mm\ :sup:`2` of macros the core is 3.62
mm\ :sup:`2`, or about 2,405 x 1,503 um. This is the estimate of this document.
The floorplan generator computes the core from the measured cell area of the
synthesized netlist, and the README's table carries the measured figures. Note
that the cells alone fill only about 24% of the area that the macros leave free.

Macro rows and bands
~~~~~~~~~~~~~~~~~~~~

The macros are blockages on Metal1 to Metal4 and carry all their pins on one
edge (the south edge in R0). Metal5 is the only horizontal signal layer that may
cross a macro, and no vertical signal layer can. We therefore place the macros
in four rows so that every pin edge faces one of two horizontal logic bands and
no pin edge faces another macro:

* The north row is in R0, pins facing south, flush with the north core edge.
* The middle row is two macros back to back, the upper one in MX with its pins
  facing north and the lower one in R0 with its pins facing south.
* The south row is in MX, pins facing north, flush with the south core edge.

Band B2 lies between the north and middle rows, and band B1 between the middle
and south rows. The columns follow the data flow from west to east:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Column (width)
     - North row (R0)
     - Middle row, upper (MX)
     - Middle row, lower (R0)
     - South row (MX)
   * - West (685.5 um)
     - ACC_S2
     - ACC_S1
     - ACC_INT
     - free
   * - Middle (784.5 um)
     - PYR_A
     - PYR_B
     - DLY0
     - DLY1
   * - East (784.5 um)
     - free, evaluator
     - MASK
     - DLY2
     - DLY3

The west column sits flush with the west core edge and the east column with the
east core edge. The middle column is centered between them, which leaves two
equal channels. The rows are 219.8, 439.5 and 191.3 um tall, 850.7 um in all,
and at the estimated core height each band is about 326 um tall.

The bands are split by function. Band B2 holds the statistics path, which is
ingress (with the west pins), S1 and S2, pyramid, evaluator, configuration and
the mask memory. Band B1 holds the data path, which is the integral
accumulator, the delay buffer and the egress (with the east pins). The free
north slot of the east column gives the evaluator room beside B2, and the free
south slot of the west column gives the integral accumulator and the south pins
room beside B1. At ``NUM_SCALES`` = 3 the PYR_A slot is free as well.

One part of ``sk_egress`` is placed in band B2: the status words, the timestamp
history (17 timestamps of 64 bits), the three low timestamp words and the
integral sequence number, 98,000 um\ :sup:`2` in all. Their sources are the
configuration counters, the mask unit's flag counts and the ingress header, all
in B2, so only the assembled status word and its two strobes cross the row. In
B1 the same registers would have pulled about 160 more signals across it.

Placement by band
~~~~~~~~~~~~~~~~~

The placer keeps every unit in its band. The floorplan generator writes a table
that matches the units by the hierarchical names of their registers and macros
and gives each its band and the channel that its crossings take. On the
floorplan database, ``flow/bands.py`` then gives every gate a unit:

* A gate whose logic cone reaches registers, macros or ports of one band only
  belongs to that band.
* Any other gate takes the unit of most of its neighbours, and moves to the
  other side when that takes more nets off the row than it puts on it.
* A clock gate goes with most of its registers.

One exclusive placement region, the core south of the join of the middle row's
two halves, holds the data band's cells, and every other cell must stay north of
it. Global placement honours the region in both of its passes. The region is
removed once global placement is done, since repair and clock buffers join no
group and would otherwise be pushed out of the data band.

The placement density is the fill of band B2 after the usual 20% of growth from
port buffers, repair and the tree, which spreads its units over the whole band,
the free north-east slot included. In r12 that was 0.305 x 1.2, or 0.37. With
the project's clock tree, the same placement was tried at higher densities and
judged at global route (r16):

=========  ==================  ===================  ==================  ============
Density    Placement WNS (ns)  Global-route WNS     Global-route wire   Route usage
=========  ==================  ===================  ==================  ============
0.37       +0.311              +0.186               2.374 m             16.1%
0.45       -0.190              +0.096               2.288 m             15.4%
0.55       -0.113              +0.137               2.182 m             14.6%
0.65       -0.028              +0.135               2.101 m             14.0%
0.75       +0.072              +0.026               2.076 m             13.7%
=========  ==================  ===================  ==================  ============

Packing the bands shortens the wires by up to 12%, but no denser placement kept
the slack of 0.37. At 0.45 to 0.65 the setup repair after placement stopped
short of zero on the pyramid's quad sums, whose select nets fan out through
long buffer chains, and at 0.75 the global-route slack fell to +0.026 ns. A
placement stage more than 0.433 ns below sign-off also fails the stage margins.
The density therefore stays at the band fill, 0.37, and the wire target is met
with the shorter clock tree instead.

The placer ran in timing-driven mode with virtual repair only, and without its
routability mode, which did not converge with the region (overflow between 0.56
and 0.86 for 3,000 iterations at densities 0.37 and 0.45). Setup repair with
the placement estimate follows global placement, so the placement's timing is
close to what the later stages see.

Channels and crossings
~~~~~~~~~~~~~~~~~~~~~~

A signal can cross the middle row only in a channel between two columns. The
channels are at least 40 um wide and hold no cells. A 40 um channel has 83
vertical tracks on each of Metal2 and Metal4 (0.48 um pitch), 166 in all.

This plan first estimated about 80 signals between the bands. The placement by
band of r12 has 147 functional crossings, 65 in the west channel and 82 in the
east one, at the two ends of the data flow:

* At the west end, P and its strobes go to the integral accumulator, the
  channel and block address of the finished integral go to ACC_INT and the delay
  buffer's write side, the top three S2 bits go to and from ACC_INT, and the
  synchronized reset and ``scan_en`` go north.
* At the east end, the mask unit's replacement value and flags go to the
  egress, the delay buffer's read value comes back to the last clean mean
  update, the egress frame slot addresses the mask read, and the status word
  comes down to the east registers.

The estimate of 80 left out the addresses and strobes that go with each data
word. The scan chains add 16 links (see Test). Both channels are 46 um wide,
with 96 vertical tracks on each of Metal2 and Metal4, and global routing of r12
had no overflow anywhere. The first floorplan mixed the paths and needed about
200 crossings in two 40 um channels (finding R6).

Every crossing net gets a pair of ``sg13g2_buf_4`` at the two mouths of its
channel, one on each side of the channel's centre line. The pair is fixed while
the placer pulls the net's cells towards it, and the wire between the two is
held until global routing. So no wire is drawn over the macros by any estimate,
and the router's detour through a channel is already in the placement. A
project check (``make check-crossings``) lists every net with pins on both sides
of the row, on the placed and on the final database. It fails when the pins on
neither side of a net lie within half a channel of a channel, or when there are
more than 160 functional crossings, twice this plan's first estimate. On the
release 1.0 placement it found 150 nets outside both channels, up to 927 um of
detour.

Estimates by stage
~~~~~~~~~~~~~~~~~~

Each stage repairs timing with one estimate of the wires:

=====================  =================================================  ==============
Stage                  Wire estimate                                      Clocks
=====================  =================================================  ==============
Placement              Steiner trees of the pins, per-layer RC            ideal
Clock tree             Steiner trees of the pins, per-layer RC            propagated
Global route           Steiner trees of the pins, per-layer RC            propagated
ECO                    extraction with the kit's OpenRCX rules            propagated
=====================  =================================================  ==============

The per-layer RC of the estimate comes from the kit's OpenRCX rules
(``flow/layer_rc.tcl``), with a neighbour on each side for half the length.
The global-route stage repairs before it routes, so global routing gives only
guides and congestion. The flow's own repair after global routing would use the
global-route estimate, which joins every pin to the centre of its 7.2 um
routing cell and so adds about 3.6 um of wire a pin (run r6). That reads each
gate of the worst paths about 6% slow, and a repair against it upsized paths
that sign-off found fast, which left every stage about 0.5 ns below sign-off
(r27: -0.544, -0.508 and -0.339 ns). With the placement estimate the stages
stand -0.064, -0.028 and -0.028 ns from sign-off (r32). The stage repairs to
the tree stage's 0.2 ns: at 0.30 ns it lifted the pyramid paths above
``integral_write[20]``, whose wires through ``channel_42`` the placement
estimate reads about 0.1 ns faster than extraction, and the stage came out more
optimistic than sign-off (r31). The correlation check measures the placement
estimate, +1.80% on average over the 200 worst paths of r32, with 29 of them
over 5%.

Placement, the tree and global route time one set of constraints with
``scan_en`` and ``test_mode`` free, so that their repairs see the functional
paths and the shift paths together. The ECO stage and the flow's final report
time ``func`` and ``shift`` apart, with the two pins held as sign-off holds
them, so that the final report and sign-off time the same paths. Until release
1.4 the final report used the free set, and showed -0.368 ns from
``test_mode`` into the clock gates, a path that no mode times.

Pins
~~~~

The west pins (``west_sof``, ``west_data``) are placed on the west edge across
band B2, and the east pins (``east_valid``, ``east_sof``, ``east_data``,
``east_flag``) on the east edge across band B1. The south pins (``clk``,
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``) are placed on
the part of the south edge that no macro covers, which is the free west slot,
with ``clk`` nearest the west channel. The middle of the south edge is covered
by DLY1, which is flush with the edge, so the clock enters beside the channel
that carries its trunk to band B2. Each group of pins keeps its buses in bit
order along the edge. The buffer of every port is placed next to its pin, so
that a long route lies between a register and the port buffer, where repair can
size and split it.

When the columns do not fit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three columns are 685.5 + 784.5 + 784.5 = 2,254.5 um wide and need
2,334.5 um with two 40 um channels. At 53% and 1.6:1 the core is that wide only
while the cell area is at least

    0.53 x (2.3345 mm)\ :sup:`2` / 1.6 - 1.389 mm\ :sup:`2` = 0.42 mm\ :sup:`2`,

or 13.4 um\ :sup:`2` for each of 31,000 instances (finding R7). The generator
never changes the utilization or the aspect ratio to make room. Where the
columns are too wide, it places the macros in rows of mixed widths, with two
narrow macros and one wide one in a column grid of 685.5, 685.5 and 784.5 um
(2,155.5 um), and keeps every pin edge on a band.

The two halves of the middle row must leave the same channels open, so the lower
half can hold only one wide macro, and the south row holds at most two (three
are 2,353.5 um). Band B1 therefore has room for three of the four delay macros
and for two narrow ones. In the fallback DLY3 faces band B2 from the north row
and MASK faces band B1 from the middle row:

=========================  ==================================  ==========
Row                        Macros, west to east                Width (um)
=========================  ==================================  ==========
North (R0)                 PYR_A, DLY3                         1,569.0
Middle, upper (MX)         ACC_S2, ACC_S1, PYR_B               2,155.5
Middle, lower (R0)         ACC_INT, MASK, DLY0                 2,155.5
South (MX)                 DLY1, DLY2                          1,569.0
=========================  ==================================  ==========

The north and south rows need no channels, since nothing crosses them, and they
sit at the east end of their edges, which leaves the west part of the south edge
free for the south pins. With MASK in band B1, the mask read data and the last
clean mean updates stay in B1, and the flag writes cross instead. The delay
traffic of DLY3 (the 16-bit integral going in and the 16-bit lane coming out,
with their strobes and address) crosses too, so there are about 100 crossings,
in two channels of 333 tracks in all at their narrowest. This arrangement needs
2,235.5 um with its channels, which holds down to a cell area of about
0.27 mm\ :sup:`2` (8.6 um\ :sup:`2` an instance). Below that the generator
stops with an error. The runs that cover this are the generator on the first
synthesis's area and once on a deliberately small area, where it must fail.

Macros sit on the placement grid, and the channels are placement blockages.

Power grid
----------

The grid has three layers:

* Metal1 follow-pin rails on every cell row.
* Metal5 horizontal straps over the whole core, VDD and VSS in pairs.
* TopMetal1 vertical straps, which are the block's supply pins and connect down
  to the Metal5 straps and the Metal1 rails.

There is no TopMetal2 and no ring, because TopMetal2 belongs to the chip. The
macros have their supply pins VDD!, VDDARRAY! and VSS! as vertical Metal4
stripes, tied to VDD, VDD and VSS. The Metal5 straps cross those stripes and
connect to them.

VDDARRAY! covers only the array part of each macro. On PYR_A and PYR_B it is a
window 73.3 um tall (146 um on the 512x64 macros and 166 um on the 512x32). A
Metal5 pitch chosen for IR drop alone, say 100 um, can leave a window with no VDD
strap across it, and then the array has no supply (finding R9). Each macro
therefore gets its own macro grid of Metal5 straps, placed relative to its
window, with at least one VDD and one VSS strap inside the window so that every
VDDARRAY! stripe gets a via. A pitch of 30 um puts two of each across the
shortest window. The CI supply check on the placed design and sign-off's macro
and grid checks cover this.

The 3% static drop is 36 mV at the nominal 1.2 V. It binds little. The largest
macro draws about 11 mW (9 mA) when accessed every cycle, estimated from the
access energies in its typical Liberty model. That current spreads over the
Metal5 straps that cross it, between TopMetal1 straps about 75 um apart, and a
2 um Metal5 strap segment of that length has about 4 ohm. The drop in the
straps and rails is then well under a millivolt, and sign-off measures the real
figure from the workload's activity. Strap width and pitch are set by the
array windows and by the Metal5 tracks that signals crossing the macros need,
not by the drop.

Antenna protection at the macros
--------------------------------

check_antennas, in the flow and in sign-off, sees a macro only through the
antenna figures of its LEF, not the metal and gates drawn inside it. The SRAM's
own wire to an input takes up to 42% of the cumulative ratio of 200 (``A_ADDR[3]``
of the two-port macro). On release 2.1's base the GDS had three nets into macro
inputs over the ratio (245.6 on Metal2, 238.8 on Metal3 and 202.2 on Metal2,
run r34) while check_antennas and sign-off passed.

A diode protects a gate only from the metal that joins it, so the global-route
stage places one ``sg13g2_antennanp`` right beside each pin that needs it:

* every macro input whose net has a logic driver (937 pins), in the first row
  beyond the pin edge's keep-out, at the pin's x;
* every gate that a macro output drives (477 pins), beside the gate.

That is 1,414 diodes and 7,692 um\ :sup:`2`. Inputs tied to a constant get no
diode, because their tie cell is a driver itself and stands within 40 um of
them. Diodes on all 2,948 macro inputs would take the final utilization to
about 55.6%, over the 55.5% that the floorplan check allows.

The diodes go in before the stage's repair, because each one counts against
Liberty's fanout limit of 8. Put in after it, they left 24 buffers driving 12
to 16 loads (run r35a). The repair can still split a pin from its diode, so
afterwards each diode is joined again to its pin's net, and a net that this
takes over the limit gets copies of its buffer, each with whole groups of a pin
and its diodes.

The standard cells' LEFs give their input pins no partial metal area, so
check_antennas leaves out each gate's own Metal1 and contacts, which the GDS
counts. That reads a ratio up to about 2.5 higher: the scan input of
``u_delay.u_dly2.rdata[35]`` stood at 199.5 by check_antennas and 201.9 in the
GDS (run r35). The ECO stage therefore puts a diode beside every gate that
check_antennas finds within 10% of a limit, unless its net is at the fanout
limit, and routes those nets again.

``make check-antenna-gds`` runs a copy of the kit's antenna deck on the final
GDS that counts each layer's metal only until a diode joins the gate, and fails
on any gate over the ratio.

Spare cells
-----------

Once the base masks are made, a fix or a neighbour's request has to be made on
metal alone, with cells that are already on the die. The block therefore
carries spare cells in clusters spread over both bands, and the flow has a
scripted route for a metal-only change (see Metal-only changes). Release 1.3
brought the clusters in, release 1.4 made a change with them (see The
replacement-off change), and release 2.0 is the base spin that takes what that
change found (see Findings on the spares) into the clusters.

Content of a cluster
~~~~~~~~~~~~~~~~~~~~

A small fix most often needs a gate or two of the kinds that synthesis already
uses, an inverter, a flop to retime or copy a register, a strong buffer for a
long net and a delay cell for hold. The kinds are taken from the final netlist
of release 1.2 (r18), where the listed cell is the most common of its group:

=========  ==========================  ===================  ===========================
Kind       Cell                        In r18's netlist     Typical use
=========  ==========================  ===================  ===========================
flop       ``sg13g2_sdfrbpq_1``        4,662                copy or retime a register
inv        ``sg13g2_inv_1``            1,923                inversion, inverter pairs
nand2      ``sg13g2_nand2_1``          3,216                gating, decode
nor2       ``sg13g2_nor2_1``           2,121                gating, decode
a21oi      ``sg13g2_a21oi_1``          1,773 (o21ai 1,128)  and-or terms, muxing
xnor2      ``sg13g2_xnor2_1``          1,261 (xor2 772)     compare, parity, inversion
mux2       ``sg13g2_mux2_1``           65                   select, bypass
buf        ``sg13g2_buf_8``            252                  a long or heavy net
delay      ``sg13g2_dlygate4sd3_1``    8                    hold
=========  ==========================  ===================  ===========================

NAND, NOR and XNOR with one input held also serve as inverters, so one
inverter a cluster is enough. Since release 2.0 every cluster also holds three
cells that are not logic:

===========  =====================  ================================================
Kind         Cell                   Use
===========  =====================  ================================================
diode        ``sg13g2_antennanp``   antenna mend of a change's long net, on metal
const_high   ``sg13g2_tiehi``       a constant 1 for up to eight new inputs
const_low    ``sg13g2_tielo``       a constant 0 for up to eight new inputs
===========  =====================  ================================================

The diode and the two constant cells are left unconnected. Release 1.4 had
neither (see Findings on the spares): a fault that lifting a run could not
reach had no mend, and a constant had to be made from logic.

The five clusters at the likeliest places of a change (see Number and place)
hold a third row with a second flop, a second MUX2 and a second ``buf_8``
(``flop_b``, ``mux2_b``, ``buf_b``) and their tie cell. In release 1.4 the
clusters beside the configuration unit and the status bank gave up their only
flop and MUX2, which left 317 registers more than 150 um from a free spare flop,
and three nets at or near the fanout limit each cost a ``buf_8``. A cluster
thus holds 9 spares, or 12 at a likely place, and three or four tie cells, in
two abutting rows of 28.8 and 25.9 um, and a third of 29.8 um. The diode's
input counts as a load against the fanout limit, so a net at eight loads
cannot take it.

Every spare input is held by one of its cluster's own tie cells, never straight
by a rail, so that a change only moves a pin from the tie net to its new net.
A tie drives at most eight inputs, since Liberty's fanout limit of 8 binds it
too:

================  ================================================================
Tie               Holds
================  ================================================================
``tie_low_0``     the flop's D, SCD, SCE, CLK and RESET_B, and the mux's A0, A1, S
``tie_high_0``    the NAND, the inverter and the and-or-invert
``tie_low_1``     the NOR, the XNOR, the buffer, the delay cell and ``buf_b``
``tie_low_2``     ``flop_b`` and ``mux2_b``, as ``tie_low_0`` holds the first pair
================  ================================================================

The spare flop's clock is held low and its reset asserted, so it never toggles
and its output rests at 0. Its scan pins are held low and it is on no chain,
because the chains are stitched before the spares exist and the chain checks
count it apart. It is in no clock tree, because the tree is built from the
clock nets and its clock pin is on a tie net. Spare outputs are left open.
Every spare and tie cell is ``dont_touch`` and fixed (``FIRM``), and so are the
tie nets, so the tree, every repair, the legalizer, fill and the ECO stage
leave them where they are.

Access to the spare pins
~~~~~~~~~~~~~~~~~~~~~~~~

A change that routes only its own nets must find every pin that it connects
reachable without moving other wires. In release 1.3's base the spare outputs
were open, so the router ran Metal2 over them. Routing only the replacement-off
change's nets then left 5,332 faults at the used clusters after 64 iterations
(run r22), mostly shorts between the new nets and kept wires over output pins,
and the change had to route the whole block again (7,453 nets with other wires).

A spare input is on its tie net in the base, so the router gives it a via that
other nets keep clear of, and a change that moves the pin takes that access
point over when it routes the tie net and the new net again. The pins that the
base leaves open (spare outputs, the diode and the constant cells) get a Metal2
obstruction over each of their Metal1 shapes, 0.05 um wider on every side.
Other nets keep the Metal2 spacing from it, so a via from the pin to Metal2
fits there later, and Metal1 carries no routes (the lowest routing layer is
Metal2). The change stage removes the obstructions over the pins that it
connects before routing. An obstruction is not drawn in the GDS, so the base
masks do not change.

We chose this over two other means. A routing blockage over each whole cluster
on Metal1 and Metal2 would also block the tie nets inside it, and would take
about 76 times 30 x 11 um of Metal2 out of routing. The router has no way to
reserve single tracks other than blockages. The pin obstructions take about
0.37 um\ :sup:`2` each, about 3,100 in all (``FLW-0985`` in the placement log),
about 1,150 um\ :sup:`2` of Metal2 over the whole core.

``make check-spares`` reports, for every spare pin, whether one of its access
points is free of other nets' wires, and the diodes and constant cells by
cluster. An access point there is a Via1 position on one of the pin's Metal1
shapes whose Metal1 and Metal2 boxes keep the layers' spacing from every shape
of another net.

Number and place
~~~~~~~~~~~~~~~~

A change that copies or retimes a register needs a spare flop close to it,
so the number of clusters follows from the distance from a register to its
nearest spare flop. The aim is 150 um (Manhattan, cell centres), a wire that a
``buf_8`` or a flop output drives in well under 0.2 ns at slow.

``flow/spare_sites.py`` sets the clusters on the global placement. It covers
the registers with a lattice of diamonds whose half-diagonal is 140 um, so that
every register lies within 140 um of its tile's centre, and takes the lattice
offset with the fewest occupied tiles. The 10 um left to the target covers the
moves of legalization, repair and the tree. Each tile's cluster then takes the
site, among those that reach all its registers, with the least cell area in
the 120 um around it, so that the change's wires find free routing above it.
A tile whose centre falls on a macro is covered by the nearest sites instead,
clusters that others make redundant are dropped, and every cluster moves to
the site that makes the distance to the farthest of its own registers
smallest, three times. A site
must have two abutting rows free of macros and keep-outs by 6 um (three rows
at a likely place), and must lie 40 um or more from the channel buffer pairs
and 60 um or more from the clock pin, where the trunk starts. The trunk's
repeaters and the macro feeds are placed later, by the tree stage, beside the
macros, and the legalizer places them round the fixed clusters.

Five more clusters stand at the likeliest places of a change, at the mean of
the registers of each:

* the configuration decode (``u_config``),
* the mask unit's flag logic,
* the status words of the egress in band B2,
* the west ingress (``u_ingress``),
* the east egress in band B1.

On the placement of r19 (see the run record), this gave 71 clusters that
cover the registers and the five above, 76 in all, with 684 spares. On release
2.0's placement it gives 70 and 5, with 690 spares (the third rows included),
and the diodes and constant cells, which are not counted as spares. The
clusters with their tie cells take about 16,300 um\ :sup:`2`, 0.45 points of
utilization.

A change takes the second flops of the likely places first. A lattice flop is
the only free flop for the registers around it, whose next free flop then lies
about 280 um away, so a change takes one only where ``make check-spares`` on
the changed database still shows every register within 150 um.

Spare cell targets
~~~~~~~~~~~~~~~~~~

Release 2.0 sets these targets, beside the specification's, which all stay
met. The measured figures are in the README and the run records.

===============================================  ========================  =========================
Figure                                           Release 1.3 / 1.4         Target
===============================================  ========================  =========================
RTL against release 1.4's changed RTL            \-                        identical
sign-off of the base (``sk_flagger``)            PASS (r20)                SIGNOFF PASS, or the tool
                                                                           row with every attempt
stage margins, placement / clock tree / global   -0.200 / -0.223 /         inside 0 to -0.433 ns
route, against the base's sign-off               -0.413 ns (r20)
the same, against the rehearsal's sign-off       -0.329 / -0.352 /         inside 0 to -0.433 ns
                                                 -0.542 ns (r25)
spares, share of the final standard cells (tap,  2.66% (r20)               1.5% to 3%
fill, decap, tie and diode cells not counted)
every register to a free spare flop, in the      145.0 um; 258.1 um, 317   at most 150 um in both
base and after the rehearsal                     beyond 150 (r25)
spare pins with a free access point              not measured              all
rehearsal: nets with other wires than the base   7,453 for 78 changed      at most 750
                                                 nets (r25)
rehearsal: sign-off setup slack against the      +0.129 ns (r25)           within 0.03 ns
base's
rehearsal: routing and antenna faults, cells     0, 0, 0 (r25)             0, 0, 0
touched
rehearsal: whole sign-off with ``[frozen]``      PASS (r21)                SIGNOFF PASS, or the tool
                                                                           row as above
rehearsal: layers changed                        9 (r25)                   listed with their areas
scan flops on chains, used spares among them     4,671 of 4,671 (r25)      all
the flow's own final report, each mode, with     -0.368 ns on              no negative slack, no
sign-off's holds                                 ``test_mode`` (r20)       slew over the limit
mean insertion and skew at slow, hold cells,     2.147 / 0.318 ns, 23,     at most 2.5 / 0.45 ns,
clock network power, total power, wire           5.397 mW, 48.75 mW,       200, 6.0 mW, 49.4 mW,
                                                 1.8569 m (r25)            1.8615 m
coverage; mutants                                99.9 / 99.3%; 26 of 30,   at least 90%; the bars
                                                 17 of 20
===============================================  ========================  =========================

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change starts from the routed database of a release and a patch file, which
names the spares to use and the connections to make and cut. The change stage
places, moves, adds and removes no cell. It removes the obstructions over the
pins that it connects and routes again only the changed nets, and the nets
whose wires the router moves to make room (``METAL_CHANGE_ROUTE=nets``). An
antenna fault is mended on metal: the net's long runs are lifted two layers
up, or the net joins a cluster's diode in the patch. A fault on Metal4 or
Metal5 cannot be lifted two layers (TopMetal1 carries the grid), so it takes a
diode. The stage writes the GDS
and the views as a flow variant of its own. Sign-off then judges it with a
configuration of its own, with the same limits, whose ``[frozen]`` section
keeps the base layers, the placement, the clock tree, the ports, pins and
outline of the release, with only a spare flop that the change clocks allowed
to join the tree. The README gives the steps.

A spare flop that copies a register takes its clock from the leaf of that
register, which has a free slot, and its data and reset from the register's own
nets, so that both have the same next state. One that retimes a register takes
its reset from a net of the same reset tree with a free load. Every spare flop that a change
uses is linked into a chain in the same patch, right after a register of its
own leaf (SCD from that register's Q, SCE from a scan enable net with a free
load), so that the block stays full scan.

Rehearsal on the release 2.0 base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before a real change is needed, ``make rehearsal`` makes one on the base, so
that the clusters and the change stage are proved on its masks. It keeps the
function and is of release 1.4's size and reach: at least 20 spares in at least
five clusters, the likely places among them, with a flop, a MUX2, a ``buf_8``
and a diode among the kinds, a new net of at least 800 um, and every new flop
clocked from the leaf of a register beside it and linked into a chain.
``flow/changes/rehearsal.patch`` copies registers into the second flops and
drives their far loads from the copies, clones gates of the spare kinds beside
their far loads, and ends the long net on a diode. Its sign-off
(``signoff/metal_change.toml``) proves the changed layout equivalent to the
base's synthesized netlist, since the function is unchanged.

Release 2.0's figures (runs r27 and r28) are in the README, each against its
target. Two targets are missed: the stage margins at placement and clock tree
(-0.544 and -0.508 ns against the base's sign-off), where the placement's setup
repair stops at +0.046 ns and two pyramid paths leave the placement at +0.185 ns, and
the path-delay correlation, which this spin did not aim at. The rehearsal (r28) met every target of its own: 734 nets with other wires, +0.007 ns of setup slack, no fault, every register within 144.1 um of a free spare flop, and ``SIGNOFF PASS`` with ``[frozen]``.

Release 2.1 (run r32) changes only the global-route stage's repair (section
Estimates by stage), which closes the stage margins; the path-delay
correlation stays open at 29 of 200 paths over 5%.

Findings of release 2.0
^^^^^^^^^^^^^^^^^^^^^^^

* Keep-outs grown by 0.05 um stood 0.20 um from the Via1 pads of a NAND2's
  tie-held inputs, under the 0.21 um Metal2 spacing, and the base's router kept
  222 such faults (run r26). At 0.02 um the route converged as before.
* With the keep-outs, routing only the changed nets converged (about 6,000
  faults after the first pass, none after five), and moved the wires of
  734 nets in all, about a tenth of release 1.4's whole-block route.
* When the router stopped on a pin without an access point (the output of a
  cell driving a clone's input), the stage's access round left thousands of
  faults. Such a pin should be avoided in the patch.
* A copy whose data came straight from an SRAM output pin lost the wire on that
  off-grid pin. A change taps such a net at a cell pin.
* The crossing check's count of nets over the middle macro row stands at its
  limit of 160 on release 2.0's final database.

The replacement-off change
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 has the replacement-off bit in ``rtl/``. This section keeps how
release 1.4 made it on release 1.3's base on metal alone, since its findings
set the clusters above.

Release 1.4 adds ``CONTROL[10]`` (``replace_off``) to release 1.3 on metal
only. With the bit in force for its span, a flagged integral leaves as computed
and keeps its flag, and status word 527 carries the bit in bit 7 (Interface of
the spectral kurtosis RFI flagger, sections *Registers* and *Status words*).
In release 1.4 the RTL in ``rtl/`` stayed release 1.3's, so that ``make``
rebuilt the base layers from it, and the change to the RTL was the patch
``eco/replace_off/rtl.patch``, applied to a copy and synthesized with the
base's settings. That netlist was the reference of the change: the bench ran
on it, and sign-off proved the changed layout equivalent to it. Release 2.0's
``rtl/`` is that copy, the patch applied and nothing else. Release 1.4 builds
from its own commit (see the README).

The bit follows the output shift through the same registers, one more of
each, and resynthesis gives exactly six new registers against the base's
netlist. ``status[4]`` of the base and ``status[6]`` of the new netlist are the
same merged register (bits 4 and 6 of word 527 both hold the constant 1 of
``NUM_SCALES``), so it needs no change.

======================================  ================  =======================================
Register (resynthesized name)           Clock             Next state
======================================  ================  =======================================
``u_config.shadow_replace_off``         ``shadow_clk``    ``header[10]`` when the address is 0x01
``u_config.staged_replace_off``         ``staged_clk``    ``shadow_replace_off``
``u_config.replace_even``               ``force_clk``     staged bit when ``force_parity`` is 0
``u_config.replace_odd``                ``force_clk``     staged bit when ``force_parity`` is 1
``u_egress.integral_replace_off``       ``output_clk``    at ``output_start``, the bit of the
                                                          span by ``span_parity`` if the frame
                                                          has integrals, else 0
``u_egress.status[7]``                  ``output_clk``    ``integral_replace_off`` at the sample
======================================  ================  =======================================

Beside these, three cones of the base change: the replacement select
(``flag_6`` and not ``integral_replace_off``), the next state of word 526's
bit 7 (``status[23]``), which now shifts in ``status[7]`` instead of 0, and
bit 10 of the CONTROL read into ``reply_data[10]``. Bit 10 of the read data
and of word 526 already exists, because ``ID`` reads 1 there, and word 525's
bit 10 exists as the shift stage behind it. Word 527 is not shifted, so
``status[7]`` holds from one sample to the next.

Cut points and spares
^^^^^^^^^^^^^^^^^^^^^

The cut points were found in release 1.3's final netlist by tracing each
register's next-state cone. Every new register takes the spare flop of the
cluster nearest to a leaf of its own gated clock with a free slot, and its
reset and scan enable from nets of that leaf's registers that have a free
load. Each new flop is linked into its chain right after a register of the
same leaf, so that the new scan link has no skew, and the old successor's SCD
moves to the new flop's Q.

=============  ===========================  ============================  ==============================
Cluster        Spares used                  Function                      Clock leaf, chain position
=============  ===========================  ============================  ==============================
c51            flop, MUX2, NOR2             ``shadow_replace_off`` and    leaf 252, after
                                            the shift-in select of        ``shadow_enable[3]``
                                            word 526
c72            flop, MUX2                   ``staged_replace_off``, word  leaf 277, after
                                            526 bit 7 shift-in            ``staged_high[8]``
c38            flop, MUX2, ``buf_8``        ``replace_even``, buffer of   leaf 224, after
                                            ``force_parity``              ``shift_odd[1]``
c64            flop, MUX2, ``buf_8``        ``replace_odd``, buffer of    leaf 228, after
                                            ``header[10]``                ``threshold_low[32]``
c20            MUX2, ``buf_8``              bit of the span by parity,    \-
                                            driven down the east channel
c13            flop, MUX2, inverter, NOR2,  ``integral_replace_off``,     leaf 333, after
               ``buf_8``                    driver of its long net north  ``integral_shift[0]``
c29            inverter, NOR2, ``buf_8``    replacement select, end of    \-
                                            the long net north
c59            flop, MUX2, AOI21,           ``status[7]``, CONTROL bit    leaf 299, after
               inverter, ``buf_8``          10 read term, end of the      ``status[43]``
                                            long net north
=============  ===========================  ============================  ==============================

Two nets of the base were at the fanout limit of 8 where the change needs a
load, ``header[10]`` and ``flag_6``, and ``force_parity`` had seven loads where
the change needs two. The c64 buffer takes ``header[10]`` for one of its old
loads (``timestamp_history[1082]``) and for the new multiplexer. The c38 buffer
takes ``force_parity`` for both new selects, which leaves that net at eight.
Six of the eight loads of ``flag_6`` are the replacement multiplexer's select in
the ``out_value`` cone, and they move to the new select, which the c29 NOR2
drives (six loads). ``out_flag`` and the scan path keep ``flag_6``, so the flag is
unchanged.

The egress registers that load ``integral_shift`` sit south of the middle macro
row, and the configuration registers and the mask unit north of it. The bit of
the span is therefore chosen north, at the east channel's mouth, and crosses
once; ``integral_replace_off`` is placed beside ``integral_shift`` and crosses
back once through its ``buf_8``. Both nets run through the east channel, so
the change adds two crossing nets and none outside a channel. The enable
``nand(output_start, output_integrals)`` comes from the south copy that
``integral_shift`` uses. ``integral_shift`` takes ``output_start`` through three
fanout buffers with eight loads each, so the new multiplexer takes it from the
channel buffer's own net, 790 um west of c13.

Timing of the new paths
^^^^^^^^^^^^^^^^^^^^^^^

Every new path starts and ends at a register in one cycle, and none adds a
cycle. The estimates below came from half-perimeter wire and the slow Liberty
delays of the cells, before the change was routed. ``make eco-paths`` gives the
measured worst slack through each net of the patch, from sign-off's parasitics
of run r23 with the block's constraints (no derates; r25: +1.219 and +0.227 ns): +1.214 ns for setup at
slow, on the CONTROL read into ``reply_data[10]``, which passes through the old
read multiplexer; +4.914 ns through the replacement select; and +0.224 ns for
hold at fast, on the scan link from ``replace_even`` to ``force_parity``.

=====================================  ===============  ======================================
Path                                   Wire estimate    Expected before routing
=====================================  ===============  ======================================
``flag_6`` to ``out_value``            252 um + 142 um  the base path plus an inverter and a
                                                        NOR2, about 0.6 ns
``integral_replace_off`` to the        1,155 um         ``buf_8`` across the channel, then
select and ``status[7]``                                the ``buf_8`` of c29 and c59
``replace_even/odd`` to                628 um + 428 um  MUX2 and ``buf_8``, about 2.4 ns
``integral_replace_off``
``output_start`` (south copy)          790 um more      0.16 ns more on that net's buffer; the
                                                        egress paths from it have several ns
configuration bits                     under 630 um     under 1.5 ns
=====================================  ===============  ======================================

Hold at the fast corner needs attention only on the scan links, where the new
flop and its predecessor share a leaf, and on the new multiplexers' feedback
from each flop's Q to its own D, which are as short as the base's own enable
multiplexers. No delay cell is planned; the spare ``dlygate4sd3_1`` of the
cluster is the repair if sign-off shows a hold miss.

Targets of the change
^^^^^^^^^^^^^^^^^^^^^

Release 1.4 sets these targets, beside the specification's, which all stay met. The measured
figures are in the README and the record of run r25 (r23 was the first release run).

================================================  ======================  ==========================
Figure                                            Release 1.3 (r20, r21)  Target
================================================  ======================  ==========================
cells added, removed, resized or moved against    0 (r21)                 0
release 1.3 (sign-off ``frozen``)
GDS layers other than metal and via, against a    \-                      identical
build of release 1.3
layers changed                                    \-                      listed with their areas
the change's sign-off (``frozen`` against         PASS (r21, function     SIGNOFF PASS
release 1.3, ``equiv`` against the resynthesized  kept)
RTL, ``rtl`` against the changed RTL)
bench on the RTL, the resynthesized netlist and   \-                      all pass, latency 33,800
the change's netlist
scan flops on chains, the new ones among them     4,665 of 4,666 (r21)    all
setup and hold at every corner and mode           +0.693 / +0.054 ns      met, with the new paths'
                                                                          worst slack reported
mean insertion and skew at slow, hold cells,      2.147 / 0.318 ns, 23,   at most 2.5 / 0.45 ns,
clock network power, total power, wire            5.394 mW, 48.74 mW,     200, 6.0 mW, 49.4 mW,
                                                  1.8490 m                1.8615 m
coverage, mutants                                 99.9 / 99.3%, 26 of     at least 90%, the bars
                                                  30, 17 of 20
the change stage's run time, to GDS and views     500 s (r21)             recorded
================================================  ======================  ==========================

Run r25 met every target above but the sign-off's verdict, which is ``SIGNOFF OPEN`` on one
item: the mutation check's draw over all modules, where the proof of an equivalent mutant
(out_flag never reset, which no port shows) ran out of its fixed CPU limit of 20 s, which
patience does not raise, beside the sign-off's other runs; that is listed as a fault of the
sign-off command. The first release run, r23, was open on the antenna check instead, with three
nets far from the change over the ratio: the whole-block route joins some long runs to their
drivers through a jog on the layer above, and its rounds (other seeds, neighbours, layers up to
the net's guides) left three of six. Run r24 found the mend on metal alone: each faulty net
routed again by itself with its long runs on the faulty layer lifted two layers up, so that the
gates see only stubs there; the stage now does that first, and r25's antenna check passed. Two
of the specification's targets that the project's own checks measure stay open: the path-delay
correlation (+9.85% mean) and the global-route stage margin, 0.542 ns below sign-off against
0.433 ns allowed, because the change's route gave sign-off 0.129 ns more setup slack while the
stages stay release 1.3's; a metal-only change cannot run them again.

Findings on the spares
^^^^^^^^^^^^^^^^^^^^^^

Every new register found a spare flop within 75 um of a leaf of its own gated
clock with a free slot, and no spare proved unusable for its function. Four
findings are for the next base spin.

* The tie rules leave no spare input for a constant, so a change that needs a 0
  or 1 must make it from logic.
* Two of the nets that the change touches were at the fanout limit and one at
  seven loads, which cost a ``buf_8`` each, and the long net north cost two
  more for its antenna ratio. A cluster with two buffers, or a repair that stops
  at seven loads on register outputs, would leave room.
* The clusters near the configuration unit and the status bank (c51, c59) gave
  three and five cells, and after the change 317 registers lie farther than
  150 um from a free spare flop (the farthest 258.1 um). The likely-change
  clusters there should hold a second flop and a second MUX2.
* The spares' outputs were open in the base, so its routes ran over their
  access points, and a change that reroutes only its own nets meets the kept
  wires there (run r22). Spare sites with a free track over every pin, or a
  routing blockage over the clusters' pins in the base, would let a change route
  only its nets; this change routed the whole block again, which drew six far
  nets over the antenna ratio until their long runs were lifted (run r24).

Figures and their sources
-------------------------

Until the runs exist, several figures in this document are estimates.

=================================  ========================  ==============================================
Figure                             Estimate here             Source of the measured figure
=================================  ========================  ==============================================
Cell area                          0.527 mm\ :sup:`2`        synthesis, in the README's table
Core and die                       2,405 x 1,503 um core     floorplan generator, in the README's table
Macro clock offset                 1.16 ns slow, 0.40 fast   skew script after the clock tree
SRAM timing                        Liberty, as above         sign-off timing with extracted parasitics
Macro power                        11 mW, busiest macro      sign-off power from the workload run
Static IR drop                     under 1 mV of 36 mV       sign-off IR check
=================================  ========================  ==============================================
