Release notes
=============

Crumhorn-TMU is released as a hard block in two speed grades.
The 140 MHz block runs at a core clock of 7.142 ns (releases 1.0 to 1.6), and the 160 MHz grade at 6.25 ns (releases 2.0 to 2.3).
Releases 1.0 to 1.4 and 2.0 to 2.3 share one outline and one set of pins, releases 1.0 to 1.4 and 2.0 to 2.2 also the places of the sixteen SRAMs, and releases 1.5 and 1.6 take a smaller outline with the same ports in the same order.
Release 1.6 is the block to deliver at 140 MHz and release 2.3 at 160 MHz.
Up to release 1.5 a release is a commit whose ``make release`` rebuilds every earlier release to the DEF and GDS hashes recorded in ``eco/``, then builds, checks and signs off its own layout; commit ``ae7695a`` did so for every release up to 1.5 (run release-1.5c).
From release 1.6 on ``make release`` builds only the delivered releases, 1.6 and 2.3, each from synthesis, and the scripts and patches of the earlier ECOs and metal revisions that they no longer need stay in the tree and run at that commit.
Later releases never change the frozen RTL, bench and constraints, which the lock holds.
Their RTL and bench changes are patches in ``eco/``, applied to a copy under ``build/``, a release whose constraints differ keeps its own copy of them in ``constraints/``, and each has its own sign-off configuration in ``signoff/`` with the block's locked limits and a ``[frozen]`` table.

Every figure below names its run, and ``runs/runs.rst`` lists the runs with their records.
Setup is timed at the slow corner (1.08 V, 125 C) with 5% OCV and 0.21 ns uncertainty, and hold at the fast corner with 50 ps.
TNS is 0 in every mode and corner of releases 1.0 to 1.4 and 2.0.
The sign-off's extraction does not see the metal fill, so from release 1.2 on the fill's timing bound is measured apart, with the fill held at ground in the router's own extraction.
Up to release 1.5 and in releases 2.0 to 2.2 the sign-off's power, on which the IR drop and the current density rest, is that of the whole virus run with its reset and last cycles, a few percent below the virus's own power; in releases 1.6 and 2.3 it is the virus's window of full traffic.
The current density of releases 1.6 and 2.3 judges the follow-pin rails by a model of each rail between its via stacks and every other layer and via by the sign-off's current file (run current-density-1.6, ``runs/current_density_1_6.rst``); the earlier releases' figures read Metal1 from the file as well.

Sign-off outcome
----------------

Releases 1.0 and 1.1 reached SIGNOFF PASS under the release bars.
Every later release ends SIGNOFF OPEN with one item open, the global density of TopMetal2 (TM2.c).
The kit's density deck judges that layer on the block, but TopMetal2 belongs to the chip and the block draws nothing there.
The sign-off has no setting that leaves a layer to the chip, so TM2.c stands in ``signoff/pending`` as a fault of the command, tried again on each release.
``make chip-layers`` stands in for it by finding no shape on any TopMetal2 or TopVia2 layer of the block's GDS, and ``make chip-layers-bad`` shows it failing on a copy with one TopMetal2 box.
The release bars allow nothing open, so these releases run their sign-off without ``--release``.
Until TM2.c can be closed the block is not signed off in the sense of SIGNOFF PASS.

Release 2.3
-----------

Release 2.3 is release 2.2, the 160 MHz grade, with release 1.6's two mends, built from synthesis on release 2.2's outline with release 2.2's pins, feed points and settings.
Its RTL is release 1.6's with ``IDCODE`` 0xAC7A5001, so a domain releases an edge in every cycle of a run of consecutive cycles, and each clock domain sees the other's reset only at its own clock's edges (Interface, Head window and Resets).
It reads its own constraints, ``constraints/release_2.3/``, the grade's with release 1.6's reset exceptions and the two 3.0 ns bounds on the crossing wires.
Its bench cases (``tests/cases/release_2.3``) are release 1.6's generated at 6.25 ns, where a minimum ``rst_n`` is exactly 24 cycles, and the unit benches of the reset flags and the TAP run at 6.25 ns.
Its fill keeps off the nets of the setup paths under 0.3 ns, because the first layout (run r23-1) left +0.046 ns with the fill grounded.
``make ci`` runs its lock, design and bench sign-off, its unit benches with their failing cases, its flow through global placement and its early sign-off, beside release 1.6's.

The release is commit ``fcf793b``.
Run release-2.3 (``make release`` in a fresh clone with an empty build, 86.4 min for releases 1.6 and 2.3, exit 0) built it and ended SIGNOFF OPEN with 29 checks passed and only TM2.c open; every own check passed, and its DEF and GDS equal those of the main build's run r23-2 (``eco/release_2.3.sha256``).
TNS is 0 in every mode and corner.
``runs/release_2_3.rst`` records the layouts and every figure against release 2.2.

.. list-table:: Targets of release 2.3, run release-2.3
   :header-rows: 1
   :widths: 28 30 42

   * - target
     - limit
     - result
   * - outline
     - release 2.2's, with its pins
     - 2536.32 um by 1693.44 um, every pin equal to ``flow/pins_r22.tsv`` (``make r23-pins-check``); 54.9% starting utilization against the requirements' 53% (pending)
   * - setup WNS, func and mbist
     - +0.10 ns at the sign-off, +0.05 ns with the fill's bound
     - +0.114 ns, +0.064 ns with the fill grounded (``make r23-fill-bound``)
   * - setup WNS, shift
     - +0.05 ns with the fill's bound
     - +1.075 ns, +1.029 ns with the fill grounded
   * - hold WNS, every mode
     - +0.050 ns with and without the bound
     - +0.081 ns, +0.087 ns with the fill grounded
   * - clock skew and insertion, every corner
     - 0.55 ns and 3.0 ns
     - skew 0.438 / 0.299 / 0.211 ns, insertion 2.201 / 1.418 / 0.973 ns (slow, typical, fast, the sign-off's parasitics); 0.404 / 0.266 / 0.176 ns and 2.114 / 1.357 / 0.918 ns with the flow's extraction
   * - one domain's edges in consecutive cycles
     - one edge a cycle at depth 1
     - 4 of 4 and 12 of 12 in ``+test=directed`` at 6.25 ns, ``status_late`` 0; release 2.2's RTL loses 1 and 9 of them (``make r23-bench-bad``)
   * - reset flags across the clocks
     - each changes only at its own clock's edges; no state that the interface does not give
     - ``make r23-reset-flags`` (316 and 277 flag changes) and ``make r23-reset-tap`` (19 resets around the copy withdraw the test, 4 keep the result, no test after a request left over a 150 ns reset, 6.6 ns of margin), each failing on release 2.2's RTL and the TAP's also without ``done_previous`` and with wires of 8 ns
   * - static IR drop at the virus's own power
     - 1.6% (19.2 mV) on each rail
     - VDD 18.04 mV (1.50%), VSS 11.07 mV (0.92%), at 141.6 mW, the sign-off's power of the virus from 1,750 ns to 15,750 ns
   * - current density at 1.25 times the virus's own power
     - the kit's DC limits on both rails
     - follow-pin rails at most 0.634 of the limit (VDD, rail model), Metal4 to TopMetal1 at most 0.351, vias at most 0.151 per cut (``make r23-current-density``)
   * - power, every corner
     - sustained at most 130.0 mW at the typical corner, virus above sustained at every corner
     - sustained 127.4 / 105.8 / 159.6 mW and virus 141.1 / 118.1 / 176.6 mW (typical, slow, fast, ``make r23-power``)
   * - spares and decap
     - every register within 150 um of a spare flip-flop clocked by the tree
     - 684 spares in 114 clusters, 141.5 um at most, every spare flip-flop on the tree; 25,152 decap cells (0.863 nF)
   * - density, DRC, LVS
     - the kit's limits; clean
     - every window within, lowest Activ window 32.21%, global Metal2 36.11%, Metal3 38.05%, Metal4 36.63%; 0 DRC but TM2.c (pending), also with the extra rules (``make drc-extra-2.3``, 33.1 min at 4 threads); LVS clean
   * - first global route
     - no worse than release 2.1's 12 overflowing edges; detailed routing clean
     - 12; 0 violations
   * - bench
     - every case on the RTL and both netlists, ``IDCODE`` 0xAC7A5001, coverage and mutants at their bars
     - 12 cases pass on the RTL (``make r23-bench``) and both netlists (sign-off bench and gatesim); 99.67% and 99.20%; 30 of 30 and 19 of 20, the survivor 104 proved equivalent on release 2.3's mutated netlist (75 s)
   * - port budgets
     - the grade's, the match interface at 65% of 6.25 ns
     - met in every mode; match +0.571 ns in and +0.981 ns out at 4.06 ns (``make r23-match-margin``)
   * - cells
     - about 32,000
     - 34,027 synthesized (sign-off), 32,627 without buffers and ties; 48,432 placed

.. list-table:: Make targets of release 2.3
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make release-2.3``
     - release 2.3 from synthesis to the filled GDS, its own checks, its sign-off with ``--record``, the fill's timing bound, the decap report, the match margin, the spares' clock, the current density, the IR maps, the mutant proof, its views and picture, and the hashes of its DEF and GDS in ``build/release_2.3/release_2.3.sha256``
   * - ``make release-2.3-hashes``
     - release 2.3 against ``eco/release_2.3.sha256``
   * - ``make r23-fill``, ``make r23-checks``, ``make r23-signoff``
     - release 2.3 in ``build/release_2.3``, its own checks and its sign-off
   * - ``make r23-bench``, ``make r23-reset-flags``, ``make r23-reset-tap``
     - its bench and unit benches at 6.25 ns, with the failing cases ``-bad`` on release 2.2's RTL

The picture of the block, ``runs/release_2_3_routed.png``, was drawn from the final DEF of run release-2.3 by the script of ``make routed-picture`` and reduced to 64 colours with Pillow, as release 1.6's was (``build/release_2.3/eco2/layout/finish/layout.png``), and ``runs/release_2_3_ir_vdd.png`` is ``make ir-maps``'s VDD map of that run reduced the same way.

Release 1.6
-----------

Release 1.6 is release 1.5 with two faults of its RTL mended, built from synthesis on release 1.5's outline with release 1.5's pins, feed points and settings.
A domain whose edges fall in consecutive cycles lost every edge after the third, because the head buffer of ``HEAD_DEPTH + 2`` markers sustained three markers in five cycles; it now holds ``HEAD_DEPTH + 4``, and a domain releases an edge in every cycle of such a run (Interface, Head window).
``trst_n`` reached the memory-test state machine, and the core reset reached the TAP's request logic, as flags that changed at any moment, so one clock edge could leave either machine split; each flag is now taken through two flip-flops of the reading clock, and the TAP completes a result only once ``done`` has read 0 at two ``tck`` edges (Interface, Resets).
``IDCODE`` is 0x9C7A5001, and release 1.6 reads its own constraints, ``constraints/release_1.6/``, the block's with the reset exceptions of the sampled flags and two 3.0 ns bounds on the crossing wires.
Its bench cases are generated at 7.142 ns, so every reset that stands for the minimum lasts exactly 150 ns, its sign-off takes the virus's window of full traffic as the power of its IR case, and ``make ci`` runs its flow, checks and early sign-off.

The release is commit ``93ae67c``.
Run release-1.6 (``make release`` in a fresh clone with an empty build, 38.6 min) built release 1.6 alone and ended SIGNOFF OPEN with 29 checks passed and only TM2.c open; every own check passed but ``make r16-current-density``, so the command exited 2.
Run current-density-1.6 read the sign-off files of that run again with the rail model, and the current density then passes (``runs/current_density_1_6.rst``).
TNS is 0 in every mode and corner.
``runs/release_1_6.rst`` records the faults, the review of their mend, the layouts and every figure against release 1.5.

.. list-table:: Targets of release 1.6, run release-1.6
   :header-rows: 1
   :widths: 28 30 42

   * - target
     - limit
     - result
   * - outline
     - release 1.5's, with its pins
     - 2307.84 um by 1538.46 um, every pin equal to ``flow/pins_r15.tsv`` (``make r16-pins-check``); 66.3% starting utilization against the requirements' 53% (pending)
   * - setup WNS, func and mbist
     - +0.47 ns at the sign-off, +0.40 ns with the fill's bound
     - +0.531 ns, +0.520 ns with the fill grounded (``make r16-fill-bound``)
   * - setup WNS, shift
     - met
     - +1.577 ns, +1.557 ns with the fill grounded
   * - hold WNS, every mode
     - +0.050 ns with and without the bound
     - +0.080 ns, +0.082 ns with the fill grounded
   * - clock skew and insertion, every corner
     - 0.6 ns and 3.0 ns
     - skew 0.463 / 0.305 / 0.216 ns, insertion 2.199 / 1.405 / 0.965 ns (slow, typical, fast, the sign-off's parasitics)
   * - one domain's edges in consecutive cycles
     - one edge a cycle at depth 1
     - 4 of 4 and 12 of 12 in ``+test=directed``, ``status_late`` 0; release 1.5's RTL loses 1 and 9 of them (``make r16-bench-bad``)
   * - reset flags across the clocks
     - each changes only at its own clock's edges; no state that the interface does not give
     - ``make r16-reset-flags`` (311 and 279 flag changes) and ``make r16-reset-tap`` (19 resets around the copy withdraw the test, 4 keep the result, no test after a request left over a 150 ns reset, 8.4 ns of margin), each with its failing case
   * - static IR drop at the virus's own power
     - 1.6% (19.2 mV) on each rail
     - VDD 14.05 mV (1.17%), VSS 8.44 mV (0.70%), at 124.5 mW, the sign-off's power of the virus from 2,000 ns to 18,000 ns
   * - current density at 1.25 times the virus's own power
     - the kit's DC limits on both rails
     - follow-pin rails at most 0.471 of the limit (VDD, rail model, run current-density-1.6), Metal4 to TopMetal1 at most 0.232, vias at most 0.144 per cut; run release-1.6 read 1.06 in a 0.25 um cell pin of VSS from the current file, which cannot be read on Metal1
   * - spares
     - every register within 150 um of a spare flip-flop clocked by the tree
     - 654 spares in 109 clusters, 140.0 um at most, every spare flip-flop on the tree
   * - density, DRC, LVS
     - the kit's limits; clean
     - every window within, lowest global Metal3 35.82%, Metal2 36.29%, Metal4 36.69% with Metal4's fill at 0.6 um; 0 DRC but TM2.c (pending), also with the extra rules (``make drc-extra-1.6``, 23.5 min at 8 threads); LVS clean
   * - first global route
     - at most 12 overflowing gcell edges; detailed routing clean
     - 2; 0 violations
   * - bench
     - every case on the RTL and both netlists, ``IDCODE`` 0x9C7A5001, coverage and mutants at their bars
     - 12 cases pass on the RTL (``make r16-bench``) and both netlists (sign-off bench and gatesim); 99.67% and 99.20%; 30 of 30 and 19 of 20, the survivor 104 proved equivalent on release 1.6's mutated netlist
   * - port budgets
     - read by synthesis and met
     - met in every mode; match +0.803 ns in and +1.189 ns out at 65% of 7.142 ns
   * - power, every corner
     - virus above sustained at every corner
     - sustained 111.9 / 92.9 / 140.2 mW and virus 124.0 / 103.7 / 155.2 mW (typical, slow, fast)
   * - cells
     - about 32,000
     - 33,566 synthesized (sign-off), 31,774 without buffers and ties; 46,920 placed

The picture of the block, ``runs/release_1_6_routed.png``, was drawn from the final DEF of run release-1.6 by the script of ``make routed-picture`` and reduced to 64 colours with Pillow:

.. code-block:: sh

   python3 -c 'from PIL import Image; Image.open("build/release_1.6/eco2/layout/finish/layout.png").convert("RGB").quantize(64, dither=0).save("runs/release_1_6_routed.png", optimize=True)'

Releases 1.5 and 2.2 keep both faults, and release 2.3 carries the mend to the 160 MHz grade.

Release 1.5
-----------

Release 1.5 is release 2.2's function at 140 MHz on an outline 17.3% smaller than release 1.4's, built from synthesis.
Its RTL is release 2.2's with ``IDCODE`` 0x8C7A5001, synthesized at 7.142 ns with the block's constraints and the port budgets, and its bench and cases are release 2.2's.
It keeps release 1.4's ports and the edge and order of every pin, on a die of 2307.84 um by 1538.46 um with 94 um pin channels, 10 um gaps, 40 um strips and an 802 um centre, all derived in the specification (Release 1.5).
The grid, the clock tree, the decap regions, the spares, the revision cells and the fill are laid out anew on that outline by the flow's scripts, with a TopMetal1 stripe of each net in each strip, Metal2's fill at the kit's least spacing, fill kept off the nets of the slowest paths, and the repairs aimed at 0.3 ns of slack.

The release is commit ``d2128c2``.
Run release-1.5a (``make release`` in a fresh clone of ``dedb514`` with an empty build, 59 min) rebuilt releases 1.0 to 1.4 and 2.0 to 2.2 to their hashes and built release 1.5, but its fill's bound missed the target (+0.251 ns) and the cells per unit stopped on three netlists.
With both fixed in ``d2128c2`` and the pending rows added, the clone was pulled and ``make release`` ran again on its build (run release-1.5, 37 min): every earlier release again equalled its hashes (their fill stages ran again with the changed fill script and gave the same layouts), release 1.5 was filled again with the slowest nets kept clear, and its sign-off ended SIGNOFF OPEN with 29 checks passed and only TM2.c open.
Run release-1.5c then ran ``make release`` in a fresh clone of ``bc4666f`` with an empty build (51.5 min, exit 0): every release from 1.0 to 2.2 and release 1.5 equalled its recorded hashes, every own check passed, and the sign-off gave the same verdict and the same figures as run release-1.5.
TNS is 0 in every mode and corner.
``runs/release_1_5.rst`` records the derivation's inputs, the trial outlines, the full layouts, the worst paths, the IR maps, the current density and every figure against release 1.4.

.. list-table:: Targets of release 1.5, run release-1.5
   :header-rows: 1
   :widths: 28 30 42

   * - target
     - limit
     - result
   * - outline
     - a 3:2 rectangle to within 0.5%, at most 3,650,000 um²
     - 2307.84 um by 1538.46 um, 3,550,520 um², ratio 1.5001; 64.2% starting utilization against the requirements' 53% (pending)
   * - setup WNS, func and mbist
     - +0.47 ns at the sign-off, +0.40 ns with the fill's bound
     - +0.579 ns, +0.530 ns with the fill grounded (``make r15-fill-bound``)
   * - setup WNS, shift
     - met
     - +1.702 ns, +1.681 ns with the fill grounded
   * - hold WNS, every mode
     - +0.050 ns with and without the bound
     - +0.082 ns, +0.083 ns with the fill grounded
   * - clock skew and insertion, every corner, the worse of both extractions
     - 0.6 ns and 3.0 ns
     - skew 0.362 / 0.241 / 0.169 ns, insertion 2.114 / 1.359 / 0.935 ns (slow, typical, fast, the sign-off's parasitics)
   * - static IR drop at the power of the whole virus run (113.5 mW, 6.7% below the virus's own 121.6 mW)
     - 1.6% (19.2 mV) on each rail
     - VDD 15.20 mV (1.27%), VSS 7.48 mV (0.62%)
   * - current density at 1.25 times the power of the whole virus run
     - the kit's DC limits on both rails
     - at most 0.79 of the limit (VDD Metal1 in a cell pin), vias at most 0.12 (``make r15-current-density``)
   * - spares
     - every register within 150 um of a spare flip-flop clocked by the tree
     - 600 spares in 100 clusters, 141.1 um at most, every spare flip-flop on the tree
   * - density, DRC, LVS
     - the kit's limits; extra rules at 0 besides TM2.c; clean
     - every window within, lowest Activ window 34.76%, Metal2 38.09%; 0 DRC but TM2.c (pending), also with the extra rules (``make drc-extra-1.5``, 25.9 min at 4 threads); LVS clean
   * - first global route
     - at most 12 overflowing gcell edges; detailed routing clean
     - 6 (TopMetal1); 0 violations
   * - bench
     - every case on the RTL and both netlists, ``IDCODE`` 0x8C7A5001, coverage and mutants at their bars
     - 12 cases pass on the RTL (``make r15-bench``) and both netlists (sign-off bench and gatesim); ``IDCODE`` 0x8C7A5001; 99.67% and 99.20%; 30 of 30 and 19 of 20, the survivor 104 proved equivalent on release 1.5's mutated netlist
   * - port budgets
     - read by synthesis and met
     - met in every mode; match +0.719 ns in and +1.447 ns out at 65% of 7.142 ns
   * - power, every corner, against release 1.4
     - virus above sustained at every corner
     - sustained 110.5 / 91.8 / 138.6 mW and virus 121.6 / 101.7 / 152.3 mW (typical, slow, fast), against release 1.4's 118.2 mW and 128.9 mW at the typical corner
   * - cells
     - against releases 1.4 and 2.2
     - 31,397 synthesized by the unit count, against 31,804 (1.4) and 32,113 (2.2); 42,930 placed

.. list-table:: Make targets of release 1.5
   :header-rows: 1
   :widths: 40 60

   * - target
     - what it does
   * - ``make r15-fill``
     - the filled layout in ``build/release_1.5``
   * - ``make r15-checks``, ``make r15-signoff``
     - its own checks (floorplan with its settings, regions, track usage and the checks of release 2.2) and its sign-off
   * - ``make r15-fill-bound``, ``make r15-match-margin``, ``make r15-current-density``
     - the fill's timing bound, the match interface's margin and the grid's current density
   * - ``make r15-virus-regions``
     - the virus's power per region of the new outline, which places the decap (``flow/virus_regions_r15.tsv``)
   * - ``make handoff-1.5``, ``make r15-lef-bad``, ``make r15-picture``
     - its views, with the abstract held to the new outline, release 1.4's ports and the new feed points, and the picture
   * - ``make drc-extra-1.5``
     - the kit's extra DRC rules on its filled GDS
   * - ``make release-1.5-hashes``
     - holds a later build to ``eco/release_1.5.sha256``

The picture of the block, ``runs/release_1_5_routed.png``, was drawn from the final DEF of run release-1.5 by the script of ``make routed-picture`` and reduced to 64 colours with Pillow:

.. code-block:: sh

   python3 -c 'from PIL import Image; Image.open("build/release_1.5/eco2/layout/finish/layout.png").convert("RGB").quantize(64, dither=0).save("runs/release_1_5_routed.png", optimize=True)'

Release 2.2
-----------

Release 2.2 is release 2.1 rebuilt from synthesis with its clock power recovered.
Clock gates with ``scan_en`` as their test enable hold seven kinds of register bank in the cycles in which they would take no new value, the SRAMs' test-path write and read enables follow the test enable, and ``IDCODE`` reads 0x7C7A5001.
Every port behaves as in release 2.1, cycle by cycle, and the bench and cases are release 2.1's.
The layout leaves out release 2.1's Metal4 straps at the centre's edges and aims the placement at 90% of the routing capacity.

The release is commit ``3eb9505``.
Run release-2.2 (``make release`` in a fresh clone of ``743a43d``, 65.5 min) rebuilt releases 1.0 to 1.4, 2.0 and 2.1 to their hashes and ended SIGNOFF OPEN with 29 checks passed and only TM2.c open.
The clone was pulled to ``e82763d`` before release 2.2's checks, which put one failing case after the run that it reads.
Two own checks of the run failed: the spare check's failing case passed on release 2.2's denser spares, and release 1.4's current density looked for its currents one folder too high.
With both fixed in ``e4a7bfd`` the clone was pulled to ``dfec5dc``, and release 1.4's current density and ``make drc-extra-2.2`` ran again on the same build.
The checks then stopped on the cells per unit, which gave no unit to the new gates outside the slices, and with that fixed in ``3eb9505`` ``make r22-checks`` ran again in full.
None of these changes touches the layout.
TNS is 0 in every mode and corner.
Its own targets are release 2.1's and the sustained run at the typical corner at most 130.0 mW by ``make power``, current density within the kit's limits on both rails, and the first global route no worse than release 2.1's 12 overflowing edges.
``runs/release_2_2.rst`` records the analysis of release 2.1's power, each change with its gain, the trials and every figure against release 2.1.

``make r22-equivalence`` is the sequential proof that release 2.2's RTL drives every port and every pin of the 16 SRAMs as release 2.1's RTL with release 2.2's ``IDCODE`` does, in every cycle after a reset of both clock domains, with ``clk`` and ``tck`` running and ``scan_en`` and ``test_mode`` held low.
The registers are not paired one to one, because a gated bank keeps a value that release 2.1 replaces in the cycles in which nothing reads it.
Every clock gate is read as the load enable of its registers, so a gate whose enable misses one load condition shows as a difference at a port.
The proof leaves out glitches on clocks and resets, the crossings between ``clk`` and ``tck``, the gates' latch timing, scan shift, test mode and any start without the reset.
Release 2.2's 75 undefined bits (the default arms of 12 parallel cases) are read as 0.
The SRAMs' test-path write and read enables, which release 2.1 ties high and release 2.2 drives with the test enable, are compared only while the test enable is high, because the kit's SRAM model reads every test-path input through a multiplexer on that enable.
Tools, section Release 2.2 against release 2.1, lists the checker's settings and what each of them leaves unproved.

The search is guided by seven middle designs, each of them checked against its neighbours as a whole block.
The first is release 2.2's RTL with the timeline and head window, the merge tree, the queue and its collar, the realignment unit and the vector input taken from release 2.1.
The later ones put back the timeline and head window, then the merge tree's gates one stage at a time from the ranked registers to the input registers, then the queue with the collar's test gate taken out, and then that gate.
With 2400 s of search on 4 threads (2391 s of wall time), every link up to the whole merge tree is proved.
The link that puts back the queue's capture and address gates stays open with no relation found, and the links of the collar's test registers and of the realignment unit and vector input are not reached, so the proof ends undecided and the target fails.
No trace shows a difference at a port.
``make r22-equivalence-bad`` runs the same proof on a copy of release 2.2 whose ``now_upper_load`` lacks the write of ``now``, and passes when it ends in a difference (at ``match_timestamp[10]`` after 30 cycles, in 10 s) with the timeline's gate among the suspects.

.. list-table:: Targets of release 2.2, run release-2.2
   :header-rows: 1
   :widths: 28 30 42

   * - target
     - limit
     - result
   * - setup WNS, func and mbist
     - +0.10 ns at the sign-off, +0.05 ns with the fill's bound
     - +0.180 ns, +0.076 ns with the fill grounded (``make r22-fill-bound``)
   * - setup WNS, shift
     - +0.05 ns with the fill's bound
     - +1.163 ns, +1.027 ns with the fill grounded
   * - hold WNS, every mode
     - +0.050 ns with and without the bound
     - +0.082 ns, +0.085 ns with the fill grounded
   * - clock insertion, slow / typical / fast
     - at most 3.0 ns
     - 2.210 / 1.427 / 0.975 ns with the sign-off's parasitics, 2.109 / 1.360 / 0.921 ns with the flow's extraction
   * - clock skew, slow / typical / fast
     - at most 0.55 ns
     - 0.368 / 0.255 / 0.171 ns with the sign-off's parasitics, 0.325 / 0.217 / 0.139 ns with the flow's extraction
   * - throughput, latency of a due marker, restart
     - 4 edges per cycle, at most 8 and 4 cycles
     - 4.00, 6 and 4
   * - power, sustained and virus, typical corner
     - sustained at most 130.0 mW, virus above sustained at every corner
     - 126.7 mW (105.2 mW slow, 158.9 mW fast) and 139.5 mW (116.6 mW slow, 174.6 mW fast), 130.1 mW for the whole virus run in the sign-off (``make r22-power``)
   * - static IR drop at the virus's power
     - 1.6% (19.2 mV) per rail
     - VDD 0.94% (11.27 mV), VSS 0.74% (8.88 mV)
   * - current density of the supply grid at 1.25 times the virus's power
     - the kit's DC limits, vias per cut
     - at most 0.72 of the limit (VSS Metal1 in a cell pin), vias at most 0.13 (``make r22-current-density``)
   * - cells
     - reported against release 2.1's
     - 32,097 synthesized by the sign-off's count against 32,382, 30,754 without buffers and ties against 31,125, 45,041 placed against 45,011
   * - spares and decap
     - every register within 150 um of a spare flip-flop, every spare flip-flop clocked by the tree
     - 666 in 111 clusters, none used, 139.1 um at most, 26,776 decap cells (0.923 nF)
   * - ``IDCODE``
     - 0x7C7A5001
     - 0x7C7A5001 on the RTL and both netlists
   * - layer density, DRC, LVS
     - the kit's limits, no violation
     - every window within, lowest Activ window 31.52%; 0 but TM2.c (pending), also with the extra rules (``runs/signoff_drc_extra_r22.txt``); LVS clean
   * - first global route
     - no worse than release 2.1's 12 overflowing edges
     - 6 (2 Metal3, 4 TopMetal1)
   * - coverage and mutants
     - 90% of lines and branches, 26 of 30 and 14 of 20
     - 99.67% and 99.20%, 30 of 30, 19 of 20 (survivor 104, as in releases 1.3 to 2.1, proved equivalent on the sign-off's netlist by ``make mutant-104-proof``)
   * - port budgets
     - the grade's, the match interface at 65% of 6.25 ns
     - met in every mode; match +0.817 ns in and +1.094 ns out at 4.06 ns, +0.279 ns and +0.557 ns at a fixed 4.6 ns (``make r22-match-margin``)

.. list-table:: Make targets of release 2.2
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make release``, ``make release-2.2``
     - releases 1.0, 1.1 and 1.2 rebuilt and held to their recorded hashes, then releases 2.0, 1.3 with 1.4, 2.1 and 2.2 side by side, release 2.2's own checks, its sign-off with ``--record``, the fill's timing bound, the decap report, the match margin, the spares' clock, the IR maps, the power breakdown of releases 2.1 and 2.2, the current density of releases 1.4, 2.1 and 2.2 with its failing cases, its views and picture, and the hashes of its DEF and GDS in ``build/release_2.2/release_2.2.sha256``
   * - ``make release-2.2-hashes``
     - release 2.2 against ``eco/release_2.2.sha256``
   * - ``make r22-fill``, ``make r22-power``
     - release 2.2 in ``build/release_2.2``, from synthesis to the filled GDS, and its power held to 130.0 mW
   * - ``make r22-checks``, ``make r22-signoff``
     - its own checks, the clock gates' test enables among them, and its sign-off
   * - ``make handoff-2.2``, ``make r22-picture``
     - its views, with the abstract compared with release 2.1's, and the picture of its routed block
   * - ``make mutant-104-proof``, ``make mutant-104-proof-bad``
     - its surviving mutant proved equal on the sign-off's mutated netlist, and a fault of the same register refuted (``doc/verification.rst``)
   * - ``make r22-equivalence``, ``make r22-equivalence-bad``
     - the sequential proof of its RTL against release 2.1's, and the same proof on a copy with the timeline's gate short of the write of ``now``, which must fail

Release 2.1
-----------

Release 2.1 is the 160 MHz grade rebuilt from synthesis on release 1.4's function.
An event that names no domain restarts nothing, and ``IDCODE`` reads 0x6C7A5001.
Synthesis reads the port budgets, and the layout adds spare cells, revision cells, decap and spare flip-flops clocked by the tree, on release 2.0's outline, pins and macro places.
The grade holds the clock skew to at most 0.55 ns.

The release is commit ``6d9ef1e``, and its sign-off in run release-2.1 (``make release`` in a fresh clone) ended SIGNOFF OPEN with 29 checks passed and only TM2.c open.
TNS is 0 in every mode and corner.
Its own targets are setup of at least +0.10 ns in func and mbist at the sign-off and +0.05 ns in every mode with the fill's bound, hold of at least +0.050 ns with and without the bound, skew of at most 0.55 ns by the worse of the two extractions, every register within 150 um of a spare flip-flop and every spare flip-flop clocked by the tree.
``runs/release_2_1.rst`` records its runs and sets every figure against release 2.0.

.. list-table:: Targets of release 2.1, run release-2.1
   :header-rows: 1
   :widths: 28 24 48

   * - target
     - limit
     - measured
   * - setup WNS, func and mbist
     - 6.25 ns, and +0.10 ns
     - +0.199 ns, and +0.206 ns with the fill grounded (bound at least +0.05 ns)
   * - setup WNS, shift
     - met
     - +1.258 ns, and +1.095 ns with the fill grounded
   * - hold WNS, every mode
     - +0.050 ns
     - +0.078 ns, and +0.081 ns with the fill grounded
   * - clock insertion, slow / typical / fast
     - at most 3.0 ns
     - 2.147 / 1.378 / 0.942 ns with the sign-off's parasitics, 2.043 / 1.321 / 0.899 ns with the flow's extraction
   * - clock skew, slow / typical / fast
     - at most 0.55 ns
     - 0.387 / 0.256 / 0.176 ns with the sign-off's parasitics, 0.346 / 0.232 / 0.155 ns with the flow's extraction
   * - throughput, eight domains at the minimum period
     - 4 edges per cycle
     - 4.00
   * - latency of a due marker, restart after a match
     - at most 8 and 4 cycles
     - 6 and 4
   * - static IR drop at the virus's power
     - 1.6% (19.2 mV) per rail
     - VDD 0.93% (11.20 mV), VSS 0.73% (8.75 mV)
   * - current density of the supply grid at 1.25 times the virus's power
     - the kit's DC limits, vias per cut
     - at most 0.67 of the limit (VDD Metal1 in a cell pin), vias at most 0.13 (``make r21-current-density``)
   * - power, virus and sustained, typical corner
     - virus above sustained
     - 149.3 mW (124.8 mW slow, 186.7 mW fast) and 136.9 mW (113.8 mW slow, 171.5 mW fast), 140.4 mW for the whole virus run in the sign-off
   * - cells
     - about 32,000 (ceiling 64,000)
     - 32,382 synthesized by the sign-off's count (32,398 with the 16 macros in synthesis's own), 31,125 without buffers and ties, 45,011 placed
   * - spares and decap
     - every register within 150 um of an unused spare flip-flop
     - 636 in 106 clusters, none used, every spare flip-flop clocked by the tree spares, 146.6 um at most, 26,463 cells (0.913 nF) decap
   * - ``IDCODE``
     - 0x6C7A5001
     - 0x6C7A5001 on the RTL and both netlists
   * - layer density
     - every window and global figure within the kit's limits
     - every window and global figure within, lowest Activ window 31.17%
   * - DRC and LVS
     - no violation
     - 0 but TM2.c (pending), also with the extra rules (``runs/signoff_drc_extra_r21.txt``), LVS clean
   * - coverage and mutants
     - 90% of lines and branches, 26 of 30 and 14 of 20
     - 99.65% and 99.13%, 30 of 30, 19 of 20 (survivor 104, as in releases 1.3 and 1.4)
   * - port budgets
     - the grade's budgets, the match interface at 65% of 6.25 ns
     - met in every mode; match +0.676 ns in and +1.128 ns out at 4.06 ns, +0.139 ns and +0.591 ns at a fixed 4.6 ns

.. list-table:: Make targets of release 2.1
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make release``, ``make release-2.1``
     - releases 1.0, 1.1 and 1.2 rebuilt and held to their recorded hashes, then releases 2.0, 1.3 with 1.4, and 2.1 side by side, release 2.1's own checks, its sign-off with ``--record``, the fill's timing bound, the decap report, the match margin, the spares' clock and its power, the IR maps with and without the centre's edge straps, its views and picture, and the hashes of its DEF and GDS in ``build/release_2.1/release_2.1.sha256``
   * - ``make release-2.1-hashes``
     - release 2.1 against ``eco/release_2.1.sha256``
   * - ``make r21-fill``
     - release 2.1 in ``build/release_2.1``, from synthesis with the port budgets to the filled GDS
   * - ``make r21-checks``
     - its own checks with the bench cases of ``tests/cases/release_2.1``, ``r21-bench-bad``, the clocked spares and the cells per unit against release 2.0
   * - ``make r21-signoff``, ``make r21-fill-bound``, ``make r21-match-margin``, ``make r21-ir-straps``
     - its sign-off, its fill bound, the match interface at 65% and at 4.6 ns, and the drop without the centre's edge straps
   * - ``make handoff-2.1``
     - its views, with the abstract compared with release 2.0's
   * - ``make r21-picture``
     - the picture of its routed block beside the map of its spares and decap
   * - ``make drc-extra-2.1``
     - the kit's extra DRC rules on it

Release 1.4
-----------

Release 1.4 is commit ``bfcee43``, the first metal-only revision of release 1.3.
An accepted match event that names no domain gives no ``match_restart`` and keeps ``match_timestamp``, and the revision cells step ``IDCODE`` to 0x5C7A5001.
The change is made with ten spare cells on Via1, Metal2, Via2 and Metal3, and no cell is added, removed or moved.
Its RTL and bench changes are the patches in ``eco/release_1.4/``, applied after release 1.3's to a copy in ``build/release_1.4/source``, and its netlist patch is ``eco/release_1.4/netlist_patch.tsv``.
The layout stages ``flow/r14_*.tcl`` work on release 1.3's routed, filled database.
The sign-off configuration ``signoff/crumhorn_tmu_r14.toml`` holds release 1.3's placement, base layers and Via3 to TopMetal1.

Run release-1.4 is ``make release`` in a fresh clone of that commit.
It rebuilt releases 1.0, 1.1, 1.2, 2.0 and 1.3 to their recorded hashes and ended SIGNOFF OPEN with 29 passed and only TM2.c open, with every own check passing (``runs/release_1_4.rst``, which sets every figure against release 1.3's).
Release 1.4 keeps release 1.3's own targets and adds those of a metal-only revision: no cell added, removed or moved, the base layers and Via3 to TopMetal1 unchanged, and the equivalence proof against the patched RTL's netlist.

.. list-table:: Targets of release 1.4, run release-1.4
   :header-rows: 1
   :widths: 24 22 36 18

   * - target
     - limit
     - measured
     - check
   * - core clock, every mode
     - 7.142 ns, and +0.47 ns in func and mbist
     - setup WNS +0.658 ns in func and mbist and +1.645 ns in shift, and with the fill grounded +0.613 ns and +1.503 ns (release 1.3: +0.615 ns and +1.503 ns)
     - sign-off slack and goals, ``make r14-fill-bound``
   * - hold, every mode
     - +0.050 ns
     - +0.081 ns, and +0.087 ns with the fill grounded
     - sign-off slack and goals, ``make r14-fill-bound``
   * - clock insertion delay
     - at most 3.0 ns
     - 2.150 ns slow, 1.383 ns typical and 0.951 ns fast with the sign-off's parasitics, 2.054, 1.325 and 0.904 ns with the flow's extraction
     - ``make clock-tree-signoff`` and ``make clock-tree`` on the filled layout
   * - clock skew, every register and macro clock pin
     - at most 0.6 ns
     - 0.419 ns slow, 0.282 ns typical and 0.199 ns fast with the sign-off's parasitics, 0.398, 0.262 and 0.183 ns with the flow's extraction
     - as above
   * - throughput, eight domains at the minimum period
     - 4 edges per cycle
     - 4.00
     - bench ``+test=sustained``
   * - latency of a due marker
     - at most 8 cycles
     - 6
     - bench ``+test=directed``
   * - restart after a match event
     - at most 4 cycles
     - 4, a reset inside the restart cancels it, and an event without a domain restarts nothing
     - bench ``+test=directed``, ``+test=reset_restart`` and ``+test=empty_events``
   * - static IR drop at the virus's own power, with the leakage of the spares and decap
     - 1.6% (19.2 mV)
     - 1.03% (12.33 mV) on VDD, 0.61% (7.36 mV) on VSS
     - sign-off ir, ``make ir-maps``
   * - current density of the supply grid at 1.25 times the virus's power
     - the kit's DC limits, vias per cut
     - at most 0.56 of the limit (VDD Metal1 in a cell pin), vias at most 0.12
     - ``make r14-current-density``
   * - power
     - virus above sustained
     - 128.9 mW against 118.2 mW at the typical corner over full traffic (107.8 against 98.3 slow, 161.3 against 148.1 fast), 121.3 mW for the whole virus run in the sign-off, and 20.6 uW of leakage from the spares and decap at the typical corner (release 1.3's decap report)
     - ``make power``, sign-off power
   * - cells
     - about 32,000 (ceiling 64,000)
     - release 1.3's cells in release 1.3's places: 44,399 placed without fill and decap, 26,626 decap cells, 624 spares (10 used) and 208 tie cells of the spares; the patched RTL resynthesizes to 31,788 standard cells, 30,226 without buffers and ties
     - sign-off size, placement and frozen, ``make spare-check``
   * - spare cells
     - every register within 150 um of an unused spare flip-flop
     - 140.2 um at most, median 64.2 um, 104 clusters, no spare flip-flop used, 614 spares left
     - ``make spare-check``, ``make spare-check-bad``
   * - ``IDCODE``
     - 0x5C7A5001 by the revision cells
     - 0x5C7A5001, checked by the bench on the RTL and both netlists
     - sign-off bench and gatesim
   * - metal-only revision
     - no cell added, removed or moved, base layers and Via3 to TopMetal1 unchanged
     - 0 added, removed, resized or moved, 51 nets rerouted on Metal2 and Metal3, new masks Via1, Metal2, Via2 and Metal3 only, every other mask and the Activ and GatPoly fill unchanged
     - sign-off frozen, ``make r14-mask-report``
   * - paths through the patch
     - reported at both corners, wire against 150 um
     - setup +2.987 ns at the slow corner and hold +0.403 ns at the fast corner at worst, 8 of its 21 nets longer than 150 um, the longest 396.6 um
     - ``make r14-paths``
   * - utilization at the start of placement
     - 53%
     - 53.01% (56.7% on the routed block)
     - ``make check-floorplan``, sign-off placement
   * - outline, pins, macros
     - those of release 1.3
     - die 2536.32 x 1693.44 um, every pin and the pin order of release 1.3, every SRAM at its release 1.2 and 1.3 place and orientation
     - sign-off frozen, ``make check-floorplan`` with release 1.2's macros, ``make handoff-1.4``
   * - layer density in the block's own windows
     - every window and global figure within the kit's limits
     - within on Activ to TopMetal1, lowest windows Activ 31.14% and Metal1 to Metal5 38.54%, 25.79%, 28.60%, 27.60% and 35.21%, global Activ 36.21%, GatPoly 24.70% and TopMetal1 30.97%, TopMetal2 empty as the chip's layer (TM2.c pending)
     - sign-off drc with the density deck, ``make density``
   * - routing, DRC and LVS
     - no violation
     - 0 router violations, 0 antenna faults, 0 DRC violations with the kit's main rules, LVS clean with the spares and decap, and 0 with the kit's extra and density rules but TM2.c, pending (``runs/signoff_drc_extra_r14.txt``)
     - sign-off, ``make drc-extra-1.4``
   * - equivalence
     - the netlists equal to the RTL
     - the revised layout's netlist proved equal to the patched RTL's resynthesized netlist, and compared with the patched RTL
     - sign-off equiv and rtl
   * - coverage
     - 90% of lines and branches
     - 99.65% and 99.13%
     - sign-off coverage
   * - mutants
     - 26 of 30, 14 of 20
     - 30 of 30 and 19 of 20; the survivor is control mutant 104 of ``tmu_mbist``, which the records of releases 1.3 and 1.4 took for the variant that ``make mutant-proof`` proves equal, not established (``runs/release_2_1.rst``)
     - sign-off mutants
   * - port budgets
     - the specification's budgets
     - met in every mode, with ``rst_n`` and ``trst_n`` timed by ``set_max_delay`` alone
     - sign-off constrained and slack (``runs/signoff_release14.txt``)

The cell counts are those of the sign-off.
``synth_cells`` counts every standard cell of the synthesized netlist and ``logic_cells`` the same without buffers and tie cells, both without the 16 macros.
The synthesis script's own ``counts.tsv`` counts the macros too (31,838 and 30,348 for release 1.3's netlist, 31,785 and 30,249 for release 1.2's).

Release 1.4 closed the first metal-only revision with the spares, its cone comparison, netlist patch and spare mapping, the held layers and the mask report with four new masks, and the paths through the patch.
It also added the bench's new case and checks with the model's option, the clock leaf of every spare flip-flop (review R27), the cause of release 1.3's higher VDD drop, the stop on constraint files that a tool cannot read, and a review of the revision (``doc/design_review.rst``, R30 to R32).

The patch runs about 1 mm from the centre to the west strip, so eight of its nets exceed the 150 um on which the spare spread was planned, with +2.987 ns of setup slack left.
Seven clusters' spare flip-flops lie 150 um to 289 um from their nearest eligible clock leaf.
The reported VDD drop of releases 1.3 and 1.4 (12.33 mV) stays above release 1.2's because of the way the IR analysis treats the decap cells' supply pins on a rail fed from one end (``make ir-compare``).
Metal2 straps could lower it but were not tried.
Release 1.4 differs from release 1.3's routed picture only in 51 nets on Metal2 and Metal3, which ``runs/release_1_4_changed_wires.png`` draws over release 1.3's layout (``make r14-picture``).

The picture of the block, ``runs/release_1_4_routed.png``, was drawn from the final DEF of run release-1.4, whose hash is that of ``eco/release_1.4.sha256``, by the script of ``make routed-picture`` and then reduced to 64 colours with Pillow, which matplotlib installs:

.. code-block:: sh

   QT_QPA_PLATFORM=offscreen LAYOUT_RELEASE=1.3 PLACED_DEF=build/release_1.4/layout/finish/crumhorn_tmu.def \
       PICTURE=build/r14_picture/layout.png openroad -no_init -threads 2 -exit scripts/layout_picture.tcl
   python3 -c 'from PIL import Image; Image.open("build/r14_picture/layout.png").convert("RGB").quantize(64, dither=0).save("runs/release_1_4_routed.png", optimize=True)'

.. list-table:: Make targets of release 1.4
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make release``, ``make release-1.4``
     - releases 1.0, 1.1, 1.2, 2.0 and 1.3 rebuilt and held to their recorded hashes, the revision on release 1.3's layout, its own checks, its sign-off with ``--record``, the fill's timing bound, the paths through the patch, the mask report, the spares' clock leaves, its views and its picture, and the hashes of its DEF and GDS in ``build/release_1.4/release_1.4.sha256``
   * - ``make release-1.4-hashes``
     - release 1.4 against ``eco/release_1.4.sha256``
   * - ``make r14-layout``
     - the revision in ``build/release_1.4``: patch check and spare mapping, pins moved, touched nets routed and spliced, fill cleared and GDS
   * - ``make r14-checks``
     - its own checks, with the bench cases of release 1.4, ``r14-bench-bad``, ``r14-empty-events-bad``, ``r14-start-bad``, ``r14-spares-bad`` and the mask report
   * - ``make r14-signoff``, ``make r14-fill-bound``, ``make r14-paths``
     - its sign-off, its fill bound and the paths through its patch
   * - ``make handoff-1.4``
     - its views, with the abstract compared with release 1.3's
   * - ``make r14-mask-report``, ``make r14-picture``
     - its masks against release 1.3's with ``mask-report-bad``, and the picture of its new wires
   * - ``make drc-extra-1.4``
     - the kit's extra DRC rules on it
   * - ``make spare-leaves``, ``make spare-leaves-bad``
     - the clock leaf that each spare flip-flop would take, with its arrivals before and after, and the failing case
   * - ``make ir-compare``, ``make ir-compare-bad``
     - release 1.3's VDD drop and current around its worst point against release 1.2's, and the failing case

Release 1.3
-----------

Release 1.3 is commit ``c7a0637``, release 1.2's sources built again from synthesis to the filled GDS with release 1.2's outline, pins, macro places and grid.
It adds 624 spare cells in 104 clusters, revision cells that let metal step the ``IDCODE`` version (0x4C7A5001), and 0.917 nF of decap.
Its RTL and bench changes are the patches in ``eco/release_1.3/``, applied after ECO 1's to a copy in ``build/release_1.3/source``, and its settings are ``flow/release_1.3.tcl``.
Its sign-off configuration ``signoff/crumhorn_tmu_r13.toml`` includes the block's locked limits, sets the density rules and holds release 1.2's ports, pins, pin order and outline.
Its own targets are setup of at least +0.47 ns in func and mbist at the sign-off and +0.40 ns with the fill's bound, hold of at least +0.050 ns, every register within 150 um of an unused spare flip-flop, and the worse of the two extractions for insertion and skew.

Run release-1.3 is ``make release`` in a fresh clone, which rebuilt releases 1.0, 1.1, 1.2 and 2.0 to their recorded hashes and ended SIGNOFF OPEN with 29 passed and only TM2.c open, with every own check passing (``runs/release_1_3.rst``).

.. list-table:: Targets of release 1.3, run release-1.3
   :header-rows: 1
   :widths: 40 60

   * - target
     - measured
   * - setup WNS, func and mbist
     - +0.658 ns, and +0.615 ns with the fill grounded
   * - setup WNS, shift
     - +1.645 ns, and +1.503 ns with the fill grounded
   * - hold WNS, every mode
     - +0.081 ns, and +0.087 ns with the fill grounded
   * - clock insertion, slow / typical / fast
     - 2.150 / 1.383 / 0.951 ns with the sign-off's parasitics, 2.051 / 1.323 / 0.902 ns with the flow's extraction
   * - clock skew, slow / typical / fast
     - 0.419 / 0.282 / 0.199 ns with the sign-off's parasitics, 0.401 / 0.264 / 0.184 ns with the flow's extraction
   * - power, virus and sustained, typical / slow / fast
     - 128.9 / 107.8 / 161.3 mW and 118.2 / 98.3 / 148.1 mW, 121.3 mW for the whole virus run in the sign-off
   * - static IR drop at the virus's power
     - 12.33 mV on VDD, 7.36 mV on VSS
   * - cells
     - 31,822 synthesized, 30,332 without buffers and ties, 44,399 placed without fill and decap
   * - spares, decap
     - 624 spares with 208 tie cells, 26,626 decap cells (0.917 nF)
   * - lowest density window and global, Activ
     - 31.14% and 36.21%
   * - DRC, LVS
     - 0 but TM2.c with the main, density and extra rules, LVS clean
   * - coverage, mutants
     - 99.65% and 99.13%, 30 of 30 and 19 of 20

Release 1.3 closed the spare cells over every register, the revision cells of ``IDCODE``, the decap placed by the virus's power per region with its report, the trunk nets' wider fill keep-out, a bench case with a reset inside the restart, and a review of these additions (``doc/design_review.rst``, R25 to R29).
In 189 of the 338 regions the decap stays below the goal of nine times the virus's switched capacitance (3.3 times over the whole logic region), because the hottest regions have little free room.
No dynamic IR analysis was run.

.. list-table:: Make targets of release 1.3
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make release-1.3``, ``make release-1.3-hashes``
     - release 1.3 as released, and its check against ``eco/release_1.3.sha256``
   * - ``make r13-fill``
     - release 1.3 to the filled GDS in ``build/release_1.3``
   * - ``make r13-checks``
     - its own checks, with the spare check, release 1.2's macro places and ``r13-macro-places-bad``
   * - ``make r13-signoff``, ``make r13-fill-bound``, ``make r13-decap-report``
     - its sign-off, its fill bound and its decap report
   * - ``make handoff-1.3``, ``make r13-picture``
     - its views, each read back, with the abstract compared with release 1.2's, and its picture beside the map of spares and decap (``runs/release_1_3_routed.png``)
   * - ``make drc-extra-1.3``
     - the kit's extra DRC rules on it
   * - ``make spare-check``, ``make spare-check-bad``
     - the spares' spread, and the check failing without a cluster
   * - ``make decap-capacitance``, ``make virus-regions``
     - the decap capacitance measured on the kit's netlist, and the virus's power by region from release 1.2's sign-off

Release 2.0
-----------

Release 2.0 is commit ``60e8b2a``, the 160 MHz grade.
It takes release 1.2's sources with ``IDCODE`` 0x3C7A5001 and builds them from synthesis to the filled GDS at 6.25 ns with release 1.2's outline, pins, macro places and grid.
Its RTL and bench changes are the patches in ``eco/grade_160/``, applied after ECO 1's to a copy in ``build/grade_160/source``.
Its constraints are in ``constraints/grade_160/``, its settings in ``flow/grade_160.tcl`` and its bench cases in ``tests/cases/grade_160/``.
Its sign-off configuration ``signoff/crumhorn_tmu_160.toml`` includes the grade's own locked limits and holds the ports, pins, pin order and outline of release 1.2.
Every target of the block holds for the grade, and the grade adds its own: setup of at least +0.10 ns in func and mbist at the sign-off and at least 0 with the fill's bound, and hold of at least +0.050 ns.
Release 2.0 has no spares, revision cells or decap.

Run release-2.0 is ``make release`` in a fresh clone, which rebuilt releases 1.0, 1.1 and 1.2 to their recorded hashes and ended SIGNOFF OPEN with 29 passed and only TM2.c open, with every own check passing (``runs/grade_160.rst``).

.. list-table:: Targets of release 2.0, run release-2.0
   :header-rows: 1
   :widths: 24 22 36 18

   * - target
     - limit
     - measured
     - check
   * - core clock
     - 6.25 ns, +0.10 ns in func and mbist
     - setup WNS +0.258 ns in func and mbist, +1.255 ns in shift
     - sign-off slack and goals
   * - setup with the fill grounded
     - at least 0 in every mode
     - +0.040 ns in func and mbist, +1.118 ns in shift
     - ``make grade-fill-bound``
   * - hold, fast corner, every mode
     - +0.050 ns
     - +0.076 ns, and +0.084 ns with the fill grounded
     - sign-off slack and goals, ``make grade-fill-bound``
   * - clock insertion delay
     - at most 3.0 ns
     - 1.963 ns slow, 1.270 ns typical, 0.865 ns fast
     - ``make clock-tree`` on the filled layout
   * - clock skew, every register and macro clock pin
     - at most 0.6 ns
     - 0.594 ns slow with the sign-off's parasitics (0.570 ns with the flow's extraction), 0.379 ns typical, 0.264 ns fast
     - ``make clock-tree`` on the filled layout and with the sign-off's parasitics, design review R23
   * - throughput, latency, restart
     - 4 edges per cycle, at most 8 cycles, at most 4 cycles
     - 4.00, 6 and 4
     - bench at 6.25 ns
   * - static IR drop at the virus's own power
     - 1.6% (19.2 mV)
     - 0.96% (11.46 mV) on VDD, 0.83% (9.95 mV) on VSS
     - sign-off ir, ``make ir-maps``
   * - power
     - virus above sustained
     - 147.9 mW against 135.6 mW at the typical corner over full traffic, 139.0 mW for the whole virus run in the sign-off
     - ``make power``, sign-off power
   * - cells
     - about 32,000 (ceiling 64,000)
     - 32,389 synthesized, 31,043 without buffers and ties, 43,856 placed
     - sign-off size and placement
   * - outline, pins, macros
     - those of release 1.2
     - die 2536.32 x 1693.44 um, every pin and the pin order of release 1.2, every SRAM at its release 1.2 place and orientation
     - sign-off frozen, ``make check-floorplan`` with release 1.2's macros, ``make handoff-2.0``
   * - layer density
     - every window and global figure within the kit's limits
     - within on Activ to TopMetal1, lowest windows Activ 29.90% and Metal1 to Metal5 39.15%, 26.52%, 29.23%, 28.32% and 35.76%, global Activ 35.22%
     - sign-off drc with the density deck, ``make density``
   * - DRC and LVS
     - no violation
     - 0 with the kit's main rules, 0 with its extra and density rules but TM2.c (pending), LVS clean
     - sign-off, ``make drc-extra-2.0``
   * - coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 99.65% and 99.13%, 30 of 30 and 20 of 20
     - sign-off coverage and mutants
   * - port budgets
     - the match interface at 65% of 6.25 ns (4.06 ns)
     - met, +0.533 ns at the match interface
     - the sign-off's port budget check, design review R24

Release 2.0 closed the grade at 6.25 ns with every target kept, its views and integration notes, and the control mutant of ``tmu_mbist`` that had survived since release 1.0, which the sign-off now settles as equivalent. ``make mutant-proof`` proves an RTL variant written from the mutant's description equal, which is not a proof of the mutant itself (``doc/verification.rst``).

Its synthesis could not read the port budgets, which lie outside the grade's folder, so the logic of its 847 vector, edge, status and match port bits was built for area, although its layout and sign-off met the budgets.
Synthesis now reads them and stops on any constraint file that it cannot read, and the grade's next release takes the fix (190 cells more at synthesis).
The rebuild of release 2.0 keeps the netlist synthesized without the budgets, so that it meets its recorded hashes.
The grade's margins are thin in two places: the skew is 0.594 ns against 0.6 ns with the sign-off's parasitics (0.570 ns with the flow's extraction, review R23), and setup with the fill grounded is +0.040 ns.
The match inputs keep 65% of the shorter period, as the grade's limits give them (review R24).

.. list-table:: Make targets of release 2.0
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make release-2.0``, ``make release-2.0-hashes``
     - release 2.0 as released, and its check against ``eco/release_2.0.sha256``
   * - ``make grade-fill``
     - the grade to the filled GDS in ``build/grade_160``, on release 2.0's netlist, which was synthesized without the port budgets (``GRADE_AS_RELEASED=`` synthesizes the grade with them)
   * - ``make grade-checks``
     - its own checks, with release 1.2's macro places and ``grade-macro-places-bad``
   * - ``make grade-signoff``, ``make grade-fill-bound``
     - its sign-off and its fill bound
   * - ``make handoff-2.0``
     - its views, each read back, with the abstract compared with release 1.2's
   * - ``make drc-extra-2.0``
     - the kit's extra DRC rules on it
   * - ``make mutant-proof``, ``make mutant-proof-bad``
     - ``tmu_mbist`` proved equal to a patched copy that clears ``withdrawn`` in every IDLE cycle, a reading of the surviving mutant, and a real fault of the same register refuted

Release 1.2
-----------

Release 1.2 is commit ``df86575``, ECO 2 on release 1.1's routed database.
It adds the block's own fill: wider plain fillers, metal fill on Metal1 to TopMetal1, and Activ and GatPoly fill, with every density window and global figure within the kit's limits.
No cell is added or moved, and no RTL changes.
The fill is made by ``flow/eco2_fill.tcl`` on the database and by ``scripts/front_fill.py`` on the stream, and the sign-off configuration is ``signoff/crumhorn_tmu_eco2.toml``.

Run release-1.2 is ``make release`` in a fresh clone, which rebuilt releases 1.0 and 1.1 to their recorded hashes and ended SIGNOFF OPEN with the density rules, 30 passed with lock and record, only TM2.c open and every own check passing (``runs/eco_2.rst``).

.. list-table:: Targets of release 1.2, run release-1.2
   :header-rows: 1
   :widths: 40 60

   * - target
     - measured
   * - setup WNS, func and mbist
     - +0.570 ns, bounded +0.513 ns with the fill grounded
   * - setup WNS, shift
     - +1.597 ns, bounded +1.143 ns
   * - hold WNS, every mode
     - +0.081 ns, bounded +0.081 ns
   * - clock insertion and skew, slow corner
     - 2.187 ns and 0.389 ns
   * - power, virus and sustained, typical corner
     - 129.19 mW and 118.39 mW, 121.59 mW for the whole virus run in the sign-off
   * - static IR drop at the virus's power
     - 10.29 mV on VDD, 8.14 mV on VSS
   * - DRC, LVS
     - 0 with the main rules, only TM2.c with the density and extra rules, LVS clean

Release 1.2 closed the block's fill, the fill's timing bound and the kit's extra DRC rules on the filled layout.

.. list-table:: Make targets of release 1.2
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make release-1.2``, ``make release-1.2-hashes``
     - release 1.2 as released, and its check against ``eco/release_1.2.sha256``
   * - ``make eco2``, ``make eco2-checks``, ``make eco2-signoff``
     - ECO 2 to the filled GDS in ``build/eco2``, the own checks on its layout (with ``eco2-start-bad``, ``eco2-rules-bad``, ``eco2-front-fill-bad`` and ``window-content-bad``), and its sign-off with ``make fill-bound``
   * - ``make fill-bound``, ``make fill-bound-bad``
     - setup and hold of every mode with the fill held at ground, against the ECO's targets
   * - ``make window-content``
     - what fills each density window of release 1.1, and a picture of its lowest window
   * - ``make density``, ``make density-bad``
     - each layer's density of the final GDS against the kit's density rules
   * - ``make drc-extra``
     - the kit's extra DRC rules, with the density rules, on the filled layout
   * - ``make handoff``, ``make handoff-bad``
     - the views of release 1.2: GDS with fill, LEF, Liberty and SPEF of each corner, SDC of each mode and both netlists, each read back
   * - ``make chip-layers``, ``make chip-layers-bad``
     - no shape on TopMetal2 or TopVia2 in the block's GDS, in place of TM2.c

Release 1.1
-----------

Release 1.1 is commit ``5ad1a11``, ECO 1 on release 1.0's routed database.
It sets ``IDCODE`` to 0x2C7A5001 and gives a hold slack of at least +0.050 ns at every endpoint of the fast corner, with 91 cells added and none moved.
Its RTL and bench changes are the patches in ``eco/``, applied to a copy in ``build/eco1/source``, its layout scripts are ``flow/eco_*.tcl``, and its sign-off configuration is ``signoff/crumhorn_tmu_eco1.toml``.

Run release-1.1 is ``make release`` in a fresh clone, which rebuilt release 1.0 to its recorded hashes and then reached SIGNOFF PASS of the ECO under the release bars, 31 passed with lock and record and nothing pending, with every own check passing (``runs/eco_1.rst``).

.. list-table:: Targets of release 1.1, run release-1.1
   :header-rows: 1
   :widths: 40 60

   * - target
     - measured
   * - setup WNS, func and mbist and shift
     - +0.570 ns and +1.597 ns
   * - hold WNS, every mode
     - +0.081 ns, and +0.153 ns at the typical corner
   * - clock insertion and skew, slow corner
     - 2.187 ns and 0.389 ns
   * - power, virus and sustained, typical corner
     - 129.19 mW and 118.39 mW, 121.59 mW in the sign-off
   * - static IR drop at the virus's power
     - 10.29 mV on VDD, 8.13 mV on VSS
   * - logic cells, placed cells
     - 30,258 and 43,764
   * - DRC, LVS
     - 0 with the main rules, LVS clean

Release 1.1 closed ECO 1 with its own sign-off, the hold margin at the SRAM inputs (``runs/eco_1_hold.rst``), the layer density of the released GDS and where the chip may fill (``doc/integration.rst``, ``runs/density.rst``), and the check of each target's needs.

.. list-table:: Make targets of release 1.1
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make release-1.1``, ``make release-1.1-hashes``
     - release 1.1 as released, and the check of its DEF and GDS against ``eco/release_1.1.sha256``
   * - ``make eco``, ``make eco-checks``, ``make eco-signoff``
     - ECO 1 to GDS in ``build/eco1``, the own checks on its layout (with ``eco-start-bad`` and ``eco-cones-bad``), and its sign-off
   * - ``make hold-paths``, ``make hold-compare``
     - hold paths taken apart into clock, data and library components, at global route, after routing and at sign-off
   * - ``make handoff-1.1``
     - the views of release 1.1

Release 1.0
-----------

Release 1.0 is commit ``a5565e8``, the block as built from the frozen RTL, scripts and constraints.
Run release-1 is ``make release`` in a fresh clone of that commit, now ``make release-1.0``, which reached SIGNOFF PASS under the release bars with 30 passed and nothing pending (``runs/release_1.rst``).

.. list-table:: Targets of release 1.0, run release-1
   :header-rows: 1
   :widths: 40 60

   * - target
     - measured
   * - setup WNS, func and mbist and shift
     - +0.570 ns and +1.597 ns
   * - hold WNS, every mode
     - +0.024 ns, and +0.131 ns at the typical corner
   * - clock insertion and skew, slow corner
     - 2.187 ns and 0.389 ns
   * - power, virus and sustained, typical corner
     - 129.18 mW and 118.39 mW, 121.59 mW in the sign-off
   * - static IR drop at the virus's power
     - 10.29 mV on VDD, 8.13 mV on VSS
   * - logic cells, placed cells
     - 30,233 and 43,677
   * - DRC, LVS
     - 0 with the main rules, LVS clean

The RTL was frozen at commit ``038d2c1``, when the outline joined the limits.
One change followed, ``e6e90cd``, which ties the write port's ``A_WEN`` and the read port's ``B_REN`` of each SRAM high, because power analysis counted each access at about half its energy with them driven (``runs/sram_power.rst``).
It left the outline unchanged and the bench, coverage and mutants passing.

``HEAD_DEPTH`` is 1, the depth whose cell count lies nearest the planned 32,000.
The depth trial's 31,731 cells at ``HEAD_DEPTH`` 1 (``runs/head_depth.rst``) are the synthesis script's count on the RTL of its time, before the later RTL changes.
The figures of run full-2 (31,788 and 30,324) belong to the RTL before the SRAM wrapper change.
The block is one flat level, so flat timing across a hierarchy does not apply.

Release 1.0 closed the specification (``doc/interface.rst``, ``doc/specification.rst``), the review table (``doc/design_review.rst``, R1 to R22), the reference model, the RTL and the self-checking bench with ten runs on the RTL and on both netlists.
It also closed coverage and mutants, the constraints of the three modes, synthesis, the fixed outline, scan insertion and stitching, port registers beside their pins, the clock tree and the test-mode reset tree.
The final power grid has its IR maps before and after (``runs/grid.rst``), and the power of both workloads is measured at three corners (``runs/power.rst``).
Routing, the GDS, the hand-off views with their read-back and the integration notes (``doc/integration.rst``) complete it, with the own checks of the clock tree, scan shift with the TAP in reset, four-state reset, power, IR maps, floorplan and port distances, the constraint reader and the hand-off views.
The picture of its routed block is ``runs/routed.png`` (run final-1), which releases 1.1 and 1.2 match at that scale without the fill, and the 160 MHz grade's is ``runs/grade_160_routed.png``.

.. list-table:: Make targets of release 1.0
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make signoff-1.0``, ``make release-1.0``, ``make release-1.0-hashes``
     - release 1.0 alone, as released, and the check of its DEF and GDS against ``eco/release_1.0.sha256``
   * - ``make drc-extra-1.0``
     - the kit's extra DRC rules on release 1.0's layout
   * - ``make handoff-views``
     - the views of release 1.0

Limits of these figures
-----------------------

The hand-off views have not been used by a chip-level run, and no density check has run on a chip with the block in it.
The fill's timing bound rests on the router's own extraction of grounded fill.
The SRAMs are black boxes to DRC and LVS.
