Design review of the spectral kurtosis RFI flagger
==================================================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show with a failing case. R1 to R9 are their
findings, and the plan now carries each fix (*Design plan of the spectral
kurtosis RFI flagger*). C1 to C5 are further cases that failed on the plan as
it stood and whose fix is now stated in *Interface of the spectral kurtosis RFI
flagger*. One finding of one search never arrived and is not recorded.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a span in which every 4x4 group is flagged (T_hi = 0), the p = 2
       frame needs 512 masked writes on MASK port B. With an evaluator of ten or
       more stages, the writes for channels 500 to 511 run into slots 0 to 5 of
       the next frame (p = 3), in the same cycles as the last clean mean updates
       of channels 0 to 5. One write of each pair is lost, so RFI leaves
       unflagged or a mean is lost. The late writes also met the scale enables
       of the next span.
     - serious
     - Every port B writer issues the write for channel c in slot c + W of its
       frame, with one W for all writers, and the coarse flags of a channel are
       merged into one write. New settings load at the end of frame 3 of a
       span.
     - RTL assertions that port B has at most one writer a cycle and that the
       two ports never address one word in a cycle with a write. Bench run with
       every group flagged (T_hi = 0), checking every flag and replacement at
       ``NUM_SCALES`` 3, 4 and 5.
   * - R2
     - The output shift goes from 0 to 2 in span s. A channel whose 18-bit
       integral of 40,000 last left clean as 40,000 has its next flagged
       integral (10,000 under shift 2) replaced by 40,000, four times its
       neighbours, and it stays so on a channel with lasting RFI.
     - serious
     - The last clean mean is stored with its shift in two spare mask bits, the
       shift of each span travels with its integrals, and a replacement is
       rescaled to the shift of the integral that it replaces, with saturation.
     - Bench run that changes the output shift both ways in mid-stream, with
       RFI on channels on both sides of the change, every output checked
       against the model.
   * - R3
     - The channelizer sends 529-slot frames. Every frame is then a framing
       error and the block restarts each time, so ``east_valid`` never rises,
       and the error count and readback replies, which travel only in status
       words, never reach the east port. An error just after the start of an
       output frame also cut off that frame's status words.
     - serious
     - The output frame timer runs freely. Status words are sent every fourth
       frame even with no integral due (``east_valid`` high on the status slots
       only). The error count and the pending reply survive a restart, and an
       output frame that has started finishes.
     - Framing-error run with an early, a late and a missing sof in each frame
       phase and a recurring one-slot-late sof, checking the status words, the
       error count and the first integral after each restart.
   * - R4
     - Frames 4k and 4k+1 each carry six read packets. All twelve replies are
       due in one output frame, which has room for at most six, and the rest
       vanish without a sign.
     - minor
     - One reply an output frame. A newer read replaces a pending one, and a
       status counter counts the reads so dropped.
     - Readback run with several reads into one output frame, checking the
       reply and the counter.
   * - R5
     - At ``NUM_SCALES`` = 3 nothing uses PYR_A, yet the floorplan places and
       powers it, or the floorplan script fails when the netlist lacks it.
     - minor
     - PYR_A exists only where the 2x2 scale is built, and the floorplan finds
       the macros by query.
     - Elaboration and a short model-checked simulation at ``NUM_SCALES`` 3, 4
       and 5 in CI. The floorplan script run on the 3-scale netlist.
   * - R6
     - Metal5 is horizontal and Metal2 and Metal4 are blocked over the macros,
       so nothing crosses the middle macro row except in channels. The first
       floorplan needed about 200 crossings (P and P\ :sup:`2`, S1 and S2 to
       the evaluator, two delay macros facing the wrong band) in two 40 um
       channels of 333 vertical tracks in all.
     - serious
     - Bands split by function. B2 holds ingress, statistics, pyramid,
       evaluator, configuration and mask, and B1 holds the integral, the delay
       buffer and the egress. About 80 crossings remain, at the west and east
       ends, and the channels hold no cells.
     - Global route of the placed design with no overflow in the channels, with
       its congestion map and layout picture committed.
   * - R7
     - The three macro columns need 2,334 um with 40 um channels. At 53% and
       1.6:1 the core is that wide only if the cell area is at least
       0.42 mm\ :sup:`2` (13.4 um\ :sup:`2` an instance at 31,000). At
       0.40 mm\ :sup:`2` the core is 2,324 um wide and the columns do not fit.
     - serious
     - The floorplan generator computes the core from the measured areas,
       falls back to rows of mixed widths, and stops with an error when nothing
       fits. Utilization and aspect ratio never give way.
     - The floorplan script run on the first synthesis's area, and once on a
       deliberately small area to see it fail.
   * - R8
     - The macros need up to 1.2 ns of hold on DIN and BM at the slow corner. A
       scan flop's clock to Q is about 0.35 ns, so with the 0.3 to 0.6 ns early
       macro clock first planned the hold slack is -0.42 to -0.12 ns on all
       1,024 written DIN and BM pins, which needs about 1,100 delay cells.
     - serious
     - The macros are clocked about 0.8 ns ahead of the registers at the slow
       corner (about 0.35 ns at the fast one).
     - Timing after the clock tree at slow and fast, with hold met at every
       macro input without delay cells, and the macro clock offset measured by
       the project's skew script.
   * - R9
     - VDDARRAY! on PYR_A and PYR_B is a window of Metal4 stripes 73.3 um tall.
       A Metal5 pitch chosen for IR drop alone (100 um, say) can leave a window
       between two VDD straps, so the array supply is unconnected.
     - serious
     - A macro grid puts at least one VDD and one VSS strap inside every array
       window, and every VDDARRAY! stripe gets a via.
     - The CI supply check on the placed design, and sign-off's macro and grid
       checks.
   * - C1
     - After a restart that follows a framing error, the free-running output
       timer keeps its old phase. Unless it realigns to the p = 3 frames of the
       new stream, the integrals of that stream leave at another distance from
       their samples and the fixed latency is broken.
     - serious
     - The output timer is set to the new stream's p = 3 frames when the
       stream reaches its frame 3. An output frame that has already started
       finishes first. Realigning at the stream's start instead would have
       broken R3 again: a channelizer that restarts every frame would never
       reach frame 3, and no status word would leave, so the timer keeps
       running freely until then.
     - Framing-error run, with the latency checked on the first integral after
       each restart, and with sixteen 529-slot frames in which status words
       must keep leaving every fourth frame.
   * - C2
     - Whether the settings and the last clean means survive a framing error
       was left open, so the RTL and the model could differ after any error.
     - minor
     - Settings in force and waiting, last clean means, counters and the
       pending reply survive. The clearing sweep runs only after ``rst_n``.
     - Framing-error run.
   * - C3
     - A sof missing in slot 0 of a p = 3 frame is seen in the cycle in which an
       output frame starts, while the late 4x4 flags of the frame before are
       still being written. Dropping the work in progress there could lose
       those flags or the output frame.
     - serious
     - An output frame starts at slot 0 of its p = 3 frame even when that sof
       is missing, and flags of earlier frames still reach the mask memory.
     - Framing-error run with a missing sof in slot 0 of a p = 3 frame.
   * - C4
     - A new read can overwrite the reply while the status words that carry it
       are being sent.
     - minor
     - The reply is sampled into the status words at slot 512 of the output
       frame and the pending register is freed. Reads after that belong to the
       next output frame.
     - Readback run.
   * - C5
     - A write in the header of frame 3 of a span arrives in the frame whose
       end loads the settings. Depending on how "the next span" is read, writes
       in frames 0 to 3 could take effect a span apart.
     - minor
     - Writes in frames 0 to 2 take effect at the end of frame 3 of that span,
       and writes from frame 3 on at the end of frame 3 of the next span.
     - Configuration run.

Changes to the plan after the freeze
------------------------------------

Release 1.1 changes the plan's floorplan in one point. The status words of
``sk_egress`` (the 16 status registers, the timestamp history, the low timestamp
words and the integral number) are placed in band B2 beside their sources, not
in band B1 with the rest of the egress, so that only the assembled status word
and its strobes cross the middle row. The placement by band that carries this
out is described in the plan's sections on bands, channels, the clock tree and
test. One review of the change, with the requirements, the plan and the change
in hand, reported the findings B1 to B8.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The copy of a clock gate for the smaller side called a procedure that
       the script no longer defined, so the tree stage stopped. A lookup of
       the far net by name alone would also fail once repair puts buffers
       behind it.
     - serious
     - The procedure is restored and walks back through buffers to the pair.
     - Tree stage of r12e and r13.
   * - B2
     - The crossing check failed on the change's own placement: 175 crossings
       against a limit of 160.
     - serious
     - Gates are labelled by their logic cone first (147 functional crossings),
       and the 16 scan links are counted apart from the plan's functional
       figure. The limit stays at twice the plan's first estimate.
     - ``make check-crossings`` on r12d and r13.
   * - B3
     - At ``NUM_SCALES`` = 3 the floorplan generator falls back to rows of
       mixed widths, and the placement by band then stops, since it is written
       for the three columns.
     - serious
     - Open. The block is built at five scales only; the limitation is listed
       in the README.
     - None.
   * - B4
     - The integral adder's carry chain crossed the row five times, costing
       about 1.8 ns on a path to ``integral_write[17]``.
     - minor
     - Labelling by logic cone, so only P and its strobes cross on the
       integral path.
     - Bands report and placement timing of r12d.
   * - B5
     - The crossing check passed a net whose pins merely spanned a channel: a
       south flop's scan enable tied to the north copy of ``scan_en`` passed.
     - minor
     - A net now crosses in a channel only when the pins on one side lie within
       half a channel of it. The seeded database fails.
     - ``make check-crossings``, and the seeded database of the review.
   * - B6
     - The plan still said about 80 crossings, the egress wholly in B1, gates
       at the centre of their registers, and nothing of the chains by band.
     - serious
     - The plan's sections are updated, and this table records the change.
     - This review.
   * - B7
     - Seven scan input pins drove their channel buffer 360 to 390 um away,
       with no port buffer at the pin.
     - minor
     - A port buffer is added at every pin whose net runs straight to a
       channel buffer.
     - Placement of r12d (55 port buffers at their pins, 7 of them new).
   * - B8
     - Without the band density file the placement would run silently at the
       platform's density of 0.65.
     - minor
     - The placement stage stops unless the file gives the density.
     - ``make place``.

Release 1.2 changes the plan's clock tree. The stock tree builder gives way to the
project's own tree, built from the registers upwards with a copy of the clock
gate for every group of up to 64 gated registers, and the macros take their
early clock from feed chains of their own instead of taps of the register
tree (plan, sections Clock tree and Macro clock offset). One review of the
change, with the requirements and the plan in hand, reported the findings D1
to D6.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Feed groups formed by columns have their centres inside the middle
       row, so the middle column's feed stands in B2 and reaches DLY0 and
       DLY1 through 1.2 to 1.6 mm of wire, with 0.30 ns of slew at slow at
       the chains. DLY1's earliest tap would then be later than PYR_B's
       latest, and its fast lead 0.09 ns lower at the same slow lead.
     - serious
     - None beyond the flow's own placement: a feed or chain that falls on a
       macro is moved beside it, and each macro picks among the three taps
       of its own chain by measured delay at slow and fast. The crossing
       check counts signal nets only, by design, so the feeds do not fail it.
     - ``make check-clock`` at every corner on the tree stage's database
       (r16d, r18), and sign-off's clocks and hold checks (r18).
   * - D2
     - ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``, which the
       reviewer expected sign-off's constrained check to refuse.
     - serious
     - None. The constraints are those of release 1.1, whose sign-off passed
       the constrained and clocks checks (r15).
     - Sign-off of r18.
   * - D3
     - The lead window at slow is about one tap step wide once the fast aim
       is 0.40 ns: a macro whose aim is raised to 0.43 ns needs 1.16 ns at
       slow, and taps 0.1 ns apart can both miss it.
     - minor
     - The aim follows the data pins' measured hold, not a fixed figure, and
       a macro that keeps less than 0.08 ns of hold gets its writing
       registers clocked late once. The skew check fails outside the window.
     - ``make check-clock`` and sign-off hold of r18.
   * - D4
     - At ``NUM_SCALES`` = 3 band B2 holds about 3,450 registers, which needs
       one upper level less than at five scales. The register side then
       arrives 0.16 to 0.23 ns earlier, and the macro lead falls to 0.88 to
       1.03 ns at slow and 0.33 to 0.38 ns at fast, under the fast minimum.
     - serious
     - Open. The block is built at five scales only (B3), and the tree has
       not been built at three or four.
     - None.
   * - D5
     - The plan said that every register lies the same number of stages
       below the clock pin, but B1 needs one upper level and B2 three.
     - minor
     - The plan now says so, and the buffers ahead of B1's root that make up
       the difference are measured at the tree stage.
     - This review and the tree stage's log of r16d.
   * - D6
     - A ``buf_2`` ahead of one to eight registers delays them 0.05 to
       0.08 ns at fast and 0.11 to 0.19 ns at slow, not 0.04 ns.
     - minor
     - The plan and the tree stage's comments give the measured range.
     - This review.

Release 1.3 adds spare cells and a route for metal-only changes (*Design plan of
the spectral kurtosis RFI flagger*, section Spare cells). One reviewer of the
change, with the requirements, the plan and the flow scripts that it names,
reported the findings S1 to S7.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Leaves of eight registers left at most 31 free clock slots in the
       block (4,665 registers on 587 leaves). A change that copies a
       register must clock the spare flop from that register's leaf, which
       then drives nine sinks against Liberty's fanout limit of 8, and no
       buffer can be added on metal alone.
     - serious
     - A leaf now takes seven registers, so every leaf has a free slot
       (672 leaves in r19).
     - The tree stage's log of r19 and r20, and the rehearsal r21, whose
       spare flop is clocked from the copied register's leaf.
   * - S2
     - A spare flop that a change puts to use keeps its name and
       ``dont_touch``, so the scan checks, which set spares aside by name,
       would pass a functional flop that is on no chain.
     - serious
     - Open in part. The scan checks set aside only spare flops whose clock
       pin is on their cluster's tie net, so a used one counts as a scan
       flop, and ``make check-spares`` lists every used spare. A change that
       adds state must link its flop into a chain in the same patch. The
       rehearsal's copy is left off the chains, since it copies a register
       that is on one.
     - ``make check-spares`` and the scan check's script on r21, which list
       the copy and count it off the chains (4,666 scan flops, 4,665 on
       chains), in the record of r20 and r21.
   * - S3
     - ``make check-clock`` dropped clock pins without a finite arrival and
       judged only the macro offset, so a register whose clock pin lost its
       net passed (its arrival reads 0).
     - minor
     - A register clock pin off the clock nets fails the check, and the
       spare flops on their tie nets are counted apart.
     - The failing run on a database with one clock pin cut, in the record
       of r19.
   * - S4
     - Global routing released ``dont_touch`` on every net to free the
       channel wires, the spares' tie nets too, so antenna repair could
       put a diode on a tie net that already holds eight inputs.
     - minor
     - The spares' tie nets stay held.
     - ``make check-spares`` on r20.
   * - S5
     - The plan gave ``make check-spares`` no limits and no bad input on
       which it must fail.
     - minor
     - Its limits are the rows of the spare cell targets, and it was seen
       to fail on databases with a spare input on a rail and with a cluster
       removed.
     - The failing runs in the record of r19.
   * - S6
     - Every cluster is needed for the 150 um reach of some register, so a
       change that uses one cluster's flop leaves those registers without a
       free spare flop within 150 um.
     - minor
     - The distance target holds for the release. ``make check-spares``
       counts only free spare flops, so on a changed database it names the
       registers that lost their reach.
     - ``make check-spares`` on r21: 92 registers beyond 150 um of a free
       spare flop, the farthest 237.3 um.
   * - S7
     - The requirements ask that every cell serve the function, and the
       spares and their tie cells do not until a change uses them.
     - minor
     - That rule is read as one on the RTL, which stays as it was. The spares
       are added by the flow after global placement, so that a change after
       the base masks can be made on metal alone.
     - This review.

Release 1.4 makes the replacement-off bit on release 1.3's base layers (*Design
plan of the spectral kurtosis RFI flagger*, section The replacement-off
change). One reviewer, with only the requirements, the plan and the interface,
reported the findings M1 to M7. Three that were reported as serious (M1 to M3)
did not hold on the netlist, and the plan's text that led to them is corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan said ``force_parity`` was at the fanout limit, so its new
       buffer input would give it nine loads.
     - serious as reported; not a fault
     - The base net has seven loads, so with the buffer it has eight. The
       plan's text is corrected.
     - The change stage's fanout check of every changed net, and the
       sign-off's electrical check on the change.
   * - M2
     - The six new registers are spare flops whose names differ from the
       resynthesized netlist's, and ``status[4]`` of the base is
       ``status[6]`` there, so a proof that matches registers by name leaves
       them unmatched.
     - serious as reported
     - None in the design. The sign-off's equivalence matches renamed and
       merged registers itself and has no setting for a map. Each new flop's
       next state was built to equal its register's in the resynthesized
       netlist, cell by cell.
     - ``equiv`` and ``rtl`` of the change's sign-off.
   * - M3
     - If ``status[7]`` took a fill bit on each shift, as the other words
       do, the patch's multiplexer, which holds it, would differ from the
       RTL after slot 513.
     - serious as reported; not a fault
     - Word 527 (``status[15]`` in the RTL) is not shifted; it holds from
       the sample to the next one, so its bit 7 holds too. The plan states
       each new register's full next state.
     - ``equiv`` of the change's sign-off, and the bench's check of word
       527 in every output frame.
   * - M4
     - The 835 um added to the south copy of ``output_start`` contradicts a
       cluster beside ``integral_shift``, whose select is already on that
       copy.
     - minor
     - ``integral_shift`` takes a buffered copy of ``output_start_south``,
       whose fanout buffers are full; the tap is on the copy at the channel,
       790 um west. The plan now says so, with the delay it adds.
     - The change's sign-off timing.
   * - M5
     - The rule that a spare flop which copies a register keeps its scan
       pins tied leaves a clocked flop on no chain, against full scan.
     - minor
     - Every used spare flop is linked into a chain in the same patch.
     - ``make check-spares`` and the scan shift on the change.
   * - M6
     - ``make check-spares`` fails a spare on a chain or a clock net, which
       every used flop of this change is.
     - minor
     - The check reports used spares apart and checks them as used.
     - ``make check-spares`` on the change.
   * - M7
     - The plan's delays were low: a ``sdfrbpq_1`` driving 628 um takes
       about 0.86 ns from clock to Q, and the NOR2 into the select's six
       loads about 0.6 ns.
     - minor
     - The plan gives the measured slacks of the new paths from the run.
     - The change's sign-off timing.

Release 2.0 is the base spin that takes the replacement-off bit into the RTL and
the findings of release 1.4 into the spare clusters (*Design plan of the
spectral kurtosis RFI flagger*, sections Spare cells and Estimates by stage).
One reviewer, with only the requirements, the plan and the interface, reported
the findings N1 to N8 on the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The second flops stand in the five extra clusters, on top of a
       lattice that already keeps every register within 140 um. A change
       that takes the only flop of a lattice cluster, as release 1.4 did
       four times, leaves the registers around it about 280 um from the next
       free flop, and a rehearsal that uses only second flops cannot miss
       the reach target.
     - serious
     - A change takes the second flops first, and a lattice flop only where
       ``make check-spares`` on the changed database still shows every
       register within 150 um. The plan states the rule, and the rehearsal
       record gives the reach after the change.
     - ``make check-spares`` on the rehearsal's database.
   * - N2
     - With the base's global-route margin at -0.413 ns (r20) and the
       rehearsal allowed 0.03 ns more setup slack, the rehearsal's margin
       can reach -0.443 ns, outside the 0.433 ns window, and a metal-only
       change cannot rerun the stages.
     - serious
     - The base's margins must leave 0.03 ns inside the window (-0.403 ns
       at most for global route). The record compares both.
     - ``make check-stage-margins`` on the base and on the rehearsal.
   * - N3
     - The obstruction grown by 0.05 um over an open output leaves 0.20 um
       to a Via1 landing on the next Metal2 track over three tie-held inputs
       (``nand2_1`` A and B, ``a21oi_1`` B1), under the 0.21 um spacing.
     - minor
     - None in this spin. Those inputs keep access points off that track,
       and each is reached by its tie net's own via, which a change takes
       over. The figure of the obstructions' area is corrected.
     - The base's detailed route (no pin without access) and the access
       report of ``make check-spares``.
   * - N4
     - The diode's input counts as a fanout load, so a net at eight loads
       cannot take it, and a fault on Metal4 or Metal5 cannot be lifted two
       layers up (TopMetal1 carries the grid).
     - minor
     - The plan says so: the diode is a load in the change stage's fanout
       check, and a fault on Metal4 or Metal5 is mended by a diode.
     - The change stage's fanout check and the rehearsal's antenna check.
   * - N5
     - The plan's cluster area and utilization were those of release 1.3,
       and the two rows are exactly full.
     - minor
     - Figures corrected from the placed database.
     - ``make check-floorplan`` (utilization).
   * - N6
     - "Moves to the site nearest to the farthest of its own registers" can
       put a register on the other side 270 um away.
     - minor
     - The generator takes the site that makes the largest distance to the
       cluster's registers smallest; the plan's text now says that.
     - ``make check-spares`` (reach on the base).
   * - N7
     - A rehearsal that moves loads of a register on one of the worst paths
       moves the setup slack by more than 0.03 ns.
     - minor
     - The rehearsal copies and clones only cells off the worst paths.
     - The rehearsal's sign-off timing and ``make change-paths``.
   * - N8
     - A copied register whose reset is "a reset net with a free load
       near it" may be cleared where the original is not.
     - minor
     - A copy takes the data and reset nets of its original, so that both
       have the same next state.
     - ``equiv`` of the rehearsal's sign-off.
