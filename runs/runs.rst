Runs
====

Every run that decided something is listed here, newest last, with the record that explains it.
Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.21 ns setup uncertainty, and hold at the fast corner with 0.05 ns, both before the clock tree and before hold repair.
A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - depth trial
     - before ``75dbbc0``
     - synthesis at ``HEAD_DEPTH`` 1, 2, 3
     - 
     - 
     - 
     - 
     - 
     - 2,121,761 / 2,260,214 / 2,447,240
     - ``head_depth.rst``
   * - place-d2
     - before ``75dbbc0``
     - global placement, depth 2
     - +0.116
     - 0
     - -0.267
     - 
     - 
     - die 4,586,767
     - ``place_depth2.rst``
   * - place-d1
     - ``572ad81``
     - global placement, depth 1
     - -0.171
     - -0.171
     - -0.267
     - 
     - 
     - die 4,295,106
     - ``place_depth1.rst``
   * - place-d1-flush
     - ``038d2c1``
     - global placement, depth 1
     - +0.578
     - 0
     - -0.267
     - 
     - 
     - die 4,295,106
     - ``place_depth1.rst``

   * - full-1
     - ``5682aeb``
     - GDS, whole sign-off
     - +0.793
     - 0
     - +0.063
     - 13 edges, 1 track each
     - 0 router violations
     - die 4,295,106
     - ``full_pass_1.rst``
   * - full-1 timing
     - ``351779d``
     - sign-off timing on the full-1 layout, every mode
     - +0.595
     - 0
     - +0.047
     - 
     - 
     - 
     - ``full_pass_1.rst``

   * - full-2
     - ``351779d``
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.137
     - 0
     - +0.047
     - 6 edges, 1 track each
     - 0
     - die 4,295,106
     - ``full_pass_2.rst``

   * - sram-tie
     - ``e8dc839``
     - sign-off power and IR on the first grid with the SRAM enables tied
     - 
     - 
     - 
     - 
     - 
     - die 4,295,106
     - ``sram_power.rst``

   * - grid-first
     - ``e8dc839``
     - sign-off power and IR, first grid: 17.41 mV (1.45%)
     - +0.641 (flow)
     - 0
     - +0.068 (flow)
     - 9 edges
     - 0 router violations
     - die 4,295,106
     - ``grid.rst``

   * - grid-E1
     - ``e8dc839`` with the final grid
     - GDS, sign-off power and IR: 10.59 mV
     - +0.613 (flow)
     - 0
     - +0.031 (flow)
     - 236 edges
     - 0 router violations
     - die 4,295,106
     - ``grid.rst``

   * - grid-E2
     - as grid-E1, centre stripes kept
     - GDS, sign-off power and IR: 11.13 mV
     - +0.671 (flow)
     - 0
     - +0.068 (flow)
     - 255 edges
     - 0 router violations
     - die 4,295,106
     - ``grid.rst``

   * - check-1
     - ``74f296f``
     - GDS, sign-off without DRC, LVS, coverage and mutants: 25 passed, 9.38 mV
     - +0.517
     - 0
     - +0.029
     - 164 edges
     - 0 router violations
     - die 4,295,106
     - ``grid.rst``

   * - grid-E3
     - ``657c760``
     - GDS, sign-off power and IR: 10.29 mV
     - +0.617 (flow)
     - 0
     - +0.057 (flow)
     - 6 edges
     - 0 router violations
     - die 4,295,106
     - ``grid.rst``

   * - clean-1
     - ``bae2742``, fresh clone
     - make signoff: stopped at the hand-off port comparison
     - +0.617 (flow)
     - 0
     - +0.057 (flow)
     - 6 edges
     - 0 router violations
     - die 4,295,106
     - ``final_1.rst``

   * - final-1
     - ``b8fbe1c``, fresh clone
     - make signoff: GDS, own checks, SIGNOFF PASS (28 passed)
     - +0.570
     - 0
     - +0.024
     - 6 edges
     - 0, and 0 with the extra rules (make drc-extra)
     - die 4,295,106
     - ``final_1.rst``

   * - release-1
     - ``a5565e8``, fresh clone
     - make release: GDS, own checks, SIGNOFF PASS under the release bars (30 passed)
     - +0.570
     - 0
     - +0.024
     - 6 edges
     - 0, and 0 with the extra rules (make drc-extra)
     - die 4,295,106
     - ``release_1.rst``

   * - eco1-trial-1
     - ``36d6368`` before commit, project build
     - make eco on release 1.0's database, then a full sign-off run: failed on fanout (two TAP state registers at 9) and a stale frozen exception
     - +0.570
     - 0
     - +0.081
     - 6 edges (start)
     - 0
     - die 4,295,106
     - ``eco_1.rst``

   * - eco1-trial-2
     - ``36d6368``, project build
     - make eco with fanout repair, then sign-off with --record: SIGNOFF PASS (30 passed)
     - +0.570
     - 0
     - +0.081
     - 6 edges (start)
     - 0
     - die 4,295,106
     - ``eco_1.rst``

   * - release-1.1
     - ``5ad1a11``, fresh clone
     - make release: release 1.0 rebuilt to its hashes, ECO 1, own checks on the ECO layout, SIGNOFF PASS under the release bars (31 passed)
     - +0.570
     - 0
     - +0.081
     - 6 edges (start)
     - 0
     - die 4,295,106
     - ``eco_1.rst``

   * - density-1
     - ``91256ce``, project build
     - make density on release 1.0's GDS
     - 
     - 
     - 
     - 
     - 
     - die 4,295,106
     - ``density.rst``

   * - eco2-trial-1
     - ``4a63af7`` with ECO 2's first scripts, project build
     - make eco2 with metal fill only (0.42 um, 2 um and 1 by 5 um shapes), then a full sign-off: failed drc on AFil.g, M2Fil.h and TM2.c
     - +0.570
     - 0
     - +0.081
     - 6 edges (start)
     - 3 density markers
     - die 4,295,106
     - ``eco_2.rst``

   * - eco2-run-1
     - ``b8f70a1``, project build
     - make eco2 with the final fill rules, Activ fill and keep-outs, own checks, sign-off with --record: SIGNOFF OPEN (29 passed, TM2.c pending), fill bound +0.513 ns setup, +0.081 ns hold
     - +0.570
     - 0
     - +0.081
     - 6 edges (start)
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``eco_2.rst``

   * - release-1.2
     - ``df86575``, fresh clone
     - make release: releases 1.0 and 1.1 rebuilt to their hashes, ECO 2, own checks on the filled layout, fill bound, SIGNOFF OPEN (30 passed, only TM2.c open, pending)
     - +0.570
     - 0
     - +0.081
     - 6 edges (start)
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``eco_2.rst``

   * - drc-extra-1.2
     - ``df86575``, project build
     - make drc-extra on release 1.2's filled GDS: the kit's main, extra and density rules, 862 in all, only TM2.c (pending)
     - 
     - 
     - 
     - 
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``eco_2.rst``

   * - grade-start
     - ``d2051d9``, project build
     - release 1.2's wiring timed at 6.25 ns with the sign-off's method of extraction (starting report)
     - −0.413
     - −96.67
     - +0.073
     - 
     - 
     - die 4,295,106
     - ``grade_160.rst``

   * - grade-1
     - before ``9fbd93d``, project build
     - the grade from synthesis at 6.25 ns to routing
     - +0.025 (flow)
     - 0
     - +0.066 (flow)
     - 
     - 0
     - die 4,295,106
     - ``grade_160.rst``

   * - grade-3
     - before ``9fbd93d``, project build
     - read capture registers at their pins and a macro clock lead of 0.25 ns; the pins were the placer's (frozen pins failed)
     - +0.145
     - 0
     - +0.069
     - 
     - 0
     - die 4,295,106
     - ``grade_160.rst``

   * - grade-4
     - ``9fbd93d``, project build
     - release 1.2's pins copied
     - +0.010
     - 0
     - +0.011
     - 
     - 0
     - die 4,295,106
     - ``grade_160.rst``

   * - grade-6
     - ``b2c9bbd``, project build
     - macro branch from the tap's input with a lead of 0.35 ns, setup margin 0.30 ns
     - +0.258
     - 0
     - +0.047
     - 
     - 0
     - die 4,295,106
     - ``grade_160.rst``

   * - grade-7
     - ``b2c9bbd``, project build
     - hold stage of last violations and fill, own checks, sign-off with --record: SIGNOFF OPEN (29 passed, only TM2.c open, pending), fill bound +0.029 ns
     - +0.258
     - 0
     - +0.076
     - 
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``grade_160.rst``

   * - grade-8
     - ``60e8b2a``, project build
     - fill kept off the clock trunks' footprint: fill bound +0.040 ns, density within the limits
     - +0.258
     - 0
     - +0.076
     - 
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``grade_160.rst``

   * - release-2.0
     - ``60e8b2a``, fresh clone
     - make release: releases 1.0 to 1.2 rebuilt to their hashes, the grade to the filled GDS, own checks, fill bound, views, SIGNOFF OPEN (29 passed, only TM2.c open, pending)
     - +0.258
     - 0
     - +0.076
     - 
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``grade_160.rst``

   * - drc-extra-2.0
     - ``60e8b2a``, project build
     - the kit's main, extra and density rules on release 2.0's filled GDS, only TM2.c (pending)
     - 
     - 
     - 
     - 
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``grade_160.rst``

   * - r13-1
     - between ``bb50ac7`` and ``212643d``, project build
     - release 1.3's first layout: 520 spares in 104 clusters, 0.807 nF of decap, SIGNOFF FAIL on TM2.c alone, not yet pending
     - +0.707
     - 0
     - +0.082
     - 6
     - 0, and TM2.c
     - die 4,295,106
     - ``release_1_3.rst``

   * - r13-2
     - ``212643d``, project build
     - two further spare kinds in each cluster (624 spares), decap gaps split at region edges (0.917 nF): SIGNOFF OPEN (only TM2.c), fill bound +0.615 ns
     - +0.658
     - 0
     - +0.081
     - 6
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``release_1_3.rst``

   * - fill-x
     - ``c41fd68`` with the trunk nets' fill space, project build
     - r13-2 filled again with 3 um between fill and the trunk nets: the trunk centre net gains 13 fF in place of 71 fF, fill bound +0.615 ns, density within the limits
     - +0.658
     - 0
     - +0.081
     - 6
     - not run
     - die 4,295,106
     - ``release_1_3.rst``

   * - release-1.3
     - ``c7a0637``, fresh clone
     - make release: releases 1.0 to 2.0 rebuilt to their hashes, release 1.3 to the filled GDS, own checks, fill bound, decap report, views, SIGNOFF OPEN (29 passed, only TM2.c open, pending), 60 min
     - +0.658
     - 0
     - +0.081
     - 6
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``release_1_3.rst``

   * - drc-extra-1.3
     - ``c7a0637``, fresh clone
     - the kit's main, extra and density rules on release 1.3's filled GDS, only TM2.c (pending)
     - 
     - 
     - 
     - 
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``release_1_3.rst``

   * - r14-1
     - ``6ca0861``, project build
     - release 1.4's metal-only revision on release 1.3's layout: 10 spares, 53 nets routed on Metal2 and Metal3 with every other net held, 0 router violations; sign-off of logic, timing and layout all passed (frozen with placement, base layers and Via3 to TopMetal1), decks only TM2.c; one Metal1 fill shape removed for nothing (R32)
     - +0.658
     - 0
     - +0.081
     - 0 (scratch route)
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``release_1_4.rst``

   * - release-1.4a
     - ``2d20509``, fresh clone
     - make release: releases 1.0 to 1.3 and 2.0 rebuilt to their hashes, release 1.4 with its own checks, SIGNOFF OPEN (29 passed, only TM2.c open, pending), fill bound, paths, clock leaves; failed in handoff-1.4 on the order of VDD and VSS in the abstract, 66 min
     - +0.658
     - 0
     - +0.081
     - 0 (scratch route)
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``release_1_4.rst``

   * - drc-extra-1.4
     - ``2d20509``, project build
     - the kit's main, extra and density rules on release 1.4's filled GDS (the same DEF and GDS as release-1.4a), only TM2.c (pending), 29 min at 4 threads
     - 
     - 
     - 
     - 
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``release_1_4.rst``

   * - release-1.4
     - ``bfcee43``, fresh clone
     - make release after the splice's pin-order fix: releases 1.0 to 1.3 and 2.0 rebuilt to their hashes, release 1.4 with its own checks, fill bound, paths, clock leaves, views and picture, SIGNOFF OPEN (29 passed, only TM2.c open, pending), the same DEF and GDS as release-1.4a, 70 min
     - +0.658
     - 0
     - +0.081
     - 0 (scratch route)
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``release_1_4.rst``

   * - r21-1
     - before ``e98078e``, project build
     - release 2.1's first layout: release 2.0's settings with release 1.3's spares, revision cells, decap and keep-outs, spare flip-flops on the tree, lead 0.25 ns from the channel's middle; sign-off FAIL only on TM2.c (not yet pending) and the missing record row
     - +0.257
     - 0
     - +0.082
     - 
     - 0, and TM2.c
     - die 4,295,106
     - ``release_2_1.rst``

   * - r21-2
     - before ``e98078e``, project build
     - the last branch step at 0.07 ns and Metal4 straps at the centre's edges; read path +0.138 ns, VDD drop 11.20 mV
     - +0.138
     - 0
     - +0.078
     - 
     - 0, and TM2.c
     - die 4,295,106
     - ``release_2_1.rst``

   * - r21-5
     - before ``e98078e``, project build
     - read capture registers on their channel's tap and the lead counted from the earliest of them, 0.18 ns; timing, fill bound and the IR without straps only
     - +0.199
     - 0
     - +0.078
     - 
     - 
     - die 4,295,106
     - ``release_2_1.rst``

   * - release-2.1a, release-2.1b
     - ``e98078e``, ``d42a5ba``, fresh clones
     - make release with releases 2.0, 1.3 with 1.4, and 2.1 side by side: stopped on the stream technology file's folder, then on a stamp that two makes checked at once; releases 1.0 to 1.2 had rebuilt to their hashes
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_2_1.rst``

   * - release-2.1
     - ``6d9ef1e``, fresh clone
     - make release: releases 1.0 to 1.4 and 2.0 rebuilt to their hashes, release 2.1 from synthesis with its own checks, fill bound, decap report, match margin, spares' clock, IR with and without the edge straps, views and picture, SIGNOFF OPEN (29 passed, only TM2.c open, pending), 52 min
     - +0.199
     - 0
     - +0.078
     - 12 (first global route)
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``release_2_1.rst``

   * - drc-extra-2.1
     - ``6d9ef1e``, the release clone
     - the kit's main, extra and density rules on release 2.1's filled GDS after run release-2.1, only TM2.c (pending), 33.5 min at 4 threads
     - 
     - 
     - 
     - 
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``release_2_1.rst``

   * - r22-1
     - ``743a43d``'s sources before review, trial
     - release 2.2's gates with the SRAMs' functional enables on the memory enables and the edge straps; ``make power`` refused its accesses at half energy
     - +0.203 (flow)
     - 0
     - +0.073 (flow)
     - 12
     - 0
     - die 4,295,106
     - ``release_2_2.rst``

   * - r22-2
     - trial
     - only the test path's enables on the test enable, no straps, read data nets kept; 127.04 mW sustained
     - +0.163 (flow)
     - 0
     - +0.066 (flow)
     - 25
     - 0
     - die 4,295,106
     - ``release_2_2.rst``

   * - r22-3
     - trial
     - the capture gates on their channel's tap; 127.01 mW sustained
     - +0.161 (flow)
     - 0
     - +0.075 (flow)
     - 16
     - 0
     - die 4,295,106
     - ``release_2_2.rst``

   * - r22-4
     - ``743a43d``
     - placement aimed at 90% of the routing capacity; 126.73 mW sustained, the release's layout
     - +0.180
     - 0
     - +0.082
     - 6
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``release_2_2.rst``

   * - release-2.2
     - ``743a43d``, fresh clone, pulled to the release commit
     - make release: releases 1.0 to 1.4, 2.0 and 2.1 rebuilt to their hashes, release 2.2 from synthesis with its own checks, sign-off, fill bound, power target, power breakdown of 2.1 and 2.2, current density of 1.4, 2.1 and 2.2, views and picture, SIGNOFF OPEN (29 passed, only TM2.c)
     - +0.180
     - 0
     - +0.082
     - 6 (first global route)
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``release_2_2.rst``

   * - drc-extra-2.2
     - ``dfec5dc``, the release clone
     - the kit's main, extra and density rules on release 2.2's filled GDS after run release-2.2, only TM2.c (pending), 26.8 min at 4 threads
     - 
     - 
     - 
     - 
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``release_2_2.rst``

   * - r15-1
     - trial before ``dedb514``
     - release 1.5's sources on a 2336.16 um by 1557.36 um outline, filled and analysed for power and IR; the east strip's VDD 15.87 mV
     - +0.607 (flow)
     - 0
     - +0.054 (flow)
     - 0
     - 0
     - die 3,638,222
     - ``release_1_5.rst``

   * - r15-2
     - trial before ``dedb514``
     - 2273.76 um by 1515.78 um, 88 um channels, to the route stage; refused
     - +0.309 (flow)
     - 0
     - 
     - 19
     - 0
     - die 3,446,520
     - ``release_1_5.rst``

   * - r15-3
     - trial before ``dedb514``
     - 2307.84 um by 1538.46 um, 94 um channels, to the route stage; the outline taken
     - +0.802 (flow)
     - 0
     - 
     - 3
     - 0
     - die 3,550,520
     - ``release_1_5.rst``

   * - r15-regions
     - ``dedb514``'s settings without decap
     - the chosen outline to the finish stage, with the sign-off's power of the virus for the decap regions (113.53 mW)
     - 
     - 
     - 
     - 
     - 
     - die 3,550,520
     - ``release_1_5.rst``

   * - r15-4
     - before ``dedb514``
     - the chosen outline with strip stripes and decap, filled, full sign-off: SIGNOFF FAIL on M2.j (Metal2 34.57%) and TM2.c
     - +0.501
     - 0
     - +0.082
     - 1
     - M2.j, TM2.c
     - die 3,550,520
     - ``release_1_5.rst``

   * - r15-5
     - before ``dedb514``
     - the regular stripes over the columns kept, Metal2 fill at 0.6 um; only TM2.c
     - +0.486
     - 0
     - +0.081
     - 1
     - 0, and TM2.c
     - die 3,550,520
     - ``release_1_5.rst``

   * - release-1.5a
     - ``dedb514``, fresh clone, pulled to ``c97b175``
     - make release: releases 1.0 to 1.4 and 2.0 to 2.2 rebuilt to their hashes, release 1.5 with repair aimed at 0.3 ns; its fill bound missed (+0.251 ns against +0.40 ns), and the cells per unit stopped on three netlists
     - +0.579
     - 0
     - +0.082
     - 6
     - 0, and TM2.c (not yet pending)
     - die 3,550,520
     - ``release_1_5.rst``

   * - release-1.5
     - ``d2128c2``, the clone of release-1.5a pulled
     - make release again on the same build: releases 1.0 to 1.4 and 2.0 to 2.2 equal to their hashes, release 1.5 filled with the slowest nets kept clear, its checks, SIGNOFF OPEN (29 passed, only TM2.c), fill bound +0.530, views and picture, 37 min
     - +0.579
     - 0
     - +0.082
     - 6
     - 0, and TM2.c (pending)
     - die 3,550,520
     - ``release_1_5.rst``

   * - release-1.5c
     - ``bc4666f``, fresh clone, empty build
     - make release from a clean checkout: releases 1.0 to 1.4, 2.0 to 2.2 and 1.5 equal to their hashes, every own check passed, SIGNOFF OPEN (29 passed, only TM2.c), 51.5 min, exit 0
     - +0.579
     - 0
     - +0.082
     - 6
     - 0, and TM2.c (pending)
     - die 3,550,520
     - ``release_1_5.rst``

   * - drc-extra-1.5
     - ``d2128c2``, the main build with the release's layout
     - the kit's main, extra and density rules on release 1.5's filled GDS, only TM2.c (pending)
     - 
     - 
     - 
     - 
     - 0, and TM2.c (pending)
     - die 3,550,520
     - ``release_1_5.rst``
   * - r16-1
     - ``766e51c`` to ``36fedd2``, the main build
     - release 1.6 from synthesis to the fill with release 1.5's fill rules, and the sign-off's logic, timing, layout and deck groups: Metal4's global density 34.14% (M4.j) and one window at 24.79% (M4Fil.h)
     - +0.566
     - 0
     - +0.081
     - 2
     - 3 (M4.j, M4Fil.h, TM2.c)
     - die 3,550,520
     - ``release_1_6.rst``
   * - r16-2
     - ``3e67bc9``, the main build
     - the fill again with Metal4's fill at 0.6 um: Metal4 36.69%, lowest window 26.48%, by the own density script
     - +0.530 (flow, filled)
     - 0
     - +0.080 (flow)
     - 2
     - 
     - die 3,550,520
     - ``release_1_6.rst``
   * - ci-1.6a
     - ``c1657ed``, fresh clone, empty ``HOME``
     - ``.ci/run``: the lock failed on the block's changed constraints file, which the lock holds
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_6.rst``
   * - release-1.6a, release-1.6b
     - ``6923e45`` and ``c1657ed``, fresh clones
     - make release, stopped: the first had r16-1's fill, the second the changed constraints file
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_6.rst``
   * - release-1.6
     - ``93ae67c``, fresh clone, empty build
     - make release from a clean checkout: release 1.6 alone, SIGNOFF OPEN (29 passed, only TM2.c), every own check passed but the current density (1.06, pending), 38.6 min, exit 2
     - +0.531
     - 0
     - +0.080
     - 2
     - 0, and TM2.c (pending)
     - die 3,550,520
     - ``release_1_6.rst``
   * - ci-1.6
     - ``93ae67c``, fresh clone, empty ``HOME``
     - ``.ci/run``: lock, design and bench of release 1.6, its unit benches and failing cases, its flow through global placement with its checks and the equivalence proof, its early sign-off and the model tests, passed in 226 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_6.rst``
   * - drc-extra-1.6
     - ``43805e2``, the main build, whose layout equals run release-1.6's
     - the kit's main, extra and density rules on release 1.6's filled GDS, only TM2.c (pending), 23.5 min
     - 
     - 
     - 
     - 
     - 0, and TM2.c (pending)
     - die 3,550,520
     - ``release_1_6.rst``
   * - current-density-1.6
     - ``fd488da``, run release-1.6's sign-off files
     - the current density of release 1.6 again, with the follow-pin rails judged by the rail model: rails at most 0.471 of the limit, other layers at most 0.232, vias at most 0.144, passed
     - 
     - 
     - 
     - 
     - 
     - die 3,550,520
     - ``current_density_1_6.rst``
   * - r23-1
     - ``ebbc589``, the main build
     - release 2.3 from synthesis to the fill and its sign-off: only TM2.c failing, its row not yet written; the fill's bound +0.046 ns against +0.05 ns, and check-floorplan without the release's settings
     - +0.114
     - 0
     - +0.081
     - 12
     - 0, and TM2.c
     - die 4,295,106
     - ``release_2_3.rst``
   * - r23-2
     - ``19a3c20`` and ``8c70517``, the main build
     - the fill again with the nets of the setup paths under 0.3 ns kept free, the sign-off (SIGNOFF OPEN, only TM2.c) and every own check: bound +0.064 ns; the pin check refused the pins' status until ``8c70517``
     - +0.114
     - 0
     - +0.081
     - 12
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``release_2_3.rst``
   * - ci-2.3
     - ``fcf793b``, fresh clone, empty ``HOME``
     - ``.ci/run``: lock, design and bench of releases 1.6 and 2.3, their unit benches and failing cases, their flows through global placement with their checks and equivalence proofs, their early sign-offs and the model tests, passed in 434 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_2_3.rst``
   * - release-2.3
     - ``fcf793b``, fresh clone, empty build
     - make release from a clean checkout: release 1.6 to its recorded hashes and release 2.3 from synthesis, each SIGNOFF OPEN (29 passed, only TM2.c) with every own check passed, 86.4 min, exit 0
     - +0.114
     - 0
     - +0.081
     - 12
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``release_2_3.rst``
   * - drc-extra-2.3
     - ``ca3bbd8``, the main build, whose layout equals run release-2.3's
     - the kit's main, extra and density rules on release 2.3's filled GDS, only TM2.c (pending), 33.1 min at 4 threads
     - 
     - 
     - 
     - 
     - 0, and TM2.c (pending)
     - die 4,295,106
     - ``release_2_3.rst``

Overflow and DRC come with global and detailed routing, which the placement runs did not reach.
For full-1 the WNS and hold columns are the flow's own report after detailed routing, and the second row gives the sign-off figures. For full-2 and the runs after it they are the sign-off figures, except where a row says (flow), the flow's own report after detailed routing.
The overflow of a routed run is the number of gcell edges over their adjusted capacity in the first global route.
The area column gives the synthesized area with macros for the depth trial and the die area for the placements.
