# Gelada-SKF: spectral kurtosis RFI flagger

`sk_flagger` is the RFI flagger of the pulsar and transient search back-end, between the channelizer (west) and the dedispersion engine (east). It takes one complex 8+8-bit sample per cycle in 528-slot frames, integrates the power of each of 512 channels over four frames, and tests spectral kurtosis over 16-frame blocks at five scales (1x1, 1x4, 2x2, 4x4 and 4x16 blocks by channels). Integrals covered by a flagged group are replaced by the channel's last clean mean, unless the replacement-off bit is set, and in a stream without framing errors every integral leaves exactly 64 frames plus 8 cycles after its last sample. The block is built flat on IHP SG13G2 at 115.5 MHz with ten SRAM macros.

![Routed layout, run r36](doc/images/routed_small.png)

Release 2.2 is commit `5d89c0b`, built and checked by run r36 (`make flow` from a clean clone, 8 threads, then `make signoff RECORD=1` with nothing else on the machine). It is release 2.1's RTL, floorplan, placement and clock tree with antenna protection at the SRAM macros: the global-route stage puts a diode beside every macro input that logic drives and beside every gate that a macro output drives, and the ECO stage a diode beside every gate that check_antennas finds within 10% of a limit (plan, section Antenna protection at the macros). Release 2.1's GDS had three nets into macro inputs over the antenna ratio of 200 (245.6, 238.8 and 202.2, run r34), which check_antennas and sign-off's antenna check do not see, since they see a macro only through its LEF. The project's check on the GDS (`make check-antenna-gds`) stands in for them, under a 'tool:' row of `signoff/pending`, and finds no gate over the ratio on r36. **Release 2.2 is not signed off.** Its sign-off gave `SIGNOFF OPEN sk_flagger (not signed off): 28 passed; open: mutants`: the proof of the equivalent mutant 32 ran out of its fixed CPU limit of 20 s beside the sign-off's own jobs, with nothing else on the machine, and the draw stood at 25 of 30 (the mutation check's 'tool:' row); `signoff run --release` on the same build lost the same proof (`SIGNOFF FAIL sk_flagger (not signed off): 29 passed; failed: mutants`), and so did the whole sign-off again at 4 and 2 jobs and the mutation check alone at 1 job (runs r37 to r39, `runs/r37_r39_mutation_proof.rst`), where the same proof with a higher CPU limit took 21.2 to 26.0 s. The path-delay correlation, which the project's own check measures, stays open as well: the placement estimate reads the 200 worst paths +1.62% slow on average, but 18 of them by more than 5% (worst +10.71%). The rehearsal of a metal-only change was not run on release 2.2's base. Release 2.1 (commit `f37b6a1`) stays buildable from its commit.

## Targets and results

All figures are from run r36, release 2.2 at commit `5d89c0b`, unless the row names another run; the records are in `runs/`.

| Target (specification) | Measured | Status |
| --- | --- | --- |
| Core clock 8.658 ns at slow with 5% OCV and 0.26 ns setup uncertainty, both modes | setup slack +0.228 ns (func, slow, extracted) | met |
| Hold at slow, typical and fast, 0.05 ns uncertainty | worst +0.053 ns over all corners and both modes; no delay cell on a macro DIN or BM pin | met |
| Slew, capacitance and fanout | electrical check 19 of 19 | met |
| One input slot per cycle | `bench_samples_per_cycle` 1.0 | met |
| Latency 33,792 to 33,804 cycles | 33,800 for every integral sent, on the RTL and both netlists | met |
| About 31,000 instances, corrected to 21,511 at the freeze (ceiling 43,000) | 21,497 at synthesis, 28,223 after the tree, repair and ECO, with 1,414 diodes at the macros, 690 spare cells, 75 diodes and 150 constant cells of the clusters and their 305 tie cells among them | met |
| Outline 1.6:1 | die 2394.72 x 1496.88 um (3.5846 mm2, 1.600:1) | met |
| Utilization 53% (the project's check: within 2.5 points) | 54.60% placed, 55.35% final | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | routing check passes; no TopMetal2 shape in the GDS | met |
| Static IR drop 3% per rail | 0.18% (2.18 mV) on VDD at 48.6 mW on the workload | met |
| DRC and LVS with the kit's decks | clean, and sign-off's antenna check passes (density not checked; SRAM macros are black boxes) | met |
| Antenna ratio 200 in the GDS, the macros' metal and gates counted (`make check-antenna-gds`, standing in for sign-off's antenna check under a 'tool:' row) | no gate over the ratio (r34, release 2.1's layout: three nets, 245.6, 238.8 and 202.2) | met |
| Macro clock ahead of the registers (R8): at least 0.8 ns at slow, 0.35 ns at fast, at most 1.2 ns at slow | 1.105 to 1.155 ns at slow, 0.417 to 0.427 ns at fast (tree stage of r27, whose inputs r36's tree stage shares) | met |
| Signals across the middle macro row only in its two channels, about 80 of them (the plan) | 160 functional crossings on the final database (159 placed) and 16 scan links, all in the channels, worst detour 24.5 um; the project's check allows 160, so the base stands at its limit | met |
| Per-layer wire capacitance within 8% of OpenRCX | Metal2 +4.9%, Metal3 +3.3%, Metal4 +1.1%, Metal5 -5.1% | met |
| Estimated delay of 200 worst paths within 5% of extracted | mean +1.62%, worst +10.71%, 18 paths over 5% (placement estimate, the flow's last before detailed routing, against extraction; r32: +1.80%, +8.21%, 29) | **open** |
| Stage margins (never more optimistic than sign-off, at most 5% of the period pessimistic) | placement -0.043, clock tree -0.007, global route -0.007 ns against sign-off's +0.228 ns (r32: -0.064, -0.028, -0.028 against +0.249 ns) | met |
| Coverage 90% of lines and branches | 99.9% of lines, 99.3% of branches | met |
| Mutants 85% of 30, 70% of 20 in control | 83.3% (25 of 30: the proof of the equivalent mutant 32 ran out of CPU time; r32: 26 of 30), 85% (17 of 20) | **open** ('tool:' row) |
| Equivalence, RTL against netlist, structure, crossings, gate simulation | pass | met |

Release 1.3 has targets of its own for the spare cells, against release 1.2 (run r18); `make check-spares` measures the first three:

| Target (release 1.3) | r18 | r20 | Status |
| --- | --- | --- | --- |
| Spare cells, share of the final standard cells (tap, fill, decap and tie cells not counted), 1.5% to 3% | 0 | 684 of 25,731, 2.66% | met |
| Distance from every register to the nearest cluster with a spare flop (Manhattan, cell centres), at most 150 um | none | 145.0 um at most, 77.7 um on average | met |
| Kinds in every cluster: flop, inverter, NAND2, NOR2, AOI21, XNOR2, MUX2, `buf_8`, delay cell | none | all nine in each of the 76 clusters | met |
| Mean register clock insertion at slow at most 2.5 ns | 2.157 ns | 2.147 ns | met |
| Register skew at slow, every register, at most 0.45 ns | 0.326 ns | 0.318 ns | met |
| Hold cells, tree + global route + ECO, at most 200 | 1 + 7 + 0 | 0 + 11 + 12 | met |
| Clock network power at typical on the workload at most 6.0 mW (`make power-groups`) | 5.035 mW | 5.394 mW | met |
| Total power on the workload at most 49.4 mW | 48.37 mW | 48.74 mW | met |
| Wire length at most 1.8615 m (release 1.1's) | 1.8399 m | 1.8490 m | met |
| Utilization inside the check's band | 54.09%, 54.58% | 54.51%, 55.07% | met |
| Rehearsal of a metal-only change: the whole sign-off with `[frozen]` keeping the base layers | none | SIGNOFF PASS (30 passed); no cell added, removed, resized or moved, 82 nets rerouted | met |

The figures of r20 are in `runs/signoff.csv` and `runs/stage_margins.csv`.

## Release 2.2

Release 2.2 is commit `5d89c0b`, run r36 (`runs/r34_r36_antenna.rst`); run r34 rebuilt release 2.1 for the GDS antenna check, and runs r35a to r35c are the trials. Its RTL, floorplan, placement, clock tree and spare clusters are release 2.1's. What changed:

* `flow/macro_diodes.tcl`, in the global-route stage before its repair, places an `sg13g2_antennanp` in the first row beyond the pin edge's keep-out at each of the 937 macro inputs that logic drives, and beside each of the 477 gates that macro outputs drive: 1,414 diodes, mean 10.4 um from their pins. Tied macro inputs take none, since each tie cell stands within 40 um of its pins and is a driver itself; diodes on all 2,948 inputs would take the final utilization over the floorplan check's band. Where the repair split a pin from its diode (41 pins), the diode is joined again, and 17 buffers that then drove more than eight loads got copies.
* `flow/eco.tcl` reads `check_antennas -verbose` after its antenna rounds and puts a diode beside every gate within 10% of a limit, unless its net is at the fanout limit (13 gates, 10 nets; two gates on nets at eight loads stay at 189.5 and 182.8). The cells' LEFs give their input pins no partial metal area, so check_antennas leaves out each gate's own Metal1, which the GDS counts (a flop's scan input read 199.5 there and 201.9 in the GDS, run r35a).
* `make check-antenna-gds` runs a run-time copy of the kit's antenna deck on the final GDS that counts each layer's metal only until a diode joins the gate, and fails on any gate over the ratio. It is one of the own checks of `make signoff`, and takes about ten minutes.

| Figure | release 2.1 (r32) | release 2.2 (r36) | Status |
| --- | --- | --- | --- |
| gates over the antenna ratio in the GDS (`make check-antenna-gds`) | 6 gates on 3 nets into macro inputs, 245.6, 238.8, 202.2 (r34, the same layout rebuilt) | 0 | met |
| sign-off command | `SIGNOFF PASS`, 29 passed; `--release` 30 passed | `SIGNOFF OPEN`, 28 passed, open: mutants (the proof of mutant 32 ran out); `--release` `SIGNOFF FAIL`, 29 passed, failed: mutants; the same open item at 4 jobs (r37), 2 jobs (r38) and in the mutation check alone (r39) | **open** |
| sign-off setup / hold slack | +0.249 / +0.052 ns | +0.228 / +0.053 ns | met |
| stage margins, placement / clock tree / global route, inside 0 to -0.433 ns | -0.064 / -0.028 / -0.028 ns | -0.043 / -0.007 / -0.007 ns | met |
| path delay, 200 worst paths: mean, worst, over 5% | +1.80%, +8.21%, 29 | +1.62%, +10.71%, 18 | **open** |
| instances after the ECO stage, cell area, utilization final | 26,743, 507,372 um2, 55.11% | 28,223, 515,591 um2, 55.35% | met |
| total power, clock network power, wire, IR drop | 48.54 mW, 5.165 mW, 1.8497 m, 0.186% | 48.55 mW, 5.166 mW, 1.8576 m, 0.182% | met |
| the flow's own final report, each mode | func +0.262 / +0.057, shift +19.403 / +0.057 ns | func +0.252 / +0.059, shift +19.419 / +0.059 ns, no slew, capacitance or fanout miss | met |
| crossings, spares (share, free access points) | 160 of 160; 2.71%, 2,460 of 2,460 | 160 of 160; 2.70%, 2,460 of 2,460 | met |
| rehearsal of a metal-only change | r33: `SIGNOFF PASS metal_change: 30 passed` | not run | **not run** |

The figures of r36 are in `runs/signoff.csv` and `runs/stage_margins.csv`.

Known limits of release 2.2:

* The sign-off command did not pass: the mutation check's proof of mutant 32 ran out of its fixed CPU limit of 20 s in every sign-off of this build, at 8, 4, 2 and 1 jobs with nothing else on the machine, and needed 21.2 to 26.0 s of CPU with a higher limit (runs r36 to r39, the 'tool:' row).
* Sign-off's antenna check does not see the macros' metal and gates; `make check-antenna-gds` stands in (the 'tool:' row). Tied macro inputs have no diode, and two gates on nets at the fanout limit stand within 10% of a limit by check_antennas (189.5 and 182.8).
* The path-delay correlation: 18 of the 200 worst paths stand more than 5% above extraction (worst +10.71%, the status-word registers behind `u_egress.status_sample`).
* The clock-tree and global-route stages stand only 0.007 ns below sign-off, since the diodes took 0.021 ns from sign-off's WNS and none from the stages'.
* The rehearsal of a metal-only change was not run on this base. `flow/changes/rehearsal.py` writes the same patch from its final database as from release 2.1's, but the change's route, its changed nets (747 of 750 on release 2.1) and its sign-off are not measured here. Crossings stay at their limit (160 of 160).

## Release 2.1

Release 2.1 is commit `f37b6a1`, run r32 for the base and run r33 for the rehearsal (`runs/r31_r33_release.rst`); run r31 is the trial before it, and runs r29 and r30 the attempts after release 2.0 (`runs/r29_mutants_and_abc.rst`, `runs/r30_second_repair.rst`). Its RTL, floorplan, placement, clock tree and spare clusters are release 2.0's; the global-route stage changed:

* `flow/global_route.tcl` repairs slew, capacitance, setup (to the tree stage's 0.2 ns) and hold with the placement estimate before global routing, and the flow's own repair after routing is skipped (`SKIP_INCREMENTAL_REPAIR = 1`). The global-route estimate joins every pin to the centre of its routing cell; it read `u_accumulate.integral_write[20]` at 9.369 ns on r30's final database, against 8.770 ns extracted and 8.667 ns by the placement estimate, and a repair against it bought 0.5 ns of sign-off slack that no stage saw.
* The stage-margin check times the global-route stage, and the correlation check the final database, with the placement estimate, the flow's last before detailed routing.

Sign-off's WNS fell from +0.729 to +0.249 ns, and the cell area by 678 um2. Every target of the table above is met but the path-delay correlation. Against release 2.0:

| Figure | release 2.0 (r27, r28) | release 2.1 (r32, r33) | Status |
| --- | --- | --- | --- |
| stage margins, placement / clock tree / global route, inside 0 to -0.433 ns | -0.544 / -0.508 / -0.339 ns | -0.064 / -0.028 / -0.028 ns | met |
| sign-off setup / hold slack | +0.729 / +0.054 ns | +0.249 / +0.052 ns | met |
| path delay, 200 worst paths: mean, worst, over 5% | +8.99%, +20.60%, 183 (global-route estimate) | +1.80%, +8.21%, 29 (placement estimate) | **open** |
| spares: share, reach, free access points | 2.71%, 144.1 um, 2,460 of 2,460 | 690 of 25,484 (2.71%), 144.1 um, 2,460 of 2,460 | met |
| mean insertion and skew at slow (sign-off), hold cells, clock network power, total power, wire | 2.110 / 0.295 ns, 8, 5.168 mW, 48.55 mW, 1.8496 m | 2.109 / 0.308 ns, 11, 5.165 mW, 48.54 mW, 1.8497 m | met |
| the flow's own final report, each mode, with sign-off's holds | func +0.767 / +0.059, shift +19.458 / +0.059 ns | func +0.262 / +0.057, shift +19.403 / +0.057 ns, no slew, capacitance or fanout miss | met |
| rehearsal: the whole sign-off with `[frozen]` | `SIGNOFF PASS metal_change: 30 passed` (r28) | `SIGNOFF PASS metal_change: 30 passed`, `frozen` 8 of 8 with the five new clock sinks excepted (r33) | met |
| rehearsal: nets with other wires than the base, at most 750; setup slack against the base's, within 0.03 ns | 734; +0.007 ns (r28) | 747; +0.003 ns (+0.252 against +0.249 ns) (r33) | met |
| rehearsal: routing and antenna faults, cells touched; worst slack through the patch's nets | 0, 0, 0; +2.118 ns setup, +0.195 ns hold (r28) | 0, 0, 0; +1.833 ns setup at slow, +0.191 ns hold at fast (r33) | met |
| rehearsal: layers changed | 9, 8,971 um2 (r28) | 9, 8,893 um2 (`changed_layers.csv`, r33) | listed |
The figures of r32 and r33 are in `runs/signoff.csv` and `runs/stage_margins.csv`.

Known limits of release 2.1:

* The path-delay correlation: 29 of the 200 worst paths stand more than 5% above extraction by the placement estimate (worst +8.21%, the status-word registers behind `u_egress.status_sample`, long nets from one driver).
* The stages stand only 0.028 to 0.064 ns below sign-off's +0.249 ns, and the placement estimate reads the binding path `u_accumulate.integral_write[20]` about 0.1 ns faster than extraction, so a change that lifts the stages' worst paths above it takes a stage out of its window on the optimistic side, as the 0.30 ns trial r31 did (+0.064 ns).
* The crossing check passes at its limit (160 of 160), and the change stage's access round after DRT-1231 left faults on release 2.0's base (not tried again on this one).
* The mutation check's proof of mutant 32 depends on the machine's load (the 'tool:' row).

## Release 2.0

Release 2.0 is commit `414628b`, run r27 for the base and run r28 for the rehearsal (`runs/r27_r28_release.rst`); the trials that led to it are run r26 (`runs/r26_spare_access.rst`). `rtl/` is release 1.4's changed RTL, which is release 1.3's with `eco/replace_off/rtl.patch` of commit `1dba881` applied and nothing else, and `design.json` runs the bench's two replacement-off runs with the other nine. `eco/replace_off/` is not on main any more, since its patch is now in `rtl/`; release 1.4 builds from its own commit (`git checkout 1dba881 && make signoff`), as every earlier release does.

Release 2.0 set targets of its own, against releases 1.3 (r20) and 1.4 (r25); the plan's section Spare cell targets gives their reasons:

| Target (release 2.0) | r20 / r25 | r27 (base) and r28 (rehearsal) | Status |
| --- | --- | --- | --- |
| RTL against release 1.4's changed RTL | - | identical (`diff -r`, run r26) | met |
| sign-off command on the base (`signoff/sk_flagger.toml`) | PASS (r20); the change OPEN on the tool row (r25) | SIGNOFF PASS, 29 passed; the proof of mutant 32 ended | met |
| stage margins, placement / clock tree / global route, against the base's sign-off, inside 0 to -0.433 ns | -0.200 / -0.223 / -0.413 ns (r20) | -0.544 / -0.508 / -0.339 ns | **open** |
| the same, against the rehearsal's sign-off | -0.329 / -0.352 / -0.542 ns (r25) | -0.551 / -0.515 / -0.346 ns | **open** |
| spares, share of the final standard cells (tap, fill, decap, tie and diode cells not counted), 1.5% to 3% | 2.66% (r20) | 690 of 25,508, 2.71% | met |
| every register to a free spare flop, at most 150 um, in the base and after the rehearsal | 145.0 um; 258.1 um, 317 beyond 150 (r25) | 144.1 um; 144.1 um after the rehearsal, none beyond 150 | met |
| spare pins with a free access point (`make check-spares`) | not measured (r20's base: 82 of 2,204 covered) | 2,460 of 2,460 | met |
| rehearsal: nets with other wires than the base, at most 750 | 7,453 (r25, whole route); 82 (r21) | 734 (712 of the base and 22 new; `make check-changed-nets`) | met |
| rehearsal: sign-off setup slack against the base's, within 0.03 ns | +0.129 ns (r25) | +0.007 ns (+0.736 against +0.729 ns) | met |
| rehearsal: routing and antenna faults, cells touched | 0, 0, 0 (r25) | 0, 0, 0 | met |
| rehearsal: the whole sign-off with `[frozen]` | PASS (r21) | `SIGNOFF PASS metal_change: 30 passed`, `frozen` 8 of 8 with the five new clock sinks excepted | met |
| rehearsal: layers changed | 9 (r25) | 9: Metal1 3.2, Via1 27.3, Metal2 2,555.2, Via2 122.3, Metal3 4,687.0, Via3 19.4, Metal4 995.8, Via4 3.5, Metal5 557.6 um2 | listed |
| scan flops on chains, used spares among them | 4,671 of 4,671 (r25) | 4,671 of 4,671 (r27); 4,676 of 4,676 (r28, the five used second flops among them) | met |
| the flow's own final report, each mode, with sign-off's holds | -0.368 ns on `test_mode` (r20) | func +0.767 / +0.059 ns, shift +19.458 / +0.059 ns, no slew, capacitance or fanout miss | met |
| mean insertion and skew at slow, hold cells, clock network power, total power, wire, at most 2.5 / 0.45 ns, 200, 6.0 mW, 49.4 mW, 1.8615 m | 2.147 / 0.318 ns, 23, 5.397 mW, 48.75 mW, 1.8569 m (r25) | 2.110 / 0.295 ns (sign-off), 8 (tree 0, global route 4, ECO 4), 5.168 mW (sign-off's clock power), 48.55 mW, 1.8496 m | met |
| coverage; mutants | 99.9 / 99.3%; 25 of 30 (r25), 17 of 20 | 99.9 / 99.3%; 26 of 30, 17 of 20 | met |

The figures of r27 and r28 are in `runs/signoff.csv` and `runs/stage_margins.csv`. The insertion and skew of r25 came from the tree stage's check, those of r27 from sign-off's clock check (the tree stage's check gives 2.107 / 0.166 ns); r25's clock power from `make power-groups`, r27's from sign-off's power check.

What changed in the flow (plan, section Spare cells):

* Every cluster holds a diode (`sg13g2_antennanp`) and two constant cells (`sg13g2_tiehi`, `sg13g2_tielo`), unconnected, and the five clusters at the likely places of a change hold a third row with a second flop, MUX2 and `buf_8`.
* Every open spare pin has a Metal2 obstruction over its Metal1 shapes, 0.02 um wider, so the base's routes keep off its access points. A metal-only change removes the ones over the pins that it connects. `make check-spares` checks that every spare pin keeps a free access point; on release 1.3's base it fails on 82 covered outputs.
* The ECO stage sizes the buffers of its fanout repair for their load, which took the two `buf_1` on the reset path into the clock gates, and six more, to `buf_4`. The finish stage times `func` and `shift` with the test pins held as sign-off holds them (`flow/report_modes.tcl`), and `make check-final-report` judges those reports.

Run r27 (`make signoff RECORD=1` from a clean clone of `a1291b6`, empty build, 8 threads, nothing else of the project's on the machine during its sign-off) built the base in 41 minutes and passed the sign-off command in 29 minutes (`SIGNOFF PASS sk_flagger: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`); the mutation check passed at 26 of 30, its proof of the equivalent mutant 32 ending beside the sign-off's own runs. The own checks passed but three: the path-delay correlation, the stage margins at placement and clock tree, and the floorplan check, whose script counted the five second flops as scan flops off the chains (mended at `8ea698f`, where it passes on the same database). `signoff run signoff/sk_flagger.toml --release` on the same build (at `414628b`) then gave `SIGNOFF PASS sk_flagger: 30 passed; not applicable: frozen, rebuilt, levels, faults` in 18 minutes, with the record of `runs/signoff.csv` compared. The commits after `a1291b6` add the rehearsal's generator and patch, the spare list's new kinds, the floorplan check's count of the second flops, documents and records; none of them is an input of the stages up to the base's final database, and `build/handoff/spares.csv` was written again with the new spare list.

Run r28 (`make rehearsal` and `make rehearsal-signoff RECORD=1` on r27's build) applied `flow/changes/rehearsal.patch`, written by `flow/changes/rehearsal.py` from r27's final database: five register copies in the second flops of the likely places, each clocked from its register's leaf and linked into its chain, eight gate clones, two MUX2 clones with a constant cell, and a net of about 1.1 mm on a `buf_8` that ends on a diode. The change stage routed 92 changed nets in 378 s (703 s to GDS and views) with no routing or antenna fault and no cell added, removed, moved or resized. Its sign-off passed (`SIGNOFF PASS metal_change: 30 passed; not applicable: rebuilt, levels, faults, record`), with `frozen` keeping the base layers, placement, clock tree but for the five new sinks, ports, pins and outline, and `equiv` against the base's netlist. The route gave 734 nets other wires than the base (`make check-changed-nets`, at most 750), sign-off's setup slack moved by +0.007 ns (+0.736 ns), every register stays within 144.1 um of a free spare flop, and the nine metal and via masks changed by 3 um2 (Metal1) to 4,687 um2 (Metal3), about a tenth of release 1.4's. Through the patch's nets the worst slack is +2.118 ns for setup at slow and +0.195 ns for hold at fast (`make change-paths`). Its own checks pass but the path-delay correlation and the stage margins, as on the base.

Known limits of release 2.0:

* The stage margins at placement and clock tree are open after three attempts. Two paths into the pyramid (`u_pyramid.g_pairs.a_address[6]` and `u_pyramid.b_data[23]`) leave placement at +0.185 and +0.207 ns, behind chains of `buf_1` fanout buffers from `u_accumulate.finished_block_valid`, where release 1.4's base had +0.493 ns. Sizing every buffer of the placement's `repair_design` for its load (run r26) made the placement worse (-0.622 ns after legalization), and repairing only the worst endpoint (`-repair_tns 0`, a placement trial) gave +0.165 ns. The placement's repair stops before legalization at +0.046 ns on `u_accumulate.integral_write[20]`, which the legalized placement has at +0.476 ns, so run r30 repaired again after legalization: the placement stage rose to +0.431 ns, but sign-off's WNS rose with it to +0.936 ns, and the margins came out at -0.505, -0.570 and -0.584 ns, the global-route stage out of its window too. That change was taken out. In each attempt the estimates stay about 0.5 ns pessimistic on the paths that set the stage figures, which is the open path-delay correlation, so the stage margins wait on that.
* The crossing check passes at its limit: 160 functional nets cross the middle macro row on the final database, and the check allows 160.
* When the router stops on a pin of a changed net without an access point (DRT-1231), the change stage's access round leaves thousands of faults on this base (run r26); a patch that meets it should take its signal from another pin.
* The known limits of release 1.3 below still hold where not named here: the placement by band at `NUM_SCALES` 3, and the `buf_2` on the clock of the registers that write PYR_A, PYR_B and MASK.

What each target builds:

| Target | Builds |
| --- | --- |
| `make flow` | the base from `rtl/`, to GDS and views in `build/handoff/`, with `spares.csv` |
| `make signoff` | the flow, the whole sign-off with `signoff/sk_flagger.toml` and every own check; `RECORD=1` records the run in `runs/` |
| `make rehearsal` | the rehearsal's metal-only change on the base's final database: GDS and views in `build/metal_change/handoff/`, with `spares.csv` and `changed_layers.csv` |
| `make rehearsal-signoff` | its whole sign-off with `signoff/metal_change.toml` and the own checks on it (`make change-checks`) |

## Release 1.4

Release 1.4 is commit `1dba881`, run r25 (`runs/r25_release.rst`). It adds the replacement-off bit, `CONTROL[10]` (`replace_off`), which lets a flagged integral leave as computed with its flag set, and status word 527 bit 7 (*Interface of the spectral kurtosis RFI flagger*, section Replacement and the last clean mean). The bit is made on release 1.3's base layers by a metal-only change with 26 spare cells, so only metal and via masks are made again. `rtl/` stays release 1.3's, and `make flow` rebuilds release 1.3's base from it; the change to the RTL is `eco/replace_off/rtl.patch`, applied to a copy in `build/eco/replace_off/rtl`, and the change to the layout is `eco/replace_off/layout.patch` (*Metal-only change*, section The replacement-off change).

Run r25 (`make signoff RECORD=1` from a clean clone of `1dba881`, empty build, 8 threads) built the base in 43 minutes, identical to r20 on all 34 GDS layers, and the change in 990 s. Its sign-off gave `SIGNOFF OPEN replace_off (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record`: `frozen` (no cell added, removed, resized or moved), `equiv` against the resynthesized changed RTL, `rtl`, the bench on the changed RTL and both netlists, gate simulation, coverage, timing, antenna, DRC and LVS all pass. The mutation check's draw over all modules is open under a 'tool:' row of `signoff/pending`: the proof that shows mutant 32 (`out_flag` never reset) equivalent runs under a fixed CPU limit of 20 s, which patience does not raise; it took 15 s of CPU alone and 20 to 21 s beside other runs (record `runs/r24_antenna_lift.rst`). Sign-offs of the same build at 4 jobs (commit `a05a8dc`) and at 2 (`SIGNOFF_JOBS=2` at `f34ccbc`) lost the proof as well. Since the sign-off command did not pass, `--release` was not run. The project's own checks on the change pass but for the path-delay correlation (+9.85% mean, worst +23.70%) and the stage margins, where release 1.3's global-route estimate stands 0.542 ns below the change's sign-off WNS (window 0.433 ns); both are listed in `signoff/pending`. The commits after `1dba881` add only documents, records, the picture script's extra nets and the number of sign-off jobs, which went to 4 and back to 8.

The first release run, r23 at `360e998` (`runs/r23_release.rst`), was open on the antenna check: three nets far from the change over the ratio after the whole-block route. Run r24 (`runs/r24_antenna_lift.rst`) mended them on metal alone by routing each faulty net again by itself with its long runs on the faulty layer lifted two layers up, and the change stage now does that first (*Metal-only change*, section Routing).

| Target (release 1.4) | r20 / r21 | r25 (r23) | Status |
| --- | --- | --- | --- |
| cells added, removed, resized or moved against release 1.3 (sign-off `frozen`) | 0 (r21) | 0 added, 0 removed, 0 resized, 0 moved; 7,453 nets with other wires (r23: 7,531) | met |
| GDS layers other than metal and via, against a build of release 1.3 (`make check-base-layers`) | - | identical on all 25 such layers, against r25's base and against r20 | met |
| layers changed, the masks to make again (`changed_layers.csv`) | - | Metal1 20.1, Via1 155.6, Metal2 21,650.8, Via2 1,182.0, Metal3 44,208.6, Via3 139.1, Metal4 10,696.1, Via4 66.7, Metal5 7,041.0 um2 | listed |
| the change's sign-off: `frozen`, `equiv` against the resynthesized changed RTL, `rtl` against the changed RTL | PASS (r21, function kept) | frozen, equiv, rtl and antenna pass; `SIGNOFF OPEN`, 29 passed, mutants open under a 'tool:' row (r23: antenna open on 3 far nets) | **open** |
| antenna faults after the change (sign-off) | 0 (r21) | 0 (r23: 3) | met |
| bench: existing and new cases on the RTL, the resynthesized netlist and the change's netlist | - | 11 of 11 runs (14 items) on the RTL, gate simulation 22 of 22; latency 33,800 for every integral sent | met |
| scan flops on chains, the new ones among them | 4,665 of 4,666 (r21) | 4,671 of 4,671, chains of 583 to 585 flops (`make check-scan-shift`) | met |
| setup and hold at every corner and mode, with the new paths' worst slack | +0.693 / +0.054 ns | +0.822 / +0.067 ns; through the patch's nets +1.219 ns setup at slow, +0.227 ns hold at fast (`make eco-paths`) | met |
| mean insertion and skew at slow | 2.147 / 0.318 ns | 2.147 / 0.318 ns | met |
| hold cells | 23 | 23 | met |
| clock network power | 5.394 mW | 5.397 mW | met |
| total power | 48.74 mW | 48.75 mW | met |
| wire | 1.8490 m | 1.8569 m | met |
| coverage; mutants | 99.9 / 99.3%; 26 of 30, 17 of 20 | 99.9 / 99.3%; 25 of 30, 17 of 20 (changed RTL; r23: 26 of 30) | **open** (tool) |
| the change stage's run time, to GDS and views | 500 s (r21) | 990 s, of which 720 s in the script (r23: 1,775 s) | recorded |

Release 1.4 builds from its own commit: `git checkout 1dba881 && make signoff` builds release 1.3's base from `rtl/`, the changed RTL (`make eco-rtl`, `make eco-synth`), the change (`make eco-change`) and its sign-off with `signoff/replace_off.toml`.

Known limits of release 1.4, which release 2.0 takes up:

* The sign-off was open on the mutation check's draw over all modules under a 'tool:' row, in r25's three sign-offs, which shared the machine with other runs of the project. A `make signoff` from a clean checkout of `445adf5` on an otherwise idle machine at 8 sign-off jobs ended the proof and gave `SIGNOFF PASS replace_off: 30 passed`, so the proof does end beside the sign-off's own runs; the row stays for the fixed CPU limit that the help does not state.
* The change routed the whole block again, because the base's routes covered the open spare outputs (run r22), and every used cluster lost its free spare flop, leaving 317 registers farther than 150 um from one.

## Release 1.3

Release 1.3 is commit `1f3d251`, run r20 (`runs/r20_r21_release.rst`). The flow of r20 ran from an empty build at `33afae8`, which differs from `1f3d251` only in the sign-off's `patience`, and `make signoff RECORD=1` at `1f3d251` then reran the sign-off on that build (the first sign-off lost the mutation bar to a proof that ran out of CPU time, the second was stopped in the decks). Run r20 passed the sign-off command (`SIGNOFF PASS sk_flagger: 29 passed`). Its own checks passed but the path-delay correlation and the scan shift, whose script counted the 76 free spare flops as flops missing from the chains; with that count mended (commit `b9a77d9`) the scan shift passed on the same build. `signoff run signoff/sk_flagger.toml --release` on the same build then gave `SIGNOFF PASS sk_flagger: 30 passed; not applicable: frozen, rebuilt, levels, faults` in 11.2 minutes, with the record of `runs/signoff.csv` compared. The rehearsal r21 of a metal-only change on r20's layout passed the whole sign-off with `signoff/metal_change.toml` (`SIGNOFF PASS metal_change: 30 passed`), with no cell added, removed, resized or moved. The path-delay correlation, which the project's own check measures, stays open, so release 1.3 is not signed off. The trials that led to it are in `runs/r19_spares.rst`.

The spares are nine cells a cluster (a scan flop like the design's registers, an inverter, NAND2, NOR2, AOI21, XNOR2, MUX2, a `buf_8` and a delay cell) with three tie cells that hold every input. `flow/spare_sites.py` sets the clusters on the global placement so that every register lies within 140 um of a spare flop there, with one more cluster at each of five likely places of a change; `flow/spares.tcl` creates them fixed and `dont_touch` before legalization (plan, section Spare cells). `build/handoff/spares.csv` lists them for the chip. Each clock-tree leaf now drives seven registers, so that a spare flop can be clocked from the leaf of the register that it copies, and `scan_en` reaches the clock gates' test enables through a tree of its own instead of one 1.26 mm wire. The ECO stage estimates the nets that its repair changes, and the placement repairs setup to 0.40 ns, which keeps its stage margin inside the window.

Known limits of release 1.3:

* The global-route stage stands 20 ps inside the stage-margin window. Its estimate reads the binding evaluator path about 0.5 ns slower than extraction, the open path-delay correlation, so a change that moves the binding path can take the stage out of the window.
* A spare flop that a change puts to use is not linked into a scan chain by the rehearsal's patch. A change that adds state must link it in the same patch, and `make check-spares` lists every used spare.
* Every cluster is needed for the reach of some register, so after a change uses one cluster's flop, the registers near it lose their 150 um reach to a free spare flop.
* The placement by band and the clock tree are written for the three macro columns of the five-scale block. At `NUM_SCALES` 3 the floorplan generator falls back to rows of mixed widths, and the placement by band then stops. The tree has not been built at three or four scales (review finding D4).
* The registers that write PYR_A, PYR_B and MASK take their clock through a `buf_2`, since the macros' data-pin hold at the fast corner is not met by the lead alone there.
* The flow's own final report, which leaves `scan_en` and `test_mode` free, shows -0.368 ns from `test_mode` through the reset bypass to the enables of the statistics gate copies, behind two `buf_1` fanout buffers of the ECO stage at 0.66 ns of slew. Sign-off holds `test_mode` in both modes and does not time that path, and its slew check passes.
* The mutation check's equivalence proof of mutant 31 needs 11.5 to 12.8 s of its 13 s CPU limit, which `patience` does not raise. Beside other runs it ran out (r20's first sign-off and r21's first), which costs the 85% bar, so sign-off must run on an otherwise idle machine; see `tb/README.rst`.

## Metal-only changes

A change to a released block is made against that release's routed database, here release 2.1's, with spare cells only:

1. Check out the release's commit and build it (`make flow`), or keep the build of its release run.
2. Write a patch in `flow/changes/` (the format and the stage's rules are in *Metal-only change*; `flow/changes/rehearsal.patch` is an example). Each line is `net NAME`, `connect INST PIN NET` or `disconnect INST PIN`. Pick spares near the change from `build/handoff/spares.csv`, the second flops of the likely places first; a spare flop takes its clock from the leaf of the register beside it and is linked into that register's chain, every added load must keep its net within the fanout limit of 8 (a diode counts), and a constant comes from a cluster's `const_high` or `const_low`.
3. `make metal-change PATCH=flow/changes/NAME.patch` applies the patch to `build/flow/results/ihp-sg13g2/sk_flagger/base/6_final.odb`, places and moves nothing, removes the keep-outs over the pins it connects, routes only the changed nets and those the router moves, mends an antenna fault by lifting the net's long runs (a diode must be in the patch), and writes the final database, GDS and views of the variant `metal_change` (views in `build/metal_change/handoff/`).
4. `signoff run signoff/metal_change.toml` (as `make rehearsal-signoff` runs it) judges the change with `[frozen]` holding the release's base layers, placement, pins and outline, and `make change-checks CHANGE_PATCH=...` runs the own checks, `make check-spares` among them, which must still show every register within 150 um of a free spare flop. Only SIGNOFF PASS lets the change go to the metal masks.

## Release 1.2

Release 1.2 is commit `797f66a`, run r18 (`runs/r17_r18_release.rst`). Run r18 passed the sign-off command, and `signoff run signoff/sk_flagger.toml --release` on the same build then gave `SIGNOFF PASS sk_flagger: 30 passed; not applicable: frozen, rebuilt, levels, faults` in 10.4 minutes, with the record of `runs/signoff.csv` compared. The path-delay correlation, which the project's own check measures, stays open, so release 1.2 is not signed off. The project's tree (`flow/clock_tree.tcl`, the trials in `runs/r16_clock_tree.rst`) took the mean insertion at slow from 3.55 to 2.16 ns and the skew from 0.79 to 0.33 ns, removed the 49 delay buffers and 297 dummy loads of the stock tree, and cut the hold cells from 435 to 8 and the clock network's power from 8.5 to 5.0 mW. An earlier attempt, r17, passed sign-off but left every stage more than 0.433 ns below it, since every stage repaired setup to 0.45 ns; r18 repairs to 0.2 ns (0.40 ns at global route) with 0.1 ns of pre-tree uncertainty for the new tree. The placement density stays at the band fill, 0.37: denser placements shortened the global-route wire by up to 12% but lost setup slack at placement and global route (plan, section Placement by band).

Known limits of release 1.2:

* The placement by band and the clock tree are written for the three macro columns of the five-scale block. At `NUM_SCALES` 3 the floorplan generator falls back to rows of mixed widths, and the placement by band then stops. The tree has not been built at three or four scales, where band B2 would need one upper level less and the macro lead could fall under its fast minimum (review finding D4).
* The macros' data-pin hold at the fast corner is met by the lead alone for eight macros. The registers that write PYR_A and PYR_B (33 clock nets) still take their clock through a `buf_2`, since the lead scales like the tree and the window's 1.2 ns at slow allows only about 0.43 ns at fast.
* The `scan_en` pin drives one gate copy's test enable through 1.26 mm of wire (0.146 pF at slow).
* The mutation check's equivalence proof of mutant 31 can time out on a loaded machine (r13), which costs the 85% bar; see `tb/README.rst`.

## Release 1.1

Release 1.1 is commit `8374c02`, run r15, and it stays buildable from that commit (`runs/r15_release.rst`). Run r15 passed the sign-off command, and `signoff run signoff/sk_flagger.toml --release` on the same build then gave `SIGNOFF PASS sk_flagger: 30 passed; not applicable: frozen, rebuilt, levels, faults` in 8.4 minutes, with the record of `runs/signoff.csv` compared. The path-delay correlation, which the project's own check measures, stays open, so release 1.1 is not signed off. The placement by band took the nets that cross the middle macro row outside its channels from 150 to none, and the stage WNS from 1.2 ns more optimistic than sign-off to below it (`runs/r12_bands.rst`). Two earlier attempts, r13 and r14, failed sign-off on faults of the channel buffers and the ECO stage that are now fixed.

Known limits of release 1.1:

* The placement by band is written for the three macro columns of the five-scale block. At `NUM_SCALES` 3 the floorplan generator falls back to rows of mixed widths, and the placement by band then stops.
* The macros' data-pin hold at the fast corner is met by delaying the clock of the registers that write PYR_A, PYR_B and MASK (a `buf_2` per leaf, up to five rounds); the tap search alone could not lead those macros by enough without passing 1.2 ns at slow.
* The mutation check's equivalence proof of mutant 31 can time out on a loaded machine (r13), which costs the 85% bar; see `tb/README.rst`.

## Release 1.0

Release 1.0 is commit `4084e98`, and it stays buildable from that commit. Run r11 rebuilt it from a clean checkout and passed the sign-off command, and `signoff run signoff/sk_flagger.toml --release` on the same build then gave `SIGNOFF PASS sk_flagger: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with the record of `runs/signoff.csv` at that commit compared (see `runs/r11_release.rst`). Flow correlation and stage margins, which the project's own checks measure, stay open, so release 1.0 is not signed off. `make flow` writes its hand-off views to `build/handoff/`:

| View | Contents |
| --- | --- |
| `sk_flagger.gds` | the final layout, macros merged |
| `sk_flagger.lef` | the abstract, pins on their edges, TopMetal1 supply pins, obstructions on Metal1 to TopMetal1 |
| `sk_flagger_{slow,typ,fast}.lib` | timing models, each written in a session that loads that corner alone, without the clock port's driving cell |
| `sk_flagger_{slow,typ,fast}.spef` | extracted parasitics at each corner's RC |
| `sk_flagger.v` | the final netlist |
| `sk_flagger_{func,shift}.sdc` | the constraints of each mode |

`make check-views` reads them back as the chip would. How to place, power, clock and time the block is in *Integration notes of the spectral kurtosis RFI flagger* (`doc/integration.rst`).

## RTL freeze

The RTL is frozen at NUM_SCALES 5, with the cell area of run r4: 547,343 um2 of standard cells after the tree and repair (378,976 um2 at synthesis) and 1,389,371 um2 of macros. At 53% and 1.6:1 these give the core of 2346.72 x 1466.64 um in a die of 2394.72 x 1496.88 um (runs r3 to r5). Later changes that the sign-off misses called for were made in the flow and in the ECO stage on the routed database, not in the RTL.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `sk_flagger` is the top |
| `tb/` | the self-checking testbench, its runs and `make scales` |
| `model/` | the bit-exact Python reference model, its self-checks, and the case generator |
| `tests/cases/` | bench vectors, generated by `make cases` from the model (not committed) |
| `constraints/` | the SDC, read in `func`, `shift` and by the flow |
| `flow/` | ORFS settings, hooks, the floorplan generator, power grid, cell lists, layer RC, spare cells, and the metal-only change stage with its patches in `flow/changes/` |
| `scripts/` | the project's own checks, the clock-tree triage and the power-by-group scripts |
| `signoff/` | the sign-off configuration, the locked limits, the open items |
| `doc/` | interface specification, design plan, review table, integration notes |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in slang front end, OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, GNU patch, and Python 3 with NumPy and pytest. `.ci/run` installs what is missing from Debian and PyPI.

## Commands

| Command | What it does |
| --- | --- |
| `make test` | the test command of CI: model self-checks, bench cases, `signoff run --only lock,design,bench,coverage,mutants`, the bench at NUM_SCALES 3 and 4, the flow through detailed placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make cases` | bench vectors from the model |
| `make scales` | the bench at three and four scales |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | flow stages, each saving its database in `build/flow/` and rerun only when its inputs' content changes; `eco` repairs capacitance, setup and hold on the routed database with extracted wires |
| `make flow` | every stage and the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC by mode, spare list) in `build/handoff/` |
| `make signoff` | the flow, the whole sign-off with `signoff/sk_flagger.toml` and every own check; `RECORD=1` records the run in `runs/` |
| `make rehearsal`, `make rehearsal-signoff` | the rehearsal's metal-only change on the final database, and its sign-off with `signoff/metal_change.toml` and own checks (`make change-checks`, `make change-paths` for the worst slack through each net of the patch) |
| `make check-base-layers CHANGED_GDS=...` | every GDS layer other than metal and via against the base's, and the metal and via layers changed with their areas |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-spares` | reports the spare, diode and constant cells of the final database by kind and cluster, their share, every register's distance to a free spare flop, the ties of every spare input, that every spare pin has an access point free of other nets' wires, and that no spare is on a chain or a clock net or left movable |
| `make check-final-report` | the flow's own final report in `func` and `shift`: no negative slack and no slew, capacitance or fanout miss |
| `make check-antenna-gds` | the kit's antenna deck on the final GDS, with each layer's metal counted only until a diode joins the gate (a run-time copy in `build/checks/antenna_gds/`); fails on any gate over the ratio |
| `make metal-change PATCH=...` | a metal-only change on the final database with spare cells (see Metal-only changes) |
| `make power-groups` | power at typical on the workload by group (clock network, registers, macros, other buffers, other logic) from the final database and the sign-off run's parasitics and activity, with the sign-off total beside it; `POWER_DATABASE` takes a stage's database with the placement estimate |

`build/` may be a link to a folder elsewhere; nothing in it is committed.
