# Crumhorn-TMU

Crumhorn-TMU is the cross-domain period synchronizer of a tester timing ASIC.
It takes period vectors for eight time domains from the pattern sequencer, turns each vector into timed edge markers, keeps them in one SRAM queue per domain and releases them on one common timeline.
A merge-compare tree orders the edges due in each cycle by fraction, merges coincident edges by domain priority and drives up to four edges per cycle to the pin electronics, while a realignment unit restarts chosen domains on a common timestamp when the compare logic reports a match.
The block is one flat level, `crumhorn_tmu`, in IHP SG13G2 with sixteen two-port 256x32 SRAMs, built for a 140 MHz core clock.

![routed block](runs/routed.png)

The picture shows the routed block (run full-1, the same floorplan as full-2): the two macro columns with their pin channels, the logic in the centre and the channels, the vector pins on the north edge, the match pins on the west, the edge pins on the east, and the TopMetal1 stripes of the power grid.

**Run full-2 gave SIGNOFF PASS** (29 checks passed, `runs/signoff_full2.txt`) on the layout that `make finish` built from commit `351779d`, and the project's own checks (`make clock-tree scan-shift scan-shift-bad xcheck xcheck-bad power power-bad ir-maps ir-maps-bad`) passed on the same layout.
The sign-off and the own checks were started one by one on that build, not as one `make signoff` from a clean checkout, and the grid work of the plan (below) is still open.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.21 ns uncertainty, every mode | 7.142 ns | setup WNS +0.805 ns in func and mbist, +0.137 ns in shift (the bypassed reset tree) | sign-off slack, full-2 |
| hold, fast corner, 50 ps uncertainty, every mode | 0 ns | +0.047 ns | sign-off slack, full-2 |
| clock insertion delay, slow corner | at most 3.0 ns | 2.122 ns | `make clock-tree`, full-2 |
| clock skew, every register and macro clock pin | at most 0.6 ns | 0.372 ns slow, 0.161 ns fast | `make clock-tree`, full-2 |
| throughput, eight domains at the minimum period | 4 edges per cycle | 4.00 | bench `+test=sustained` |
| latency of a due marker | at most 8 cycles | 6 | bench `+test=directed` |
| restart after a match event | at most 4 cycles | 4 | bench `+test=directed` |
| static IR drop at the virus's own power | 1.6% (19.2 mV) | 0.78% (9.37 mV VDD, 9.34 mV VSS), first grid | sign-off ir, full-2 |
| power, virus above sustained | virus higher | 89.4 mW against 72.4 mW, typical corner | `make power`, full-2 |
| cells | about 32,000 (ceiling 64,000) | 30,324 logic cells at synthesis, 42,755 placed cells routed, hold cells included | sign-off size and placement, full-2 |
| utilization at the start of placement | 53% | 53.0% (56.1% on the routed block) | `make check-floorplan` and sign-off placement, full-2 |
| outline | 3:2 rectangle | die 2536.32 x 1693.44 um, core 2516.16 x 1670.76 um | full-2 |
| routing, DRC and LVS | no violation | 0 router violations, 0 antenna faults, 0 DRC violations, LVS clean | sign-off, full-2 |
| coverage | 90% of lines and branches | 99.65% and 99.13% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |

`HEAD_DEPTH` is 1, the depth whose cell count lies nearest the planned 32,000 (`runs/head_depth.rst`).
The block is one flat level, so flat timing across a hierarchy does not apply.
The IR maps of the first grid are `runs/ir_first_grid_vdd.png` and `runs/ir_first_grid_vss.png`.

## RTL freeze

The RTL is frozen at commit `038d2c1`, the last RTL change, which the first pass to GDS and its sign-off called for no change to.
From here an RTL change needs a reason from a report, a review or a failing test, named in its commit, and CI runs coverage with the bench and the mutants.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/specification.rst`), the review table (`doc/design_review.rst`), the reference model, the RTL, the self-checking bench with ten runs on the RTL and on both netlists, coverage and mutants, the constraints of the three modes, synthesis, floorplan, scan insertion and stitching, the clock tree, routing and GDS, and the project's own checks (clock tree, scan shift with the TAP in reset, four-state reset, power of both workloads, IR maps, floorplan and chains).

Open: the final power grid that the plan designs from the first IR map and the congestion map, and the IR map after that grid work. The hand-off views are built (`make handoff`) but have not been used by a chip-level run.

## Building

The tools that the project needs are the sign-off command `signoff`, which judges every result, the team's synthesis, layout, simulation and equivalence tools (versions and the step that each one runs are in [tools/README.rst](tools/README.rst)), OpenROAD for pictures and the power analysis, KLayout for the GDS merge, Verilator, which `signoff` uses for the bench, and Python 3 with the packages of `requirements.txt`.
The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`.
`build/` holds every result and is never committed.

| command | result |
|---|---|
| `make ci` | the test command of continuous integration: sign-off of lock, design, bench, coverage and mutants, the flow through global placement and scan stitch with its checks, the equivalence proof, the early sign-off run and the model tests |
| `make bench` | every bench run on the RTL in the simulator |
| `make synth`, `make synth-depths` | the netlist, and the trial at depths 1 to 3 |
| `make place` | floorplan, scan swap, first power grid and global placement |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make equiv` | the placed netlist proved equal to the RTL |
| `make early` | `signoff run --early` on the placed DEF, every mode and corner |
| `make picture` | the layout picture of the placed block |
| `make finish` | scan stitch, clock tree, routing, fill, DEF, netlist and GDS |
| `make signoff` | the whole sign-off of the routed block with the project's own checks |
| `make handoff` | GDS, LEF, Liberty and SPEF of each corner, SDC of each mode and the netlist, each read back |
| `make clock-tree`, `make scan-shift`, `make xcheck`, `make power`, `make ir-maps` | the own checks, each with a `-bad` target that shows it failing where it has one |

A stage is rebuilt when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the cycle-accurate reference model |
| `tests/` | model tests, and in `tests/cases/` the generated bench cases with their generator and the project's bad inputs |
| `constraints/` | SDC of the modes `func`, `shift` and `mbist` |
| `flow/` | the layout stages |
| `scripts/` | the floorplan check and the picture |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the run table and the record of each deciding run |
| `tools/` | everything that names the team's tools |
