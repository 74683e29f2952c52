# Crumhorn-TMU

Crumhorn-TMU is the cross-domain period synchronizer of a tester timing ASIC.
It takes period vectors for eight time domains from the pattern sequencer, turns each vector into timed edge markers, keeps them in one SRAM queue per domain and releases them on one common timeline.
A merge-compare tree orders the edges due in each cycle by fraction, merges coincident edges by domain priority and drives up to four edges per cycle to the pin electronics, while a realignment unit restarts chosen domains on a common timestamp when the compare logic reports a match.
The block is one flat level, `crumhorn_tmu`, in IHP SG13G2 with sixteen two-port 256x32 SRAMs, built for a 140 MHz core clock, with a 160 MHz grade on the same outline, pins and macros (release 2.0).
Release 1.3 added spare cells for metal-only fixes, an `IDCODE` version that metal can step, and decoupling capacitance, and the latest 140 MHz release, 1.4, is the first metal-only revision of release 1.3: an event that names no domain no longer restarts anything.

![routed block](runs/routed.png)

The picture shows the routed block of run final-1 (release 1.0; releases 1.1 and 1.2 look the same at this scale, without the fill): the two macro columns with their pin channels, the logic in the centre, the vector pins on the north edge, the match pins on the west, the edge pins on the east, and the three 30 um TopMetal1 trunks of the power grid at one, three and five sixths of the width.
The 160 MHz grade's routed block is in `runs/grade_160_routed.png`, release 1.3's, beside a map of its spare clusters and decap, in `runs/release_1_3_routed.png`, and release 1.4's new wires over release 1.3's layout in `runs/release_1_4_changed_wires.png`.

## Releases

| release | commit | what it is | sign-off |
|---|---|---|---|
| 1.0 | `a5565e8` | the block as built from the frozen RTL, scripts and constraints | `make release` in a fresh clone of that commit (now `make release-1.0`): SIGNOFF PASS under the release bars, 30 passed, nothing pending (`runs/release_1.rst`) |
| 1.1 | `5ad1a11` | ECO 1 on release 1.0's routed database: `IDCODE` 0x2C7A5001, hold slack of at least +0.050 ns at every endpoint of the fast corner, 91 cells added and none moved | `make release` in a fresh clone (now `make release-1.1`): release 1.0 rebuilt to its recorded hashes, then SIGNOFF PASS of the ECO under the release bars, 31 passed with lock and record, nothing pending, every own check passing (run release-1.1, `runs/eco_1.rst`) |
| 1.2 | `df86575` | ECO 2 on release 1.1's routed database: the block's own fill, wider plain fillers, metal fill on Metal1 to TopMetal1 and Activ and GatPoly fill, every density window and global figure within the kit's limits; no cell added or moved | `make release` in a fresh clone (now `make release-1.2`): releases 1.0 and 1.1 rebuilt to their recorded hashes, then SIGNOFF OPEN of the ECO with the density rules, 30 passed with lock and record, only TM2.c open (pending), every own check passing (run release-1.2, `runs/eco_2.rst`) |
| 2.0 | `60e8b2a` | the 160 MHz grade: release 1.2's sources with `IDCODE` 0x3C7A5001, built from synthesis to the filled GDS at 6.25 ns with release 1.2's outline, pins, macro places and grid | `make release` in a fresh clone: releases 1.0, 1.1 and 1.2 rebuilt to their recorded hashes, then SIGNOFF OPEN of the grade, 29 passed, only TM2.c open (pending), every own check passing (run release-2.0, `runs/grade_160.rst`) |
| 1.3 | `c7a0637` | release 1.2's sources with `IDCODE` 0x4C7A5001 from revision cells that metal can step, built from synthesis to the filled GDS with release 1.2's outline, pins, macro places and grid, 624 spare cells in 104 clusters and 0.917 nF of decap | `make release` in a fresh clone: releases 1.0, 1.1, 1.2 and 2.0 rebuilt to their recorded hashes, then SIGNOFF OPEN of release 1.3, 29 passed, only TM2.c open (pending), every own check passing (run release-1.3, `runs/release_1_3.rst`) |
| 1.4 | `bfcee43` | the first metal-only revision of release 1.3: an event that names no domain gives no `match_restart` and keeps `match_timestamp`, `IDCODE` 0x5C7A5001 by the revision cells, made with ten spare cells on Via1, Metal2, Via2 and Metal3; no cell added, removed or moved | `make release` in a fresh clone: releases 1.0, 1.1, 1.2, 2.0 and 1.3 rebuilt to their recorded hashes, then SIGNOFF OPEN of release 1.4, 29 passed, only TM2.c open (pending), every own check passing (run release-1.4, `runs/release_1_4.rst`) |

Releases 1.2, 2.0, 1.3 and 1.4 are not signed off in the sense of SIGNOFF PASS: the kit's density deck judges the global minimum of TopMetal2 (TM2.c) on the block, and TopMetal2 belongs to the chip, so the block draws nothing there.
The sign-off has no setting that leaves a layer to the chip, so that one item stands in `signoff/pending` as a fault of the command, and `make chip-layers` stands in for it: it finds no shape on any TopMetal2 or TopVia2 layer of the block's GDS, and `make chip-layers-bad` shows it failing on a copy with one TopMetal2 box.
The releases' sign-off therefore runs without `--release`, whose bars allow nothing open.

The ECOs keep the frozen files as they are.
ECO 1's RTL and bench changes are the patches in `eco/`, applied to a copy in `build/eco1/source`, and its layout scripts are `flow/eco_*.tcl`.
ECO 2 changes no RTL and fills release 1.1's database with `flow/eco2_fill.tcl` and its stream with `scripts/front_fill.py`.
Each has its sign-off configuration (`signoff/crumhorn_tmu_eco1.toml`, `signoff/crumhorn_tmu_eco2.toml`), with the same locked limits, a `[frozen]` table against the layout it starts from and its own goals.
The 160 MHz grade keeps the frozen files too: its RTL and bench changes are the patches in `eco/grade_160/`, applied after ECO 1's to a copy in `build/grade_160/source`, its constraints are in `constraints/grade_160/`, its settings in `flow/grade_160.tcl`, its bench cases in `tests/cases/grade_160/`, and its sign-off configuration `signoff/crumhorn_tmu_160.toml` includes the grade's own locked limits and holds the ports, pins, pin order and outline of release 1.2.
Release 1.3 keeps them too: its RTL and bench changes are the patches in `eco/release_1.3/`, applied after ECO 1's to a copy in `build/release_1.3/source`, its settings are `flow/release_1.3.tcl`, and its sign-off configuration `signoff/crumhorn_tmu_r13.toml` includes the block's locked limits, sets the density rules and holds release 1.2's ports, pins, pin order and outline.
Release 1.4 keeps them too: its RTL and bench changes are the patches in `eco/release_1.4/`, applied after release 1.3's to a copy in `build/release_1.4/source`, its netlist patch is `eco/release_1.4/netlist_patch.tsv`, its layout stages `flow/r14_*.tcl` work on release 1.3's routed, filled database, and its sign-off configuration `signoff/crumhorn_tmu_r14.toml` holds release 1.3's placement, base layers and Via3 to TopMetal1.
Release 2.0 has no spares, revision cells or decap yet.
Its netlist was synthesized without the port budgets (see What is closed and what is open), and its rebuild keeps that netlist so that it meets its recorded hashes.

## Targets

The targets table gives run release-1.4, the sign-off of release 1.4 from a clean checkout, with its own checks on the revised layout (`runs/release_1_4.rst`, which sets every figure against release 1.3's).
The sign-off's extraction does not see the fill, so the timing rows also give the bound with the fill held at ground (`make r14-fill-bound`).
Release 1.4 keeps release 1.3's own targets (setup at least +0.47 ns in func and mbist at the sign-off and +0.40 ns with the fill's bound, hold at least +0.050 ns, every register within 150 um of an unused spare flip-flop, the worse of the two extractions for insertion and skew) and adds those of a metal-only revision: no cell added, removed or moved, the base layers and Via3 to TopMetal1 unchanged, and the equivalence proof against the patched RTL's netlist.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.21 ns uncertainty, every mode | 7.142 ns, and +0.47 ns in func and mbist | setup WNS +0.658 ns in func and mbist, +1.645 ns in shift, TNS 0; with the fill grounded +0.613 ns and +1.503 ns (release 1.3: +0.615 ns and +1.503 ns) | sign-off slack and goals; `make r14-fill-bound` |
| hold, fast corner, 50 ps uncertainty, every mode | +0.050 ns | +0.081 ns, and +0.087 ns with the fill grounded | sign-off slack and goals; `make r14-fill-bound` |
| clock insertion delay | at most 3.0 ns | 2.150 ns slow, 1.383 ns typical, 0.951 ns fast with the sign-off's parasitics (2.054, 1.325 and 0.904 ns with the flow's extraction) | `make clock-tree-signoff` and `make clock-tree` on the filled layout |
| clock skew, every register and macro clock pin | at most 0.6 ns | 0.419 ns slow, 0.282 ns typical, 0.199 ns fast with the sign-off's parasitics (0.398, 0.262 and 0.183 ns with the flow's extraction) | `make clock-tree-signoff` and `make clock-tree` |
| throughput, eight domains at the minimum period | 4 edges per cycle | 4.00 | bench `+test=sustained` |
| latency of a due marker | at most 8 cycles | 6 | bench `+test=directed` |
| restart after a match event | at most 4 cycles | 4; reset inside the restart cancels it (`+test=reset_restart`); an event without a domain restarts nothing (`+test=empty_events`) | bench `+test=directed`, `+test=reset_restart` and `+test=empty_events` |
| static IR drop at the virus's own power, spares' and decap's leakage included | 1.6% (19.2 mV) | 1.03% (12.33 mV) on VDD, 0.61% (7.36 mV) on VSS | sign-off ir; `make ir-maps` |
| power, virus above sustained | virus higher | 128.9 mW against 118.2 mW at the typical corner over full traffic (107.8 against 98.3 slow, 161.3 against 148.1 fast); 121.3 mW for the whole virus run in the sign-off; the spares and decap add 20.6 uW of leakage at the typical corner (release 1.3's decap report) | `make power`, sign-off power |
| cells | about 32,000 (ceiling 64,000) | release 1.3's cells in release 1.3's places: 44,399 placed without fill and decap, 26,626 decap cells, 624 spares (10 used) and 208 of their tie cells; the patched RTL resynthesizes to 31,788 standard cells, 30,226 without buffers and ties | sign-off size, placement and frozen; `make spare-check` |
| spare cells | every register within 150 um of an unused spare flip-flop | 140.2 um at most, median 64.2 um, 104 clusters, no spare flip-flop used; 614 spares left | `make spare-check`, `make spare-check-bad` |
| `IDCODE` | 0x5C7A5001 by the revision cells | 0x5C7A5001, checked by the bench on the RTL and both netlists | sign-off bench and gatesim |
| metal-only revision | no cell added, removed or moved; base layers and Via3 to TopMetal1 unchanged | 0 added, removed, resized or moved; 51 nets rerouted on Metal2 and Metal3; new masks Via1, Metal2, Via2 and Metal3 only, every other mask and the Activ and GatPoly fill unchanged | sign-off frozen; `make r14-mask-report` |
| paths through the patch | reported at both corners, wire against 150 um | setup +2.987 ns at the slow corner, hold +0.403 ns at the fast corner at worst; 8 of its 21 nets longer than 150 um, the longest 396.6 um | `make r14-paths` |
| utilization at the start of placement | 53% | 53.01% (56.7% on the routed block) | `make check-floorplan`, sign-off placement |
| outline, pins, macros | those of release 1.3 | die 2536.32 x 1693.44 um, every pin and the pin order of release 1.3, every SRAM at its release 1.2 and 1.3 place and orientation | sign-off frozen; `make check-floorplan` with release 1.2's macros; `make handoff-1.4` |
| layer density, the kit's rules in the block's own windows | every window and global figure within the kit's limits | within on Activ to TopMetal1: lowest windows Activ 31.14%, Metal1 to Metal5 38.54%, 25.79%, 28.60%, 27.60%, 35.21%; global Activ 36.21%, GatPoly 24.70%, TopMetal1 30.97%; TopMetal2 is empty, as it is the chip's (TM2.c pending) | sign-off drc with the density deck; `make density` |
| routing, DRC and LVS | no violation | 0 router violations, 0 antenna faults, 0 DRC violations with the kit's main rules, LVS clean with the spares and decap; with the kit's extra and density rules 0 but TM2.c, pending (`runs/signoff_drc_extra_r14.txt`) | sign-off; `make drc-extra-1.4` |
| equivalence | the netlists equal to the RTL | the revised layout's netlist proved equal to the patched RTL's resynthesized netlist, and compared with the patched RTL | sign-off equiv and rtl |
| coverage | 90% of lines and branches | 99.65% and 99.13% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the survivor is proved equivalent (`make mutant-proof`) | sign-off mutants |

The cell counts are those of the sign-off: `synth_cells` counts every standard cell of the synthesized netlist and `logic_cells` the same without buffers and tie cells, both without the 16 macros.
The synthesis script's own `counts.tsv` counts the macros too (31,838 and 30,348 for release 1.3's netlist, 31,785 and 30,249 for release 1.2's).
The depth trial's 31,731 cells at `HEAD_DEPTH` 1 (`runs/head_depth.rst`) are that script's count on the RTL of its time, before the later RTL changes, and the figures of run full-2 (31,788 and 30,324) belong to the RTL before the SRAM wrapper change.
`HEAD_DEPTH` is 1, the depth whose cell count lies nearest the planned 32,000.
The block is one flat level, so flat timing across a hierarchy does not apply.

## Targets of the 160 MHz grade

The table gives run release-2.0, the sign-off of release 2.0 from a clean checkout, with its own checks on the filled layout (`runs/grade_160.rst`).
Every target of the block holds for the grade, at a core clock of 6.25 ns, and the grade adds its own: setup at least +0.10 ns in func and mbist at the sign-off and at least 0 with the fill's bound, hold at least +0.050 ns.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.21 ns uncertainty | 6.25 ns, +0.10 ns in func and mbist | setup WNS +0.258 ns in func and mbist, +1.255 ns in shift, TNS 0 | sign-off slack and goals |
| setup with the fill grounded | at least 0 in every mode | +0.040 ns in func and mbist, +1.118 ns in shift | `make grade-fill-bound` |
| hold, fast corner, every mode | +0.050 ns | +0.076 ns, and +0.084 ns with the fill grounded | sign-off slack and goals; `make grade-fill-bound` |
| clock insertion delay | at most 3.0 ns | 1.963 ns slow, 1.270 ns typical, 0.865 ns fast | `make clock-tree` on the filled layout |
| clock skew, every register and macro clock pin | at most 0.6 ns | 0.594 ns slow with the sign-off's parasitics (0.570 ns with the flow's extraction), 0.379 ns typical, 0.264 ns fast | `make clock-tree` on the filled layout, and with the sign-off's parasitics; design review R23 |
| throughput, latency, restart | 4 edges per cycle, at most 8 cycles, at most 4 cycles | 4.00, 6, 4 | bench at 6.25 ns |
| static IR drop at the virus's own power | 1.6% (19.2 mV) | 0.96% (11.46 mV) on VDD, 0.83% (9.95 mV) on VSS | sign-off ir; `make ir-maps` |
| power, virus above sustained | virus higher | 147.9 mW against 135.6 mW at the typical corner over full traffic; 139.0 mW for the whole virus run in the sign-off | `make power` and sign-off power |
| cells | about 32,000 (ceiling 64,000) | 32,389 synthesized, 31,043 without buffers and ties, 43,856 placed | sign-off size and placement |
| outline, pins, macros | those of release 1.2 | die 2536.32 x 1693.44 um, every pin and the pin order of release 1.2, every SRAM at its release 1.2 place and orientation | sign-off frozen; `make check-floorplan` with release 1.2's macros; `make handoff-2.0` |
| layer density | every window and global figure within the kit's limits | within on Activ to TopMetal1: lowest windows Activ 29.90%, Metal1 to Metal5 39.15%, 26.52%, 29.23%, 28.32%, 35.76%; global Activ 35.22% | sign-off drc with the density deck; `make density` |
| DRC and LVS | no violation | 0 with the kit's main rules, 0 with its extra and density rules but TM2.c (pending), LVS clean | sign-off; `make drc-extra-2.0` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.65% and 99.13%; 30 of 30, 20 of 20 | sign-off coverage and mutants |

## RTL freeze

The RTL was frozen at commit `038d2c1`, when the outline joined the limits.
One change followed, `e6e90cd`, which ties the write port's `A_WEN` and the read port's `B_REN` of each SRAM high, because power analysis counted each access at about half its energy with them driven (`runs/sram_power.rst`).
It left the outline unchanged and the bench, coverage and mutants passing.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/specification.rst`), the review table (`doc/design_review.rst`, R1 to R22), the reference model, the RTL, the self-checking bench with ten runs on the RTL and on both netlists, coverage and mutants, the constraints of the three modes, synthesis, the fixed outline, scan insertion and stitching, port registers beside their pins, the clock tree, the test-mode reset tree, the final power grid with the IR maps before and after it (`runs/grid.rst`), routing and GDS, the power of both workloads at three corners (`runs/power.rst`), the hand-off views with their read-back (`make handoff`), the integration notes (`doc/integration.rst`), and the own checks (clock tree, scan shift with the TAP in reset, four-state reset, power, IR maps, floorplan and port distances, constraint reader, hand-off views).

Closed in release 1.1: ECO 1 with its own sign-off, the hold margin at the SRAM inputs (`runs/eco_1_hold.rst`), the layer density of the released GDS and where the chip may fill (`doc/integration.rst`, `runs/density.rst`), and the check of each target's needs.

Closed in release 1.2: ECO 2, the block's own fill, with every density window and global figure of Activ to TopMetal1 within the kit's limits, the fill's timing bound and the kit's extra DRC rules on the filled layout (`runs/eco_2.rst`).

Closed in release 1.3: spare cells in 104 clusters over every register, the revision cells of `IDCODE` (0x4C7A5001), decap by the virus's power per region with its report, the trunk nets' wider fill keep-out, a bench case with reset inside the restart, and a review of these additions (`doc/design_review.rst`, R25 to R29), with the record `runs/release_1_3.rst`.

Closed in release 1.4: the first metal-only revision with the spares (an event without a domain restarts nothing, `IDCODE` 0x5C7A5001), its cone comparison, netlist patch and spare mapping, the held layers and the mask report (four new masks), the paths through the patch, the bench's new case and checks with the model's option, the clock leaf of every spare flip-flop (R27), the cause of release 1.3's higher VDD drop (the IR analysis of the decap cells' supply pins on a rail fed from one end, `make ir-compare`), the stop on constraint files that a tool cannot read, and a review of the revision (`doc/design_review.rst`, R30 to R32), with the record `runs/release_1_4.rst`.

Closed in release 2.0: the 160 MHz grade at 6.25 ns with every target kept (`runs/grade_160.rst`), its views and integration notes, `IDCODE` 0x3C7A5001, and the control mutant of `tmu_mbist` that survived since release 1.0, now settled as equivalent by the sign-off and proved so by `make mutant-proof`.

Open: the global density of TopMetal2 (TM2.c) on the block, which is the chip's layer (`signoff/pending`, a fault of the command, tried again with release 1.4, with `make chip-layers` in its place); releases 1.2, 2.0, 1.3 and 1.4 are therefore SIGNOFF OPEN, not SIGNOFF PASS. Release 2.0 has no spares, revision cells or decap yet. Its synthesis could not read the port budgets, which lie outside the grade's folder, so the logic of its 847 vector, edge, status and match port bits was built for area, although its layout and sign-off met the budgets. Synthesis now reads them and stops on any constraint file that it cannot read, and the grade's next release takes the fix (190 cells more at synthesis). In release 1.3, 189 of the 338 regions stay below the decap goal of nine times the virus's switched capacitance (3.3 times over the whole logic region), because the hottest regions have little free room, and no dynamic IR analysis was run. Release 1.4's patch runs about 1 mm from the centre to the west strip, so eight of its nets exceed the 150 um on which the spare spread was planned, with +2.987 ns of setup slack left; seven clusters' spare flip-flops lie 150 um to 289 um from their nearest eligible clock leaf. The reported VDD drop of releases 1.3 and 1.4 (12.33 mV) stays above release 1.2's through the decap on one rail fed from one end; the Metal2 straps that could lower it were not tried. The grade's margins are thin in two places: its skew is 0.594 ns against 0.6 ns with the sign-off's parasitics (0.570 ns with the flow's extraction, `doc/design_review.rst` R23), and its setup with the fill grounded is +0.040 ns. Its match inputs keep 65% of the shorter period, as its limits give them (R24). The hand-off views have not been used by a chip-level run, and no density check has run on a chip with the block in it. The fill's timing bound rests on the layout tool's own extraction of grounded fill. The SRAMs are black boxes to DRC and LVS.

## Building

The tools that the project needs are the sign-off command `signoff`, which judges every result, the team's synthesis, layout, simulation and equivalence tools (versions and the step that each one runs are in [tools/README.rst](tools/README.rst)), OpenROAD for pictures, the power analysis and one side of the constraint reader check, KLayout for the GDS merge and the GDS read-back, Verilator, which `signoff` uses for the bench, Yosys and git, which `signoff` also runs, and Python 3.11 or later with the packages of `requirements.txt`.
The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the flow's platform from `$FLOW_HOME/platforms/ihp-sg13g2`.

Install the Python packages with `python3 -m pip install -r requirements.txt`, put the programs above on `PATH` and set `PDK_ROOT` and `FLOW_HOME`.
Before its first stage, each target checks what it needs (`scripts/check_needs.py`, with the needs declared at the top of the `Makefile`) and stops at once, naming what is missing and how to install it; `NEEDS_CHECK=0` skips the check.
`build/` holds every result and is never committed.

| command | result |
|---|---|
| `make ci` | the test command of continuous integration: sign-off of lock, design, bench, coverage and mutants, ECO 2's configuration and fill rules, the lock, design and bench of the grade and of release 1.3, the flow through global placement and scan stitch with its checks, the constraint reader checks, the equivalence proof, the early sign-off run, the model tests and `make needs-bad`, the check of needs failing on a missing program and module |
| `make bench` | every bench run on the RTL in the simulator |
| `make synth`, `make synth-depths` | the netlist, and the trial at depths 1 to 3 |
| `make place` | floorplan, scan swap, power grid and global placement with the port regions |
| `make check-floorplan`, `make check-floorplan-bad` | the placed design against the floorplan, port and scan targets, and a moved register that must fail |
| `make sdc-check` | the constraint reader in the router and in OpenROAD, with a misnamed port that must fail |
| `make sdc-read-bad` | a copy of the constraints without `budgets.sdc`, which synthesis, the floorplan stage and `scripts/read_sdc.tcl` must each refuse |
| `make equiv` | the placed netlist proved equal to the RTL |
| `make early` | `signoff run --early` on the placed DEF, every mode and corner |
| `make finish` | scan stitch, clock tree, routing, fill, DEF, netlist and GDS |
| `make signoff` | release 1.0 to GDS with every own check, the first grid's IR map and its whole sign-off with `--record`, then ECO 1, ECO 2, the 160 MHz grade, release 1.3 and release 1.4, each with its own checks and sign-off with `--record` |
| `make release` | release 1.4: releases 1.0, 1.1, 1.2, 2.0 and 1.3 rebuilt and held to their recorded hashes, the metal-only revision on release 1.3's layout, its own checks, its sign-off with `--record`, the fill's timing bound, the paths through the patch, the mask report, the spares' clock leaves, its views and its picture, and the hashes of its DEF and GDS in `build/release_1.4/release_1.4.sha256` |
| `make release-1.3`, `make release-1.4-hashes` | release 1.3 as released, and the check of release 1.4 against `eco/release_1.4.sha256` |
| `make r14-layout`, `make r14-checks`, `make r14-signoff`, `make r14-fill-bound`, `make r14-paths` | release 1.4's revision in `build/release_1.4` (patch check and spare mapping, pins moved, touched nets routed and spliced, fill cleared, GDS), its own checks (with the bench cases of release 1.4, `r14-bench-bad`, `r14-empty-events-bad`, `r14-start-bad`, `r14-spares-bad` and the mask report), its sign-off, its fill bound and the paths through its patch |
| `make handoff-1.4`, `make r14-mask-report`, `make r14-picture`, `make drc-extra-1.4` | the views of release 1.4 with its abstract compared with release 1.3's, its masks against release 1.3's with `mask-report-bad`, the picture of its new wires, and the kit's extra DRC rules on it |
| `make spare-leaves`, `make spare-leaves-bad`, `make ir-compare`, `make ir-compare-bad` | the clock leaf that each spare flip-flop would take with its arrivals before and after, and release 1.3's VDD drop and current around its worst point against release 1.2's, each with its failing case |
| `make release-2.0`, `make release-1.3-hashes` | release 2.0 as released, and the check of release 1.3 against `eco/release_1.3.sha256` |
| `make r13-fill`, `make r13-checks`, `make r13-signoff`, `make r13-fill-bound`, `make r13-decap-report` | release 1.3 to the filled GDS in `build/release_1.3`, its own checks (with the spare check, release 1.2's macro places and `r13-macro-places-bad`), its sign-off, its fill bound and its decap report |
| `make handoff-1.3`, `make r13-picture` | the views of release 1.3, each read back, with its abstract compared with release 1.2's, and its picture beside the map of spares and decap |
| `make spare-check`, `make spare-check-bad`, `make decap-capacitance`, `make virus-regions` | the spares' spread and the check failing without a cluster, the decap capacitance measured on the kit's netlist, the virus's power by region from release 1.2's sign-off |
| `make release-1.2`, `make release-1.2-hashes`, `make release-2.0-hashes` | release 1.2 as released, and the checks of releases 1.2 and 2.0 against `eco/release_1.2.sha256` and `eco/release_2.0.sha256` |
| `make grade-fill`, `make grade-checks`, `make grade-signoff`, `make grade-fill-bound` | the grade to the filled GDS in `build/grade_160`, its own checks (with release 1.2's macro places and `grade-macro-places-bad`), its sign-off and its fill bound, all on release 2.0's netlist, which was synthesized without the port budgets. `GRADE_AS_RELEASED=` synthesizes the grade with them |
| `make handoff-2.0` | the views of release 2.0, each read back, and its abstract compared with release 1.2's |
| `make chip-layers`, `make chip-layers-bad` | no shape on TopMetal2 or TopVia2 in the block's GDS, in place of TM2.c |
| `make mutant-proof`, `make mutant-proof-bad` | the surviving mutant of `tmu_mbist` proved equal to the RTL, and a real fault of the same register refuted |
| `make release-1.1`, `make release-1.1-hashes` | release 1.1 as released, and the check of its DEF and GDS against `eco/release_1.1.sha256` |
| `make signoff-1.0`, `make release-1.0`, `make release-1.0-hashes` | release 1.0 alone, and the check of its DEF and GDS against `eco/release_1.0.sha256` |
| `make eco`, `make eco-checks`, `make eco-signoff` | ECO 1 to GDS in `build/eco1`, the own checks on its layout (with `eco-start-bad` and `eco-cones-bad`), its sign-off |
| `make eco2`, `make eco2-checks`, `make eco2-signoff` | ECO 2 to the filled GDS in `build/eco2`, the own checks on its layout (with `eco2-start-bad`, `eco2-rules-bad`, `eco2-front-fill-bad` and `window-content-bad`), its sign-off and `make fill-bound` |
| `make fill-bound`, `make fill-bound-bad` | setup and hold of every mode with the fill held at ground, against the ECO's targets |
| `make window-content` | what fills each density window of release 1.1, and a picture of its lowest window |
| `make hold-paths`, `make hold-compare` | hold paths taken apart into clock, data and library components, at global route, after routing and at sign-off |
| `make density`, `make density-bad` | each layer's density of the final GDS against the kit's density rules |
| `make drc-extra`, `make drc-extra-1.0`, `make drc-extra-2.0`, `make drc-extra-1.3` | the kit's extra DRC rules, with the density rules, on release 1.2's filled layout, on release 1.0's, on release 2.0's and on release 1.3's |
| `make handoff`, `make handoff-bad` | the views of release 1.2 (`make handoff-1.1` for release 1.1, `make handoff-views` for release 1.0): GDS with fill, LEF, Liberty and SPEF of each corner, SDC of each mode and both netlists, each read back |
| `make clock-tree`, `make scan-shift`, `make xcheck`, `make power`, `make ir-maps`, `make ir-first` | the own checks, each with a `-bad` target that shows it failing where it has one |
| `make picture`, `make routed-picture` | pictures of the placed and the routed block |

A stage is rebuilt when the content of its inputs changes, and the layout repeats exactly at the pinned thread count.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking top-level testbench and the benches of the own checks |
| `model/` | the cycle-accurate reference model |
| `tests/` | model tests, and in `tests/cases/` the generated bench cases with their generator and the project's bad inputs |
| `constraints/` | SDC of the modes `func`, `shift` and `mbist`, and in `grade_160/` those of the 160 MHz grade |
| `flow/` | the layout stages and their settings |
| `scripts/` | the own checks, the analysis scripts and the pictures |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the run table, the record of each deciding run, pictures and the recorded sign-off figures |
| `tools/` | everything that names the team's tools |
