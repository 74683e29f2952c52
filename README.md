# Crumhorn-TMU

Crumhorn-TMU is the cross-domain period synchronizer of a tester timing ASIC.
It takes period vectors for eight time domains from the pattern sequencer, turns them into timed edge markers, keeps the markers in one SRAM queue per domain and releases them on one common timeline.
A merge-compare tree orders the edges due in each cycle by fraction, merges coincident edges by domain priority and drives up to four edges per cycle to the pin electronics.
A realignment unit restarts the chosen domains on a common timestamp when the compare logic reports a match.
The block is one flat level, `crumhorn_tmu`, in IHP SG13G2 with sixteen two-port 256x32 SRAMs.
It is built in two grades: 140 MHz (releases 1.x) and 160 MHz (releases 2.x). Releases 1.0 to 1.4 and 2.0 to 2.2 share one outline with the same pins and macro places, and release 1.5 puts release 2.2's function at 140 MHz on an outline 17.3% smaller.

![routed block of release 1.5](runs/release_1_5_routed.png)

The picture shows release 1.5, the smaller 140 MHz block, drawn from the final DEF of run release-1.5 by the script of `make routed-picture` and reduced to 64 colours (the command is in the release notes, section Release 1.5).
The two macro columns stand left and right with their pin channels, the logic fills the centre, and the three 30 um TopMetal1 trunks of the power grid run at one, three and five sixths of the width.
The vector pins are on the north edge, the match pins on the west and the edge pins on the east.

## Targets

The table sets the latest releases side by side: release 1.4 in the 140 MHz block's first outline, release 1.5 in its smaller one, and release 2.2 at 160 MHz.
Every figure of release 1.4 comes from run release-1.4 (`make release` in a fresh clone), every figure of release 1.5 from run release-1.5, and every figure of release 2.2 from run release-2.2.
Setup is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.21 ns uncertainty, and hold at the fast corner with 50 ps.
TNS is 0 in every mode and corner of all three releases.
The sign-off's extraction does not see the metal fill, so the timing rows also give the bound with the fill held at ground.
Each release's full table, with the figures of earlier releases, is in the [release notes](doc/release_notes.rst).

| target | limit | release 1.4, 140 MHz | release 1.5, 140 MHz | release 2.2, 160 MHz | measured by |
|---|---|---|---|---|---|
| outline | a 3:2 rectangle, to within 0.5%; at most 3,650,000 um² (1.5) | 2536.32 um by 1693.44 um, 4,295,106 um², 53% starting utilization | 2307.84 um by 1538.46 um, 3,550,520 um² (17.3% smaller), ratio 1.5001, 64.2% starting utilization (pending against the requirements' 53%) | release 1.4's | sign-off goals; `make check-floorplan` |
| setup WNS, func and mbist | 7.142 ns or 6.25 ns period, and the grade's own goal | +0.658 ns (goal +0.47 ns), +0.613 ns with the fill grounded (goal +0.40 ns) | +0.579 ns (goal +0.47 ns), +0.530 ns with the fill grounded (goal +0.40 ns) | +0.180 ns (goal +0.10 ns), +0.076 ns with the fill grounded (goal +0.05 ns) | sign-off slack; fill bound (`make r14-fill-bound`, `make r22-fill-bound`) |
| setup WNS, shift | met | +1.645 ns, +1.503 ns with the fill grounded | +1.702 ns, +1.681 ns with the fill grounded | +1.163 ns, +1.027 ns with the fill grounded | sign-off slack; fill bound |
| hold WNS, every mode | +0.050 ns | +0.081 ns, +0.087 ns with the fill grounded | +0.082 ns, +0.083 ns with the fill grounded | +0.082 ns, +0.085 ns with the fill grounded | sign-off slack; fill bound |
| clock insertion, slow / typical / fast | at most 3.0 ns | 2.150 / 1.383 / 0.951 ns with the sign-off's parasitics, 2.054 / 1.325 / 0.904 ns with the flow's extraction | 2.114 / 1.359 / 0.935 ns with the sign-off's parasitics, 2.026 / 1.303 / 0.883 ns with the flow's extraction | 2.210 / 1.427 / 0.975 ns with the sign-off's parasitics, 2.109 / 1.360 / 0.921 ns with the flow's extraction | `make clock-tree-signoff`, `make clock-tree` |
| clock skew, slow / typical / fast | 0.6 ns (1.4, 1.5), 0.55 ns (2.2) | 0.419 / 0.282 / 0.199 ns with the sign-off's parasitics, 0.398 / 0.262 / 0.183 ns with the flow's extraction | 0.362 / 0.241 / 0.169 ns with the sign-off's parasitics, 0.337 / 0.220 / 0.144 ns with the flow's extraction | 0.368 / 0.255 / 0.171 ns with the sign-off's parasitics, 0.325 / 0.217 / 0.139 ns with the flow's extraction | as above |
| throughput, eight domains at the minimum period | 4 edges per cycle | 4.00 | 4.00 | 4.00 | bench `+test=sustained` |
| latency of a due marker, restart after a match | at most 8 and 4 cycles | 6 and 4 | 6 and 4 | 6 and 4 | bench `+test=directed` |
| power, sustained and virus, typical corner | sustained at most 130.0 mW (2.2), virus above sustained | 118.2 mW and 128.9 mW; 121.3 mW for the whole virus run in the sign-off | 110.5 mW (91.8 mW slow, 138.6 mW fast) and 121.6 mW (101.7 mW slow, 152.3 mW fast); 113.5 mW in the sign-off | 126.7 mW (105.2 mW slow, 158.9 mW fast) and 139.5 mW (116.6 mW slow, 174.6 mW fast); 130.1 mW in the sign-off; release 2.1 drew 136.9 mW | `make power`, `make r22-power`; sign-off power |
| static IR drop at the virus's power | 1.6% (19.2 mV) per rail | VDD 1.03% (12.33 mV), VSS 0.61% (7.36 mV) | VDD 1.27% (15.20 mV), VSS 0.62% (7.48 mV) | VDD 0.94% (11.27 mV), VSS 0.74% (8.88 mV) | sign-off ir; `make ir-maps` |
| current density of the supply grid at 1.25 times the virus's power | the kit's DC limits (11 years at 105 C; the kit gives none at 125 C), Metal1 at 1 mA per um of width, vias per cut | at most 0.56 of the limit (Metal1 in a cell pin), vias at most 0.12 | at most 0.79 of the limit (Metal1 in a cell pin; 0.57 of the process specification's fixed 0.36 mA), vias at most 0.12 | at most 0.72 of the limit (Metal1 in a cell pin), vias at most 0.13 | `make r14-current-density`, `make r22-current-density` |
| cells | about 32,000 (ceiling 64,000) | 31,788 synthesized, 30,226 without buffers and ties, 44,399 placed | 31,381 synthesized, 29,944 without buffers and ties, 42,930 placed | 32,097 synthesized, 30,754 without buffers and ties, 45,041 placed | sign-off size and placement |
| spares and decap | every register within 150 um of an unused spare flip-flop | 624 spares in 104 clusters (10 used), 140.2 um at most; 26,626 decap cells (0.917 nF) | 600 spares in 100 clusters, none used, every spare flip-flop clocked by the tree, 141.1 um at most; 21,257 decap cells (0.728 nF) | 666 spares in 111 clusters, none used, every spare flip-flop clocked by the tree, 139.1 um at most; 26,776 decap cells (0.923 nF) | `make spare-check` |
| `IDCODE` | 0x5C7A5001 (1.4), 0x8C7A5001 (1.5), 0x7C7A5001 (2.2) | 0x5C7A5001 on the RTL and both netlists | 0x8C7A5001 on the RTL and both netlists | 0x7C7A5001 on the RTL and both netlists | sign-off bench and gatesim |
| density, DRC, LVS, routing | the kit's limits, no violation; first global route no worse than release 2.1's 12 overflowing edges (1.5, 2.2) | every window within, lowest Activ 31.14%; 0 DRC but TM2.c (pending); LVS clean | every window within, lowest Activ 34.76%, Metal2 38.09%; 0 DRC but TM2.c (pending), also with the extra rules; LVS clean; 6 overflowing edges | every window within, lowest Activ 31.52%; 0 DRC but TM2.c (pending), also with the extra rules; LVS clean; 6 overflowing edges | sign-off drc and lvs; route stage |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.65% and 99.13%; 30 of 30, 19 of 20 (survivor 104 of `tmu_mbist`) | 99.67% and 99.20%; 30 of 30, 19 of 20 (the same survivor, proved equivalent on release 1.5's mutated netlist) | 99.67% and 99.20%; 30 of 30, 19 of 20 (the same survivor, proved equivalent on the sign-off's netlist) | sign-off coverage and mutants; `make mutant-104-proof` |
| port budgets | vectors 2.9 ns in, edges 3.2 ns out, status 3.6 ns out, match 65% of the period in and out | met in every mode | met in every mode; match +0.719 ns in and +1.447 ns out at 4.64 ns | met in every mode; match +0.817 ns in and +1.094 ns out at 4.06 ns, +0.279 ns and +0.557 ns at a fixed 4.6 ns | sign-off constrained and slack; `make r22-match-margin` |

## Releases

| release | commit | what it is | sign-off |
|---|---|---|---|
| 1.0 | `a5565e8` | the block built from the frozen RTL, scripts and constraints | SIGNOFF PASS under the release bars, 30 passed (run release-1) |
| 1.1 | `5ad1a11` | ECO 1 on release 1.0: `IDCODE` 0x2C7A5001 and the hold margin at the SRAM inputs | SIGNOFF PASS under the release bars, 31 passed (run release-1.1) |
| 1.2 | `df86575` | ECO 2 on release 1.1: the block's own fill on every layer up to TopMetal1 | SIGNOFF OPEN, 30 passed, only TM2.c open (run release-1.2) |
| 2.0 | `60e8b2a` | the 160 MHz grade from synthesis, `IDCODE` 0x3C7A5001 | SIGNOFF OPEN, 29 passed, only TM2.c open (run release-2.0); its skew, an own check, is over the limit with the parasitics of signoff 1.6d (pending) |
| 1.3 | `c7a0637` | a rebuild from synthesis with spare cells, revision cells and decap, `IDCODE` 0x4C7A5001 | SIGNOFF OPEN, 29 passed, only TM2.c open (run release-1.3) |
| 1.4 | `bfcee43` | metal-only revision of release 1.3: an event that names no domain restarts nothing, `IDCODE` 0x5C7A5001 | SIGNOFF OPEN, 29 passed, only TM2.c open (run release-1.4) |
| 2.1 | `6d9ef1e` | the 160 MHz grade rebuilt from synthesis on release 1.4's function with the port budgets read by synthesis, spares, revision cells and decap, `IDCODE` 0x6C7A5001 | SIGNOFF OPEN, 29 passed, only TM2.c open (run release-2.1) |
| 2.2 | `3eb9505` | release 2.1 from synthesis with clock gates on idle register banks and the SRAMs' test-path enables on the test enable, 7.5% less power in the sustained run, `IDCODE` 0x7C7A5001 | SIGNOFF OPEN, 29 passed, only TM2.c open (run release-2.2) |
| 1.5 | `d2128c2` | release 2.2's function at 140 MHz on an outline 17.3% smaller than release 1.4's, with release 1.4's ports and pin order, `IDCODE` 0x8C7A5001 | SIGNOFF OPEN, 29 passed, only TM2.c open (run release-1.5) |

Every release from 1.2 on is SIGNOFF OPEN, so it is not signed off in the sense of SIGNOFF PASS.
The kit's density deck judges the global TopMetal2 density (TM2.c) on the block, but TopMetal2 belongs to the chip and the block draws nothing there.
The sign-off cannot leave a layer to the chip, so TM2.c stands in `signoff/pending` as a fault of the command, and `make chip-layers` checks in its place that the block's GDS holds no TopMetal2 or TopVia2 shape.
For the same reason these releases run their sign-off without the release bars.

## What stays open

- TM2.c on every release from 1.2 on, as above.
- Release 2.0's skew is 0.624 ns at the slow corner with the parasitics of the sign-off's version 1.6d, over the limit of 0.6 ns (0.570 ns with the flow's extraction), and stands in `signoff/pending`; release 2.0 stays as released, and releases 2.1 and 2.2 replace it.
- Release 1.3's decap stays below its goal in 189 of 338 regions, and no dynamic IR analysis was run on any release.
- Release 2.2's setup with the fill held at ground keeps +0.076 ns against its goal of +0.05 ns, less than release 2.1's +0.206 ns, and control mutant 104 of `tmu_mbist` survives in releases 1.3 to 2.2 and 1.5. On the mutated netlists of releases 2.2 and 1.5 it is proved equivalent (`make mutant-104-proof`, [doc/verification.rst](doc/verification.rst)), but the sign-off still counts it as a survivor.
- Release 1.5 starts placement at 64.2% utilization, against the requirements' 53%, because its outline of at most 3,650,000 um² cannot hold less than about 62%; the row stands in `signoff/pending`.
- The sequential equivalence proof of release 2.2's RTL against release 2.1's (`make r22-equivalence`) has run: every link of its chain up to the whole merge tree is proved, but the link that puts back the queue's and collar's gates stays undecided after 2,391 s, so the check fails and stands in `signoff/pending`; its failing case, a timeline gate short of the write of `now`, is refuted in 10 s.
- In releases 1.3 and 1.4 seven clusters' spare flip-flops lie 166 um to 289 um from their nearest eligible clock leaf, and eight nets of release 1.4's patch run longer than 150 um; release 2.1 clocks every spare flip-flop from the tree.
- The hand-off views have not been used by a chip-level run, the fill's timing bound rests on the router's own extraction, and the SRAMs are black boxes to DRC and LVS.

The release notes give each item with its figures and cause.

## Building

The project needs these tools:

- the sign-off command `signoff`, which judges every result,
- the team's synthesis, layout, simulation and equivalence tools, whose versions and steps are given in [tools/README.rst](tools/README.rst),
- OpenROAD for pictures, power analysis and the constraint reader check, and KLayout for the GDS merge and read-back,
- Verilator, Yosys and git, which `signoff` runs,
- Python 3.11 or later with the packages of [requirements.txt](requirements.txt).

Install the packages with `python3 -m pip install -r requirements.txt`.
Each package there is installed under its own name, so none had to be replaced by a nearest one.
Put the programs on `PATH`, and set `PDK_ROOT` (the kit is read from `$PDK_ROOT/ihp-sg13g2`) and `FLOW_HOME` (the platform from `$FLOW_HOME/platforms/ihp-sg13g2`).
Every target checks what it needs before its first stage and stops, naming what is missing (`scripts/check_needs.py`, `NEEDS_CHECK=0` skips it).
Every result goes to `build/`, which is never committed.

| command | result |
|---|---|
| `make ci` | the checks of continuous integration: sign-off of lock, design and bench of every release, the flow through global placement with its checks, the equivalence proof and the early sign-off |
| `make release` | the latest release, 1.5, with every earlier release rebuilt to its recorded hashes, its checks, sign-off, current density, views and picture |
| `make signoff` | every release from a clean checkout to GDS, each with its own checks and its sign-off |
| `make bench`, `make synth`, `make place` | the bench on the RTL, the netlist, and the layout through global placement |

Every make target is listed in [doc/commands.rst](doc/commands.rst).
A stage is rebuilt when the content of its inputs changes, and the layout repeats exactly at the pinned thread count.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design, its floorplan, clocking and budgets |
| [doc/interface.rst](doc/interface.rst) | behaviour at the ports and registers |
| [doc/integration.rst](doc/integration.rst) | integration notes and the hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | the review table |
| [doc/release_notes.rst](doc/release_notes.rst) | each release with its targets and make targets |
| [doc/commands.rst](doc/commands.rst) | every make target |
| [doc/verification.rst](doc/verification.rst) | the surviving mutant and its proofs |
| [runs/runs.rst](runs/runs.rst) | the table of runs, beside the record of each deciding run |
