# Crumhorn-TMU

Crumhorn-TMU is the cross-domain period synchronizer of a tester timing ASIC.
It takes period vectors for eight time domains from the pattern sequencer, turns them into timed edge markers, keeps the markers in one SRAM queue per domain and releases them on one common timeline.
A merge-compare tree orders the edges due in each cycle by fraction, merges coincident edges by domain priority and drives up to four edges per cycle to the pin electronics.
A realignment unit restarts the chosen domains on a common timestamp when the compare logic reports a match.
The block is one flat level, `crumhorn_tmu`, in IHP SG13G2 with sixteen two-port 256x32 SRAMs.
It is built in two grades: 140 MHz (releases 1.x) and 160 MHz (releases 2.x).
Release 1.6 is the 140 MHz block to deliver: release 1.5's function and outline, with a head buffer that keeps a domain supplied at one marker a cycle and with each reset seen by the other clock domain only at its own clock's edges.
Release 2.3 is the 160 MHz block to deliver: release 2.2's outline and pins with release 1.6's function.

![routed block of release 1.6](runs/release_1_6_routed.png)

The picture shows release 1.6, drawn from the final DEF of run release-1.6 by the script of `make routed-picture` and reduced to 64 colours (the command is in the release notes, section Release 1.6).
The two macro columns stand left and right with their pin channels, the logic fills the centre, and the three 30 um TopMetal1 trunks of the power grid run at one, three and five sixths of the width.
The vector pins are on the north edge, the match pins on the west and the edge pins on the east.

## Targets

The table sets the delivered releases side by side: release 1.6 at 140 MHz and release 2.3 at 160 MHz.
Every figure of release 1.6 comes from run release-1.6 (`make release` in a fresh clone of `93ae67c` with an empty build) but its current density, which run current-density-1.6 read from that run's sign-off files with the rail model.
Every figure of release 2.3 comes from run release-2.3 (`make release` in a fresh clone of `fcf793b` with an empty build, which also rebuilt release 1.6 to its recorded hashes).
Setup is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.21 ns uncertainty, and hold at the fast corner with 50 ps.
TNS is 0 in every mode and corner of both releases.
The sign-off's extraction does not see the metal fill, so the timing rows also give the bound with the fill held at ground.
Each release's full table, with the figures of earlier releases, is in the [release notes](doc/release_notes.rst).

| target | limit | release 1.6, 140 MHz | release 2.3, 160 MHz | measured by |
|---|---|---|---|---|
| outline | a 3:2 rectangle, to within 0.5%; at most 3,650,000 um² (1.6) | 2307.84 um by 1538.46 um, 3,550,520 um², ratio 1.5001, release 1.5's with its pins; 66.3% starting utilization (pending against the requirements' 53%) | 2536.32 um by 1693.44 um, ratio 1.4977, release 2.2's with its pins; 54.9% starting utilization (pending against the requirements' 53%) | sign-off goals; `make check-floorplan`, `make r16-pins-check`, `make r23-pins-check` |
| setup WNS, func and mbist | 7.142 ns or 6.25 ns period, and the release's own goal | +0.531 ns (goal +0.47 ns), +0.520 ns with the fill grounded (goal +0.40 ns) | +0.114 ns (goal +0.10 ns), +0.064 ns with the fill grounded (goal +0.05 ns) | sign-off slack; fill bound (`make r16-fill-bound`, `make r23-fill-bound`) |
| setup WNS, shift | met | +1.577 ns, +1.557 ns with the fill grounded | +1.075 ns, +1.029 ns with the fill grounded | sign-off slack; fill bound |
| hold WNS, every mode | +0.050 ns | +0.080 ns, +0.082 ns with the fill grounded | +0.081 ns, +0.087 ns with the fill grounded | sign-off slack; fill bound |
| clock insertion, slow / typical / fast | at most 3.0 ns | 2.199 / 1.405 / 0.965 ns with the sign-off's parasitics, 2.121 / 1.360 / 0.916 ns with the flow's extraction | 2.201 / 1.418 / 0.973 ns with the sign-off's parasitics, 2.114 / 1.357 / 0.918 ns with the flow's extraction | `make clock-tree-signoff`, `make clock-tree` |
| clock skew, slow / typical / fast | 0.6 ns (1.6), 0.55 ns (2.3) | 0.463 / 0.305 / 0.216 ns with the sign-off's parasitics, 0.433 / 0.281 / 0.182 ns with the flow's extraction | 0.438 / 0.299 / 0.211 ns with the sign-off's parasitics, 0.404 / 0.266 / 0.176 ns with the flow's extraction | as above |
| throughput, eight domains at the minimum period | 4 edges per cycle | 4.00 | 4.00 | bench `+test=sustained` |
| one domain's edges in consecutive cycles, queued ahead | one edge a cycle at `HEAD_DEPTH` 1 (Interface, Head window) | 4 of 4 and 12 of 12 released, `status_late` 0 | 4 of 4 and 12 of 12 released at 6.25 ns, `status_late` 0 | bench `+test=directed`; `make r16-bench-bad`, `make r23-bench-bad` on the RTL of releases 1.5 and 2.2 |
| latency of a due marker, restart after a match | at most 8 and 4 cycles | 6 and 4 | 6 and 4 | bench `+test=directed` |
| power, sustained and virus, typical corner | sustained at most 130.0 mW (2.3), virus above sustained | 111.9 mW (92.9 mW slow, 140.2 mW fast) and 124.0 mW (103.7 mW slow, 155.2 mW fast); 124.5 mW for the virus's window of full traffic in the sign-off | 127.4 mW (105.8 mW slow, 159.6 mW fast) and 141.1 mW (118.1 mW slow, 176.6 mW fast); 141.6 mW for the virus's window of full traffic in the sign-off | `make r16-power`, `make r23-power`; sign-off power |
| static IR drop at the virus's power | 1.6% (19.2 mV) per rail | VDD 1.17% (14.05 mV), VSS 0.70% (8.44 mV), at the virus's own power of 124.5 mW | VDD 1.50% (18.04 mV), VSS 0.92% (11.07 mV), at the virus's own power of 141.6 mW | sign-off ir; `make ir-maps` |
| current density of the supply grid at 1.25 times the virus's power | the kit's DC limits (11 years at 105 C; the kit gives none at 125 C), Metal1 at 1 mA per um of width, vias per cut | follow-pin rails at most 0.471 (VDD) by the rail model, Metal4 to TopMetal1 at most 0.232, vias at most 0.144 | follow-pin rails at most 0.634 (VDD) by the rail model, Metal4 to TopMetal1 at most 0.351, vias at most 0.151 | `make r16-current-density`, `make r23-current-density` |
| cells | about 32,000 (ceiling 64,000) | 33,566 synthesized, 31,774 without buffers and ties, 46,920 placed | 34,027 synthesized, 32,627 without buffers and ties, 48,432 placed | sign-off size and placement |
| spares and decap | every register within 150 um of an unused spare flip-flop | 654 spares in 109 clusters, none used, every spare flip-flop clocked by the tree, 140.0 um at most; 19,730 decap cells (0.671 nF) | 684 spares in 114 clusters, none used, every spare flip-flop clocked by the tree, 141.5 um at most; 25,152 decap cells (0.863 nF) | `make spare-check` |
| `IDCODE` | 0x9C7A5001 (1.6), 0xAC7A5001 (2.3) | 0x9C7A5001 on the RTL and both netlists | 0xAC7A5001 on the RTL and both netlists | sign-off bench and gatesim |
| density, DRC, LVS, routing | the kit's limits, no violation; first global route no worse than release 2.1's 12 overflowing edges | every window within, lowest Activ 36.13%, global Metal2 36.29%, Metal3 35.82%, Metal4 36.69%; 0 DRC but TM2.c (pending), also with the extra rules; LVS clean; 2 overflowing edges | every window within, lowest Activ 32.21%, global Metal2 36.11%, Metal3 38.05%, Metal4 36.63%; 0 DRC but TM2.c (pending), also with the extra rules; LVS clean; 12 overflowing edges | sign-off drc and lvs; `make density`; route stage |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.67% and 99.20%; 30 of 30, 19 of 20 (survivor 104 of `tmu_mbist`, proved equivalent on release 1.6's mutated netlist) | 99.67% and 99.20%; 30 of 30, 19 of 20 (the same survivor, proved equivalent on release 2.3's mutated netlist) | sign-off coverage and mutants; `make mutant-104-proof` |
| resets across the clocks | each domain's flag of the other's reset changes only at its own clock's edges | both flags, 311 and 279 changes at 64 phases; the TAP's result withdrawn in 19 of 23 resets around its copy and kept in 4, never reported wrong; no test after a pending request over a 150 ns reset (8.4 ns of margin) | both flags, 316 and 277 changes at 64 phases; the TAP's result withdrawn in 19 of 23 resets and kept in 4, never reported wrong; no test after a pending request over a 150 ns reset (6.6 ns of margin at 6.25 ns) | `make r16-reset-flags`, `make r16-reset-tap`, `make r23-reset-flags`, `make r23-reset-tap` and their failing cases |
| port budgets | vectors 2.9 ns in, edges 3.2 ns out, status 3.6 ns out, match 65% of the period in and out | met in every mode; match +0.803 ns in and +1.189 ns out at 4.64 ns | met in every mode; match +0.571 ns in and +0.981 ns out at 4.06 ns | sign-off constrained and slack; `make r16-match-margin`, `make r23-match-margin` |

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
| 1.6 | `93ae67c` | release 1.5 with a head buffer of `HEAD_DEPTH + 4` markers and each reset sampled by the other domain's clock, laid out anew on release 1.5's outline and pins, `IDCODE` 0x9C7A5001 | SIGNOFF OPEN, 29 passed, only TM2.c open (run release-1.6); its own current density, which failed there on a reading of the current file, passes with the rail model (run current-density-1.6) |
| 2.3 | `fcf793b` | release 2.2 with release 1.6's head buffer and sampled reset flags, laid out anew on release 2.2's outline and pins, `IDCODE` 0xAC7A5001 | SIGNOFF OPEN, 29 passed, only TM2.c open (run release-2.3) |

Every release from 1.2 on is SIGNOFF OPEN, so it is not signed off in the sense of SIGNOFF PASS.
Releases 1.0 to 1.5 and 2.0 to 2.2 were rebuilt to their recorded hashes by `make release` at commit `ae7695a` (run release-1.5c).
From release 1.6 on, `make release` builds only the delivered releases, 1.6 and 2.3, and the scripts and patches of the earlier ECOs and metal revisions that they do not need stay in the tree with their make targets, which run at that commit.
The kit's density deck judges the global TopMetal2 density (TM2.c) on the block, but TopMetal2 belongs to the chip and the block draws nothing there.
The sign-off cannot leave a layer to the chip, so TM2.c stands in `signoff/pending` as a fault of the command, and `make chip-layers` checks in its place that the block's GDS holds no TopMetal2 or TopVia2 shape.
For the same reason these releases run their sign-off without the release bars.

## What stays open

- TM2.c on every release from 1.2 on, as above.
- The sign-off's current file cannot be read on Metal1: its currents there do not sum to zero at about 40,000 nodes of each supply net, and it ran a rail's current into a cell pin, where release 1.6's check read 1.06 of the limit on an unbroken rail. The follow-pin rails are therefore judged by a model of each rail between its via stacks (`scripts/rail_current.py`, `runs/current_density_1_6.rst`), which takes the sign-off's cell power and stack voltages, and the file still judges every other layer and via. The model leaves out how a cell spreads its current along its width and takes each stack's voltage from the nearest cell.
- Release 1.6 starts placement at 66.3% utilization, against the requirements' 53%, because it keeps release 1.5's outline of at most 3,650,000 um² and its head buffers add 1,008 flip-flops; release 1.5's 64.2% stands likewise. Release 2.3 starts at 54.9% on release 2.2's outline for the same reason. The three rows stand in `signoff/pending`.
- Releases 1.5 and 2.2 keep the two faults that releases 1.6 and 2.3 mend: a domain loses the edges of a run of consecutive cycles after the third, and each reset reaches the other domain's state machine at any moment. They stay as released.
- Release 2.0's skew is 0.624 ns at the slow corner with the parasitics of the sign-off's version 1.6d, over the limit of 0.6 ns (0.570 ns with the flow's extraction), and stands in `signoff/pending`; release 2.0 stays as released, and releases 2.1 to 2.3 replace it.
- Release 1.3's decap stays below its goal in 189 of 338 regions, and no dynamic IR analysis was run on any release.
- Control mutant 104 of `tmu_mbist` survives in releases 1.3 to 1.6 and 2.1 to 2.3; on the mutated netlists of releases 2.2, 1.5, 1.6 and 2.3 it is proved equivalent (`make mutant-104-proof`, [doc/verification.rst](doc/verification.rst)), but the sign-off still counts it as a survivor.
- The sequential equivalence proof of release 2.2's RTL against release 2.1's (`make r22-equivalence`), which releases 1.5, 1.6 and 2.3 take, proves every link of its chain up to the whole merge tree, but the link that puts back the queue's and collar's gates stays undecided after 2,391 s, so the check fails and stands in `signoff/pending`.
- The reset-TAP bench models a late synchronizer as one edge of wire skew and does not inject a flip-flop that resolves late.
- The hand-off views have not been used by a chip-level run, the fill's timing bound rests on the router's own extraction, and the SRAMs are black boxes to DRC and LVS.

The release notes give each item with its figures and cause.

## Building

The project needs these tools:

- the sign-off command `signoff`, which judges every result,
- the team's synthesis, layout, simulation and equivalence tools, whose versions and steps are given in [tools/README.rst](tools/README.rst),
- OpenROAD for pictures, power analysis and the constraint reader check, and KLayout for the GDS merge and read-back,
- Verilator, Yosys and git, which `signoff` runs, and Verilator also for the unit benches of releases 1.6 and 2.3,
- Python 3.11 or later with the packages of [requirements.txt](requirements.txt).

Install the packages with `python3 -m pip install -r requirements.txt`.
Each package there is installed under its own name, so none had to be replaced by a nearest one.
Put the programs on `PATH`, and set `PDK_ROOT` (the kit is read from `$PDK_ROOT/ihp-sg13g2`) and `FLOW_HOME` (the platform from `$FLOW_HOME/platforms/ihp-sg13g2`).
Every target checks what it needs before its first stage and stops, naming what is missing (`scripts/check_needs.py`, `NEEDS_CHECK=0` skips it).
Every result goes to `build/`, which is never committed.

| command | result |
|---|---|
| `make ci` | the checks of continuous integration on releases 1.6 and 2.3, each: the sign-off of lock, design and bench, the unit benches of the reset flags and the TAP with their failing cases, the burst case on the RTL of the release it replaces, the flow through global placement with the floorplan, scan and constraint checks and the equivalence proof, and the early sign-off; then the model tests (434 s from an empty clone, run ci-2.3) |
| `make release`, `make` | releases 1.6 and 2.3, one after the other, each from synthesis to the filled GDS with its checks, sign-off, current density, views, picture and hashes |
| `make signoff` | releases 1.6 and 2.3 from a clean checkout to GDS with their own checks and their sign-off |
| `make bench`, `make synth`, `make place` | the bench, the netlist and the layout through global placement of the frozen sources, release 1.0's |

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
