Make commands
=============

The Makefile builds the block, its later releases and its own checks in ``build/``.
Every target checks the programs, modules and files that it needs before its first stage (``scripts/check_needs.py``), and ``NEEDS_CHECK=0`` skips that check.
A target named ``NAME-bad`` feeds its check a damaged input under ``build/`` and passes only when the check fails with the expected message.
The release notes give the targets of each release with its figures.

Integration and releases
------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - command
     - result
   * - ``make ci``
     - the checks of continuous integration on releases 1.6 and 2.3: ``needs-bad``, the lock, design and bench sign-off of each, their unit benches and failing cases, ``r16-ci-flow``, ``r16-early``, ``r23-ci-flow``, ``r23-early`` and the model tests
   * - ``make ci-flow``
     - in a build folder, global placement, scan stitch, the floorplan check and its failing case, the equivalence proof and the constraint reader checks
   * - ``make function-signoff``
     - sign-off of the sources: lock, design, the bench on the RTL, coverage and mutants
   * - ``make model-tests``
     - tests of the reference model and of the generated cases
   * - ``make needs-bad``
     - the check of needs failing on a missing program and module
   * - ``make signoff``
     - releases 1.6 and 2.3 from a clean checkout to GDS, each with its own checks and its sign-off with ``--record`` (``r16-signoff``, ``r23-signoff``)
   * - ``make release``, ``make``
     - the delivered releases, 1.6 and 2.3 (``release-1.6``, then ``release-2.3``), each run whatever the other's result
   * - ``make release-1.0``, ``make release-1.1``, ``make release-1.2``, ``make release-2.0``, ``make release-1.3``, ``make release-1.4``, ``make release-2.1``, ``make release-2.2``, ``make release-1.5``
     - each earlier release as released, with every release before it held to its recorded hashes; these ran at commit ``ae7695a`` (run release-1.5c), and later commits do not run them
   * - ``make release-1.0-hashes`` to ``make release-1.5-hashes``, ``make release-1.6-hashes``, ``make release-2.3-hashes``
     - the DEF and GDS that make builds for each release against ``eco/release_*.sha256``
   * - ``make signoff-1.0``
     - release 1.0's layout with every own check and its sign-off
   * - ``make tool-versions``
     - the versions of the installed synthesis, layout, simulation and equivalence tools
   * - ``make clean``
     - removes everything in ``build/``

Flow of the block
-----------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - command
     - result
   * - ``make synth``
     - the netlist at the RTL's own ``HEAD_DEPTH``
   * - ``make synth-depths``
     - trial synthesis at ``HEAD_DEPTH`` 1, 2 and 3
   * - ``make floorplan``
     - outline, macros, keep-outs, rows and pins
   * - ``make scan``
     - scan flip-flops swapped in
   * - ``make grid``
     - the power grid, the final one unless ``GRID_VARIANT`` names the first
   * - ``make place``, ``make all``
     - global placement with the port regions
   * - ``make early-def``
     - the placed DEF
   * - ``make stitch``
     - scan chains stitched by location
   * - ``make early``
     - ``signoff run --early`` on the placed DEF, every mode and corner
   * - ``make placed-netlist``
     - the netlist of the placed design
   * - ``make equiv``
     - the placed netlist proved equal to the RTL
   * - ``make equiv-mutant``
     - the same proof refuting a netlist with one gate of the merge tree changed
   * - ``make cts``, ``make route``
     - clock tree, and routing
   * - ``make finish``
     - fill, DEF, netlist and GDS
   * - ``make picture``, ``make routed-picture``
     - pictures of the placed and of the routed block

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - command
     - result
   * - ``make bench``
     - every bench run on the RTL in the simulator
   * - ``make check-floorplan``, ``make check-floorplan-bad``
     - the placed design against the floorplan, port and scan targets, and a moved match register that must fail
   * - ``make sdc-check``
     - the constraint reader in the router and in OpenROAD, with a misnamed port that must fail
   * - ``make sdc-read-bad``
     - a copy of the constraints without ``budgets.sdc``, which synthesis, the floorplan stage and ``scripts/read_sdc.tcl`` must each refuse
   * - ``make clock-tree``, ``make clock-tree-signoff``
     - insertion delay and skew at every register and macro clock pin and every corner, with the flow's extraction or the sign-off's parasitics
   * - ``make scan-shift``, ``make scan-shift-bad``
     - a shift through every scan chain on the netlist, and chains with two links swapped or ``test_mode`` low that must fail
   * - ``make xcheck``, ``make xcheck-bad``
     - four-state reset on the RTL and the netlist, and a register never reset that must fail
   * - ``make power``, ``make power-bad``
     - power of the virus and the sustained workload at three corners, and swapped activity files that must fail
   * - ``make ir-maps``, ``make ir-maps-bad``
     - maps of the static IR drop of each rail, and a voltage file cut short that must be refused
   * - ``make ir-first``
     - the sign-off's power and IR check on the first grid, with its maps
   * - ``make ir-compare``, ``make ir-compare-bad``
     - release 1.3's drop and current around its worst VDD point against release 1.2's, and a power file cut short that must be refused
   * - ``make current-density``
     - the static current of every supply wire and via array of a sign-off's IR analysis against the kit's DC limits, on the layout and IR folder given by ``CURRENT_DENSITY_DEF`` and ``CURRENT_DENSITY_IR``
   * - ``make current-density-bad``
     - a copy of release 2.1 with one ``VDD`` Metal5 strap narrowed to 0.3 um, analysed again, which must fail on Metal5, and a current file with a row cut short that must be refused
   * - ``make density``, ``make density-bad``
     - each layer's density against the kit's density rules, and layouts without Metal3 or with empty SRAMs that must be refused
   * - ``make chip-layers``, ``make chip-layers-bad``
     - no shape on TopMetal2 or TopVia2 in the block's GDS, in place of TM2.c, and a copy with a TopMetal2 box that must fail
   * - ``make drc-extra``, ``make drc-extra-1.0``, ``make drc-extra-2.0``, ``make drc-extra-1.3``, ``make drc-extra-1.4``, ``make drc-extra-2.1``
     - the kit's extra DRC rules with its density rules, on release 1.2's filled layout and on those of releases 1.0, 2.0, 1.3, 1.4 and 2.1
   * - ``make fill-bound``, ``make fill-bound-bad``
     - setup and hold of every mode with the fill held at ground, and a missing layout, a mode without constraints and a missed target that must fail
   * - ``make hold-paths``, ``make hold-paths-bad``
     - hold paths taken apart into clock, data and library components, and parasitics that do not cover the design, which must be refused
   * - ``make hold-compare``
     - the same hold endpoints at global route, after routing and at sign-off
   * - ``make window-content``, ``make window-content-bad``
     - what fills each density window of release 1.1 with a picture of its lowest window, and a library without a plain filler that must be refused
   * - ``make mutant-proof``, ``make mutant-proof-bad``
     - ``tmu_mbist`` proved equal to a patched copy that clears ``withdrawn`` in every IDLE cycle (a reading of the surviving mutant, not the mutant itself), and a real fault of the same register refuted
   * - ``make mutant-104-proof``, ``make mutant-104-proof-bad``
     - the sign-off's mutated netlist with mutant 104 selected proved equal to the same netlist with none selected, from the run's mutants folder in ``MUTANTS_DIR``, and the same netlist with a fault of ``withdrawn`` under that select bit refuted (``doc/verification.rst``)
   * - ``make spare-check``, ``make spare-check-bad``
     - the spares' spread over every register, and a layout without the cluster nearest the die centre that must fail
   * - ``make spare-leaves``, ``make spare-leaves-bad``
     - the clock leaf that each spare flip-flop would take with its arrivals before and after, and a database without a spare flop or a folder without parasitics that must fail
   * - ``make decap-capacitance``, ``make decap-capacitance-bad``
     - capacitance and leakage of the kit's decap cells held to ``runs/decap_capacitance.tsv``, and a cell missing from the kit's netlist that must fail
   * - ``make decap-report``, ``make decap-report-bad``
     - the decap of each region against the virus's switched capacitance, and damaged inputs that must be refused
   * - ``make virus-regions``
     - the virus's power per region from release 1.2's sign-off, which places release 1.3's decap
   * - ``make mask-report``, ``make mask-report-bad``
     - the masks of a revision against release 1.3's, and copies with a Metal4 and a Via3 box or an unknown layer that must fail
   * - ``make changed-wires-picture``
     - the changed shapes of Metal1 to Metal3 and their vias over release 1.3, whole block and zoom

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - command
     - result
   * - ``make handoff-views``
     - GDS, LEF, Liberty and SPEF of each corner, SDC of each mode and both netlists of the build, each read back
   * - ``make handoff-bad``
     - an abstract without one signal pin and a timing view without one setup arc, which must be refused
   * - ``make handoff``, ``make handoff-1.1``, ``make handoff-2.0``, ``make handoff-1.3``, ``make handoff-1.4``, ``make handoff-2.1``
     - the views of releases 1.2, 1.1, 2.0, 1.3, 1.4 and 2.1, each later abstract compared with the one it must keep

ECO 1 and ECO 2
---------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - command
     - result
   * - ``make eco-source``
     - release 1.1's patched copy of the sources in ``build/eco1/source``
   * - ``make eco``, ``make eco-layout``
     - ECO 1 to GDS in ``build/eco1``, and its layout in a folder laid out as a build folder
   * - ``make eco-checks``, ``make eco-start-bad``, ``make eco-cones-bad``
     - the own checks on ECO 1's layout, with a moved start and unchanged cones that must be refused
   * - ``make eco-signoff``, ``make eco-function-signoff``
     - ECO 1's sign-off with its own checks, and its lock, design and bench as CI runs them
   * - ``make eco2``, ``make eco2-layout``
     - ECO 2 to the filled GDS in ``build/eco2``, and its layout as a build folder
   * - ``make eco2-checks``, ``make eco2-start-bad``, ``make eco2-rules-bad``, ``make eco2-front-fill-bad``
     - the own checks on the filled layout, with a moved start, a platform file without a layer and damaged fill inputs that must be refused
   * - ``make eco2-signoff``, ``make eco2-config``
     - ECO 2's sign-off with its own checks, and its configuration and fill rules as CI runs them

160 MHz grade
-------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - command
     - result
   * - ``make grade-source``
     - the grade's patched copy of the sources in ``build/grade_160/source``
   * - ``make grade-synth``, ``make grade-place``, ``make grade-route``, ``make grade-finish``
     - the grade's stages on release 1.2's pins
   * - ``make grade-fill``
     - the grade to the filled GDS in ``build/grade_160``
   * - ``make grade-checks``, ``make grade-macro-places-bad``
     - the own checks on the grade's layout, and a flipped SRAM that must fail
   * - ``make grade-fill-bound``
     - the grade's timing with the fill held at ground
   * - ``make grade-signoff``, ``make grade-function-signoff``
     - the grade's sign-off with its own checks, and its lock, design and bench as CI runs them
   * - ``make grade-picture``
     - the picture of the grade's routed block

Release 1.3
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - command
     - result
   * - ``make r13-source``
     - release 1.3's patched copy of the sources in ``build/release_1.3/source``
   * - ``make r13-synth``, ``make r13-place``, ``make r13-route``, ``make r13-finish``
     - release 1.3's stages on release 1.2's pins
   * - ``make r13-fill``
     - release 1.3 to the filled GDS in ``build/release_1.3``
   * - ``make r13-checks``, ``make r13-macro-places-bad``
     - the own checks on release 1.3's layout, and a flipped SRAM that must fail
   * - ``make r13-fill-bound``, ``make r13-decap-report``
     - its timing with the fill held at ground, and its decap report with the leakage that the spares and decap add
   * - ``make r13-signoff``, ``make r13-function-signoff``
     - its sign-off with its own checks, and its lock, design and bench as CI runs them
   * - ``make r13-picture``
     - the picture of its routed block beside a map of its spare clusters and decap

Release 1.4
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - command
     - result
   * - ``make r14-source``, ``make r14-synth``
     - release 1.4's patched copy of the sources in ``build/release_1.4/source``, and its netlist
   * - ``make r14-bench``, ``make r14-bench-bad``, ``make r14-empty-events-bad``
     - release 1.4's bench cases, release 1.3's RTL failing the empty-event check, and a case without empty events that must fail
   * - ``make r14-start-bad``, ``make r14-spares-bad``
     - a moved start, a patch without one gate input and a net on the held layers, which must be refused
   * - ``make r14-patch``, ``make r14-layout``
     - the revision on release 1.3's layout, and its layout as a build folder
   * - ``make r14-checks``
     - the own checks on the revised layout with their failing cases
   * - ``make r14-paths``, ``make r14-paths-bad``
     - every path through the patch at both corners, and missing parasitics that must stop the report
   * - ``make r14-fill-bound``
     - its timing with the fill held at ground
   * - ``make r14-current-density``
     - the current density of its supply grid in the sign-off of ``make release-1.4`` (``R14_CURRENT_IR``)
   * - ``make r14-signoff``, ``make r14-function-signoff``
     - its sign-off with its own checks, and its lock, design and bench as CI runs them
   * - ``make r14-mask-report``, ``make r14-picture``
     - its masks against release 1.3's, and the picture of its changed wires
   * - ``make r14-rerouted``, ``make r14-rerouted-bad``
     - the nets whose pins or wiring differ from release 1.3's, against the route stage's list, and the failing cases

Release 2.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - command
     - result
   * - ``make r21-source``, ``make r21-synth``
     - release 2.1's patched copy of the sources at 6.25 ns in ``build/release_2.1/source``, and its netlist with the port budgets
   * - ``make r21-bench``, ``make r21-bench-bad``
     - every case of ``tests/cases/release_2.1`` on the copy's RTL, and the runs that must fail on release 1.4's and release 2.0's RTL, without a case and on a withdrawn memory test
   * - ``make r21-place``, ``make r21-route``, ``make r21-finish``, ``make r21-fill``
     - its layout stages, the hold repair on the routed database and the fill
   * - ``make r21-checks``
     - the own checks on the filled layout with their failing cases, the clocked spares included
   * - ``make r21-fill-bound``, ``make r21-decap-report``
     - its timing with the fill held at ground, and its decap report with the leakage that the spares and decap add
   * - ``make r21-current-density``
     - the current density of its supply grid in its sign-off
   * - ``make r21-match-margin``, ``make r21-match-margin-bad``
     - the match interface's slack at 65% of 6.25 ns and at 4.6 ns, and missing parasitics that must stop it
   * - ``make r21-spare-clock-power``
     - the clock power of the spare flip-flops on the tree, and release 2.0's layout, which must fail
   * - ``make r21-signoff``, ``make r21-function-signoff``
     - its sign-off with its own checks, and its lock, design and bench as CI runs them
   * - ``make r21-picture``
     - the picture of its routed block beside a map of its spare clusters and decap
   * - ``make virus-regions-160``
     - the virus's power by region of release 2.0 at 6.25 ns, which sizes release 2.1's decap
   * - ``make spare-clocked-bad``, ``make spare-clock-bad``
     - a spare flip-flop whose clock is tied again, which the spare check and the spares' clock leaves must refuse

Release 2.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - command
     - result
   * - ``make r22-source``, ``make r22-synth``
     - release 2.2's patched copy of the sources at 6.25 ns in ``build/release_2.2/source``, and its netlist
   * - ``make r22-bench``, ``make r22-bench-bad``
     - every case of ``tests/cases/release_2.1`` on the copy's RTL, and release 2.1's RTL, which must fail on ``IDCODE`` alone
   * - ``make r22-place``, ``make r22-route``, ``make r22-finish``, ``make r22-fill``
     - its layout stages, the hold repair on the routed database and the fill
   * - ``make r22-power``, ``make r21-power``
     - the power of both workloads on the filled layout at three corners, as ``make power`` gives it, with its failing cases
   * - ``make r22-power-breakdown``, ``make r21-power-breakdown``, ``make power-breakdown-bad``
     - where the power goes at the typical corner, by group, unit, clock level, SRAM part, clock gate and free-running register bank, and release 2.1's activity on release 2.2's layout, which must be refused
   * - ``make r22-checks``
     - the own checks on the filled layout with their failing cases, as for release 2.1, and the clock gates' test enables
   * - ``make r22-gate-check``, ``make r22-gate-check-bad``
     - every clock gate's test enable on ``scan_en``, its enable from the logic and scan registers behind it, and a copy with one gate's test enable on ``test_mode``, which must fail
   * - ``make r22-fill-bound``, ``make r22-decap-report``, ``make r22-match-margin``, ``make r22-spare-clock-power``
     - its timing with the fill held at ground, its decap report, the match interface's slack at 65% of 6.25 ns and at 4.6 ns, and the spares' clock power
   * - ``make r22-current-density``, ``make r14-ir-currents``, ``make r21-ir-currents``
     - the current density of its supply grid in its sign-off, and the sign-off's power and IR analysis of releases 1.4 and 2.1 for theirs
   * - ``make r22-signoff``, ``make r22-function-signoff``
     - its sign-off with its own checks, and its lock, design and bench as CI runs them
   * - ``make r22-unit-cells``
     - cells per unit of release 2.1's and release 2.2's synthesized netlists
   * - ``make r22-picture``, ``make handoff-2.2``
     - the picture of its routed block, and its views, whose abstract must equal release 2.1's
   * - ``make drc-extra-2.2``
     - the kit's extra DRC rules on its filled GDS

Release 1.5
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - command
     - result
   * - ``make r15-source``, ``make r15-synth``
     - release 1.5's patched copy of the sources at 7.142 ns in ``build/release_1.5/source``, and its netlist
   * - ``make r15-bench``, ``make r15-bench-bad``
     - every case of ``tests/cases/release_2.1`` on the copy's RTL at 7.142 ns, and release 2.2's RTL, which must fail on ``IDCODE`` alone
   * - ``make r15-floorplan``, ``make r15-place``, ``make r15-cts``, ``make r15-route``, ``make r15-finish``, ``make r15-fill``
     - its layout stages on the outline of ``flow/release_1.5.tcl`` with release 1.4's pin order, the hold repair on the routed database and the fill
   * - ``make r15-virus-regions``
     - release 1.5 laid out without decap in ``build/release_1.5_regions``, with the virus's power per region for ``flow/virus_regions_r15.tsv``
   * - ``make r15-power``
     - the power of both workloads on the filled layout at three corners, with its failing cases
   * - ``make r15-checks``
     - the own checks on the filled layout with their failing cases, as for release 2.2, the floorplan check with release 1.5's settings, the regions, the track usage and the cells per unit
   * - ``make r15-floorplan-regions``, ``make r15-floorplan-regions-bad``
     - cells, decap and wires along each region of release 2.2's and release 1.5's routed layouts, and a layout short of a component or of its wires, which must be refused
   * - ``make r15-track-usage``, ``make r15-track-usage-bad``
     - the share of each layer's tracks that the routed wires take over the centre, in 20 um tiles, and a layout without wires, which must be refused
   * - ``make r15-gate-check``, ``make r15-gate-check-bad``
     - every clock gate's test enable on ``scan_en``, and a copy with one on ``test_mode``, which must fail
   * - ``make r15-unit-cells``
     - cells per unit of release 1.5's netlist against release 1.4's and against release 2.2's
   * - ``make r15-fill-bound``, ``make r15-decap-report``, ``make r15-match-margin``, ``make r15-spare-clock-power``, ``make r15-current-density``
     - its timing with the fill held at ground, its decap report, the match interface's slack at 65% of 7.142 ns, the spares' clock power and the current density of its grid
   * - ``make r15-signoff``, ``make r15-function-signoff``
     - its sign-off with its own checks, and its lock, design and bench as CI runs them
   * - ``make r15-picture``, ``make handoff-1.5``, ``make r15-lef-bad``
     - the picture of its routed block, its views, whose abstract must have the new outline, release 1.4's ports in their order and a supply shape on each new feed point, and release 1.4's abstract, which must fail that check
   * - ``make drc-extra-1.5``
     - the kit's extra DRC rules on its filled GDS

Release 1.6
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - command
     - result
   * - ``make r16-source``, ``make r16-synth``
     - release 1.6's patched copy of the sources at 7.142 ns in ``build/release_1.6/source``, and its netlist
   * - ``make r16-bench``, ``make r16-bench-bad``
     - every case of ``tests/cases/release_1.6`` on the copy's RTL, and release 1.5's RTL in its own bench, which must lose edges of both bursts of ``directed`` as late
   * - ``make r16-reset-flags``, ``make r16-reset-flags-bad``
     - the unit bench of both reset flags in the simulator and in Verilator, and release 1.5's RTL, whose flags change between clock edges and must fail it
   * - ``make r16-reset-tap``, ``make r16-reset-tap-bad``
     - the unit bench of the TAP's result under a core reset and of a request pending over a reset, and a TAP without ``done_previous`` and wires of 8 ns, which must fail it
   * - ``make r16-pins``, ``make r16-pin-table``, ``make r16-pin-table-check``
     - the pins-only DEF from ``flow/pins_r15.tsv``, the table written from release 1.5's layout, and the table compared with it (both need release 1.5's layout, and so the earlier releases' targets)
   * - ``make r16-floorplan``, ``make r16-place``, ``make r16-cts``, ``make r16-route``, ``make r16-finish``, ``make r16-fill``
     - its layout stages on release 1.5's outline and pins, the hold repair on the routed database and the fill
   * - ``make r16-ci-flow``, ``make r16-early``
     - its flow through global placement with the checks of ``ci-flow``, and the early sign-off on its placed DEF
   * - ``make r16-power``, ``make r16-checks``
     - the power of both workloads at three corners, and the own checks on the filled layout with their failing cases, as for release 1.5, with every pin held to the table (``r16-pins-check``, ``r16-pins-check-bad``)
   * - ``make r16-fill-bound``, ``make r16-decap-report``, ``make r16-match-margin``, ``make r16-spare-clock-power``, ``make r16-current-density``, ``make r16-track-usage``
     - its timing with the fill held at ground, its decap report, the match interface's slack, the spares' clock power, the current density of its grid at the sign-off's currents with the rail model's failing case, and the track usage over the centre
   * - ``make r16-signoff``, ``make r16-function-signoff``
     - its sign-off with its own checks, and its lock, design and bench as CI runs them
   * - ``make r16-picture``, ``make handoff-1.6``, ``make r16-lef-bad``, ``make drc-extra-1.6``
     - the picture of its routed block, its views, whose abstract must have release 1.5's outline and a supply shape on each feed point, a narrower abstract that must fail that check, and the kit's extra DRC rules on its filled GDS

Release 2.3
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - command
     - result
   * - ``make r23-source``, ``make r23-synth``
     - release 2.3's patched copy of the sources at 6.25 ns in ``build/release_2.3/source``, and its netlist
   * - ``make r23-bench``, ``make r23-bench-bad``
     - every case of ``tests/cases/release_2.3`` on the copy's RTL at 6.25 ns, and release 2.2's RTL in its own bench, which must lose edges of both bursts of ``directed`` as late
   * - ``make r23-reset-flags``, ``make r23-reset-flags-bad``
     - the unit bench of both reset flags at 6.25 ns in the simulator and in Verilator, and release 2.2's RTL, whose flags change between clock edges and must fail it
   * - ``make r23-reset-tap``, ``make r23-reset-tap-bad``
     - the unit bench of the TAP at 6.25 ns, and a TAP without ``done_previous``, wires of 8 ns and release 2.2's TAP, which must each fail it
   * - ``make r23-pins``, ``make r23-pin-table``, ``make r23-pin-table-check``
     - the pins-only DEF from ``flow/pins_r22.tsv``, the table written from release 1.2's final layout, whose pins releases 2.0 to 2.2 copy, and the table compared with it (both need release 1.2's layout)
   * - ``make r23-floorplan``, ``make r23-place``, ``make r23-cts``, ``make r23-route``, ``make r23-finish``, ``make r23-fill``
     - its layout stages on release 2.2's outline and pins, the hold repair on the routed database and the fill, which keeps off the nets of the setup paths under 0.3 ns
   * - ``make r23-ci-flow``, ``make r23-early``
     - its flow through global placement with the checks of ``ci-flow``, and the early sign-off on its placed DEF
   * - ``make r23-power``, ``make r23-checks``
     - the power of both workloads at three corners with the sustained run held to 130.0 mW, and the own checks on the filled layout with their failing cases, with every pin held to the table (``r23-pins-check``, ``r23-pins-check-bad``)
   * - ``make r23-fill-bound``, ``make r23-decap-report``, ``make r23-match-margin``, ``make r23-spare-clock-power``, ``make r23-current-density``
     - its timing with the fill held at ground, its decap report, the match interface's slack, the spares' clock power, and the current density of its grid with the rail model's failing case
   * - ``make r23-signoff``, ``make r23-function-signoff``
     - its sign-off with its own checks, and its lock, design and bench as CI runs them
   * - ``make release-2.3``, ``make release-2.3-hashes``
     - release 2.3 from a clean checkout with its sign-off, views, picture and hashes, and its DEF and GDS against ``eco/release_2.3.sha256``
   * - ``make r23-picture``, ``make handoff-2.3``, ``make r23-lef-bad``, ``make drc-extra-2.3``
     - the picture of its routed block, its views, whose abstract must have release 2.2's outline and a supply shape on each feed point, a narrower abstract that must fail that check, and the kit's extra DRC rules on its filled GDS
