# Gelada-SKF: spectral kurtosis RFI flagger

`sk_flagger` is the RFI flagger of the pulsar and transient search back-end, between the channelizer (west) and the dedispersion engine (east). It takes one complex 8+8-bit sample per cycle in 528-slot frames, integrates the power of each of 512 channels over four frames, and tests spectral kurtosis over 16-frame blocks at five scales (1x1, 1x4, 2x2, 4x4 and 4x16 blocks by channels). Integrals covered by a flagged group are replaced by the channel's last clean mean, unless the replacement-off bit is set, and every integral leaves exactly 64 frames plus 8 cycles after its last sample. The block is built flat on IHP SG13G2 at 115.5 MHz with ten SRAM macros.

![Routed layout, run r25](doc/images/routed_small.png)

Release 1.4 is commit `1dba881`, built and checked by run r25 (`make signoff RECORD=1` from a clean checkout). It adds the replacement-off bit (`CONTROL[10]`), with which a flagged integral leaves as computed and keeps its flag, to release 1.3 by a metal-only change: release 1.3's base layers, built from `rtl/` (release 1.3's RTL), with 26 of its spare cells rewired, so that only the metal and via masks are made again. **The sign-off command leaves it open on one item** (`SIGNOFF OPEN replace_off (not signed off): 29 passed; open: mutants`): its proof of an equivalent mutant, which no port shows, runs out of a fixed CPU limit beside the sign-off's other runs, and the draw over all modules then stands at 25 of 30 against 26. That is listed in `signoff/pending` as a fault of the sign-off command (a 'tool:' row); the project has no proof of its own to stand in, and the written argument in *Testbench of the flagger*, section Mutants that no run catches, takes its place. **Release 1.4 is therefore not signed off.** Every check of the layout passes, the antenna check among them, which the first release run r23 had left open. The project's own checks pass but for the path-delay correlation, open since release 1.0, and the global-route stage margin (-0.542 ns against a window of 0.433 ns), since the change's route gave sign-off 0.129 ns more setup slack than the unchanged stages of release 1.3 estimate. The RTL in `rtl/` is frozen at release 1.3, and the change to it is the patch `eco/replace_off/rtl.patch` (see Release 1.4).

## Targets and results

All figures are from run r25, release 1.4 at commit `1dba881`, unless the row names another run; the records are in `runs/`. Placement, the clock tree and the stage estimates are release 1.3's base, which r25 built again identically to r20.

| Target (specification) | Measured | Status |
| --- | --- | --- |
| Core clock 8.658 ns at slow with 5% OCV and 0.26 ns setup uncertainty, both modes | setup slack +0.822 ns (func, slow, extracted) | met |
| Hold at slow, typical and fast, 0.05 ns uncertainty | worst +0.067 ns over all corners and both modes; no delay cell on a macro DIN or BM pin | met |
| Slew, capacitance and fanout | electrical check 19 of 19 | met |
| One input slot per cycle | `bench_samples_per_cycle` 1.0 | met |
| Latency 33,792 to 33,804 cycles | 33,800 for every integral, on the changed RTL and both netlists | met |
| About 31,000 instances, corrected to 21,511 at the freeze (ceiling 43,000) | 21,497 at synthesis of the changed RTL (21,501 of release 1.3's), 26,532 after the tree, repair and ECO, 684 spares (26 used) and their 228 tie cells among them | met |
| Outline 1.6:1 | die 2394.72 x 1496.88 um (3.5846 mm2, 1.600:1) | met |
| Utilization 53% (the project's check: within 2.5 points) | 54.51% placed, 55.07% final (r20; the change adds no cell) | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | routing check passes; no TopMetal2 shape in the GDS | met |
| Static IR drop 3% per rail | 0.23% (2.72 mV) on VDD at 48.8 mW on the workload | met |
| DRC and LVS with the kit's decks | clean, antenna too (density not checked; SRAM macros are black boxes); r23: 3 nets over the antenna ratio | met |
| Macro clock ahead of the registers (R8): at least 0.8 ns at slow, 0.35 ns at fast, at most 1.2 ns at slow | 1.104 to 1.173 ns at slow, 0.446 to 0.487 ns at fast (tree stage, r20) | met |
| Signals across the middle macro row only in its two channels, about 80 of them (the plan) | 150 functional crossings and 16 scan links, all in the channels, worst detour 32.7 um (the project's check allows 160) | met |
| Per-layer wire capacitance within 8% of OpenRCX | Metal2 +4.6%, Metal3 +2.8%, Metal4 +3.7%, Metal5 -4.7% | met |
| Estimated delay of 200 worst paths within 5% of extracted | mean +9.85%, worst +23.70%, 196 paths over 5% (global-route estimate of the base against the change's extraction) | **open** |
| Stage margins (never more optimistic than sign-off, at most 5% of the period pessimistic) | placement -0.329, clock tree -0.352, global route -0.542 ns against sign-off's +0.822 ns (r20: -0.200, -0.223, -0.413 against +0.693 ns) | **open** |
| Coverage 90% of lines and branches | 99.9% of lines, 99.3% of branches (changed RTL) | met |
| Mutants 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 85% (17 of 20) (changed RTL): the proof of the equivalent mutant 32 ran out of CPU time (r23: 26 of 30) | **open** (tool) |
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
| bench: existing and new cases on the RTL, the resynthesized netlist and the change's netlist | - | 11 of 11 runs (14 items) on the RTL, gate simulation 22 of 22; latency 33,800 for every integral | met |
| scan flops on chains, the new ones among them | 4,665 of 4,666 (r21) | 4,671 of 4,671, chains of 583 to 585 flops (`make check-scan-shift`) | met |
| setup and hold at every corner and mode, with the new paths' worst slack | +0.693 / +0.054 ns | +0.822 / +0.067 ns; through the patch's nets +1.219 ns setup at slow, +0.227 ns hold at fast (`make eco-paths`) | met |
| mean insertion and skew at slow | 2.147 / 0.318 ns | 2.147 / 0.318 ns | met |
| hold cells | 23 | 23 | met |
| clock network power | 5.394 mW | 5.397 mW | met |
| total power | 48.74 mW | 48.75 mW | met |
| wire | 1.8490 m | 1.8569 m | met |
| coverage; mutants | 99.9 / 99.3%; 26 of 30, 17 of 20 | 99.9 / 99.3%; 25 of 30, 17 of 20 (changed RTL; r23: 26 of 30) | **open** (tool) |
| the change stage's run time, to GDS and views | 500 s (r21) | 990 s, of which 720 s in the script (r23: 1,775 s) | recorded |

What each target builds:

| Target | Builds |
| --- | --- |
| `make flow` | release 1.3's base from `rtl/`, to GDS and views in `build/handoff/` |
| `make eco-rtl`, `make eco-synth` | the changed RTL in `build/eco/replace_off/rtl` and its netlist, the reference of the change |
| `make eco-change` | the base if needed, then the change on its final database: GDS and views in `build/replace_off/handoff/`, with `spares.csv` and `changed_layers.csv` (the masks to make again) |
| `make eco-signoff`, `make eco-checks` | the change's sign-off (`signoff/replace_off.toml`) and the project's own checks on it |
| `make signoff` | all of the above from a clean checkout; `RECORD=1` records the change's run |
| `make signoff-base` | release 1.3's sign-off and own checks on the base |
| `make eco-bench` | the change's bench, coverage and mutants on the changed RTL (part of `make test`) |

`make flow` of the changed RTL from scratch, which would be the next base spin, is not part of this release and has no target.

Known limits of release 1.4:

* The sign-off is open on the mutation check's draw over all modules, under a 'tool:' row: the proof of the equivalent mutant 32 runs out of its fixed CPU limit whenever other runs share the machine, the sign-off's own ones included. No bench can catch a mutant that no port shows, and the project has no proof of its own; *Testbench of the flagger*, section Mutants that no run catches, gives the argument. The same row stands for release 1.3's configuration, whose mutant 31 is the same.
* The change routes the whole block again, because routing only the changed nets on the release 1.3 database left thousands of faults at the used clusters (run r22). The whole route draws six far nets over the antenna ratio, which the lift round and one neighbour round mend; a later change on another base may meet a fault that lifting cannot reach (a run on Metal4 or Metal5), and no diode can be added on metal alone.
* Every used cluster loses its free spare flop: after the change, 317 registers lie farther than 150 um from a free spare flop (the farthest 258.1 um). The next base spin should place a second flop in the clusters near the configuration unit and the status bank, where the change took five of its six flops.
* The known limits of release 1.3 below still hold, but for the scan chains: every used spare flop is linked into a chain.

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

A change to a released block is made against that release's routed database, here release 1.3's, with spare cells only:

1. Check out the release's commit and build it (`make flow`), or keep the build of its release run.
2. Write a patch in `flow/changes/` (the rehearsal's `flow/changes/rehearsal.patch` is the template; the format and the stage's rules are in *Metal-only change*). Each line is `net NAME`, `connect INST PIN NET` or `disconnect INST PIN`. Pick spares near the change from `build/handoff/spares.csv`; a spare flop takes its clock from the leaf of the register beside it, and every added load must keep its net within the fanout limit of 8.
3. `make metal-change PATCH=flow/changes/NAME.patch` applies the patch to `build/flow/results/ihp-sg13g2/sk_flagger/base/6_final.odb`, places and moves nothing, reroutes the changed nets, routes a net with an antenna fault again instead of adding a diode (up to three times, then it fails), and writes the final database, GDS and views of the variant `metal_change` (views in `build/metal_change/handoff/`).
4. `make signoff-metal-change` runs the whole sign-off with `signoff/metal_change.toml`, whose `[frozen]` section holds the release's base layers, placement, pins and outline. Only SIGNOFF PASS lets the change go to the metal masks.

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
| `eco/` | the replacement-off change: the RTL patch, the layout patch on release 1.3's database, its design file and make targets |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in slang front end, OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, GNU patch, and Python 3 with NumPy and pytest. `.ci/run` installs what is missing from Debian and PyPI.

## Commands

| Command | What it does |
| --- | --- |
| `make test` | the test command of CI: model self-checks, bench cases, `signoff run --only lock,design,bench,coverage,mutants` on release 1.3's RTL and on the changed RTL, the bench at NUM_SCALES 3 and 4, the flow through detailed placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make cases` | bench vectors from the model |
| `make scales` | the bench at three and four scales |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | flow stages, each saving its database in `build/flow/` and rerun only when its inputs' content changes; `eco` repairs capacitance, setup and hold on the routed database with extracted wires |
| `make flow` | every stage and the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC by mode) in `build/handoff/` |
| `make signoff` | release 1.4: the base (`make flow`), the changed RTL's netlist (`make eco-synth`), the change on the base's final database (`make eco-change`), its sign-off with `signoff/replace_off.toml` and every own check on it (`make eco-checks`); `RECORD=1` records the run in `runs/` |
| `make signoff-base` | release 1.3's sign-off and own checks on the base alone |
| `make eco-rtl`, `make eco-synth` | the changed RTL in `build/eco/replace_off/rtl` and its netlist, the reference of the change |
| `make eco-change` | the change on the base's final database; GDS and views in `build/replace_off/handoff/` with `spares.csv` and `changed_layers.csv` (the masks to make again) |
| `make eco-signoff`, `make eco-checks`, `make eco-paths` | the change's sign-off, the own checks on the change, and the worst slack through each net of the patch |
| `make eco-bench` | the change's bench, coverage and mutants on the changed RTL (part of `make test`) |
| `make check-base-layers CHANGED_GDS=...` | every GDS layer other than metal and via against the base's, and the metal and via layers changed with their areas |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-spares` | reports the spare cells of the final database by kind and cluster, their share, every register's distance to a free spare flop, the ties of every spare input, and that no spare is on a chain or a clock net or left movable |
| `make metal-change PATCH=...`, `make signoff-metal-change` | a metal-only change on the final database with spare cells, and its sign-off with `[frozen]` (see Metal-only changes) |
| `make power-groups` | power at typical on the workload by group (clock network, registers, macros, other buffers, other logic) from the final database and the sign-off run's parasitics and activity, with the sign-off total beside it; `POWER_DATABASE` takes a stage's database with the placement estimate |

`build/` may be a link to a folder elsewhere; nothing in it is committed.
