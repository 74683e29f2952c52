# Crumhorn-TMU

Crumhorn-TMU is the cross-domain period synchronizer of a tester timing ASIC.
It takes period vectors for eight time domains from the pattern sequencer, turns each vector into timed edge markers, keeps them in one SRAM queue per domain and releases them on one common timeline.
A merge-compare tree orders the edges due in each cycle by fraction, merges coincident edges by domain priority and drives up to four edges per cycle to the pin electronics, while a realignment unit restarts chosen domains on a common timestamp when the compare logic reports a match.
The block is one flat level, `crumhorn_tmu`, in IHP SG13G2 with sixteen two-port 256x32 SRAMs, built for a 140 MHz core clock.

![placed block](runs/placed.png)

The picture shows the block after global placement (run place-d1-flush): the two macro columns with their pin channels, the logic in the centre and the channels, the vector pins on the north edge, the match pins on the west, the edge pins on the east, and the TopMetal1 stripes of the first power grid.

**The block is not signed off.**
It has been synthesized and placed at full size, and the flow has not yet reached the clock tree, routing or GDS.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.21 ns uncertainty | 7.142 ns | WNS +0.578 ns after global placement, ideal clocks | place-d1-flush, `038d2c1` |
| placed setup within 5% of the period | WNS no worse than -0.36 ns | +0.578 ns | place-d1-flush, `038d2c1` |
| hold at the fast corner, 50 ps uncertainty | 0 ns | -0.267 ns before hold repair | place-d1-flush, `038d2c1` |
| throughput, eight domains at the minimum period | 4 edges per cycle | 4.00 | bench `+test=sustained`, sign-off bench check |
| latency of a due marker | at most 8 cycles | 6 | bench `+test=directed` |
| restart after a match event | at most 4 cycles | 4 | bench `+test=directed` |
| cells | about 32,000 (ceiling 64,000) | 31,498 at synthesis, before hold repair | `make synth`, `038d2c1` |
| utilization at the start of placement | 53% | 53.0% | place-d1-flush |
| outline | 3:2 rectangle | die 2536.32 x 1693.44 um, core 2516.16 x 1670.76 um | place-d1-flush |
| clock skew and insertion delay | 0.6 ns and 3.0 ns | not built yet | |
| static IR drop, power virus | 1.6% at the virus's own power | not analysed yet | |
| timing in scan shift (25 MHz) and memory test modes | every mode | constraints checked by the early sign-off run, no slack yet | `make early` |

`HEAD_DEPTH` is 1, the depth whose cell count lies nearest the planned 32,000 (`runs/head_depth.rst`).
The block is one flat level, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/specification.rst`), the review table (`doc/design_review.rst`), the reference model, the full RTL, the self-checking bench with ten runs that pass on the RTL, mutants in CI, the constraints of the three modes, synthesis, floorplan, scan flip-flop swap, the first power grid, global placement within the placed timing target, equivalence of the placed netlist with the RTL, and the early sign-off run in every mode.

Open: scan chain stitching, the clock tree, hold repair, routing, antenna repair, fill, GDS, the sign-off run on the routed block, coverage, power of both workloads, the IR maps, the scan shift simulation with the TAP held in reset, and the memory test on the final netlist.
The RTL is not frozen.

## Building

The tools that the project needs are the sign-off command `signoff`, which judges every result, the team's synthesis, layout, simulation and equivalence tools (versions and the step that each one runs are in [tools/README.rst](tools/README.rst)), OpenROAD for pictures, Verilator, which `signoff` uses for the bench, and Python 3 with pytest.
The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`.
`build/` holds every result and is never committed.

| command | result |
|---|---|
| `make ci` | the test command of continuous integration: sign-off of lock, design, bench and mutants, the flow through global placement with its checks, the equivalence proof, the early sign-off run and the model tests |
| `make bench` | every bench run on the RTL in the simulator |
| `make synth`, `make synth-depths` | the netlist, and the trial at depths 1 to 3 |
| `make place` | floorplan, scan swap, first power grid and global placement |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make equiv` | the placed netlist proved equal to the RTL |
| `make early` | `signoff run --early` on the placed DEF, every mode and corner |
| `make picture` | the layout picture of the placed block |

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
