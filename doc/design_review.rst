Design review
=============

The plan of the block, now ``doc/specification.rst``, was reviewed against the requirements before design work.
The review worked concrete cases through the plan: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the hazards of the design.
Each row below is a case that failed under the plan as first written, with the fix that the plan then took.
The fixes are carried by ``doc/specification.rst`` and ``doc/interface.rst``.

Rows R1 to R14 are the findings of that review.
Rows R15 to R18 are cases found later by reading the plan against the requirements.
They also failed under the plan, and the specification now settles them.
Rows R19 to R22 were found by reading the first signed-off block (run full-2) against the plan, and R22 by the IR map that followed R19.
Rows R23 and R24 come from a review of the 160 MHz grade (release 2.0) against the requirements, the plan and the grade's sign-off reports, by a reading that had no part in the grade's changes.
It recomputed the skew, the port budgets and the slack at every SRAM pin in every mode from the sign-off's parasitics and reports, and found both cases within their limits but with less margin than the documents gave.

Rows R25 to R29 come from a review of release 1.3's additions (spare cells, revision cells and decap) against the requirements and the plan, by a reading that had no part in them, on the first layout of release 1.3 (run r13-1).
It recomputed the spare distances, the decap targets and the delays of a metal fix from the layout, the Liberty and the platform's wire values, and evaluated the capture logic of the version bits.
The second layout (run r13-2) and the specification carry the fixes.

Rows R30 to R32 come from a review of release 1.4's metal-only revision, its plan in the specification and its ECO stages, by a reading that had no part in them, on the trial layout of run r14-1.
It worked the cycles around an event that names no domain, the memory test and reset through the RTL and proved the new ``tmu_realign`` against the function's definition and against release 1.3 in every reachable state (k-induction, smtbmc with z3), compared the GDS of both releases layer by layer, and read the paths, loads and slews of the new nets in the trial sign-off.
It found no fault in the cycles, the modes, the reset, the timing or the held layers.

Rows R33 to R38 come from a review of release 2.1's plan (the specification's section Release 2.1, its settings, the changed clock-tree and spare scripts, its make targets and sign-off configuration) by a reading that had no part in them, on the trial layout of run r21-1.
It recomputed the skew with both extractions, traced every spare flip-flop's clock, reset and data nets, read the SRAM read paths and the port budgets in the trial sign-off's reports, and worked the release's targets through its make targets.
It found the clock plan, the timing and the budgets within their targets on the trial, and the faults below in the scripts and documents that carry the plan.
Row R39 was found while the release was built.

Rows R40 to R43 come from a review of release 2.2's power analysis and its list of changes (the record's analysis, the patches of ``eco/release_2.2/`` and the SRAM's Liberty and model), by a reading that had no part in them, before the release's layout.
It worked each gated bank through the cycles of a flush, a write of ``now``, a memory test's start and end and each reset against release 2.1's RTL, priced one macro's clock pins in the power analysis at the workloads' duties, and ran bounded equivalence checks of the timeline with a head window and of the merge tree against release 2.1 (smtbmc with z3, 5 to 8 cycles).
It found no change of behaviour at the ports, in a reset, a mode change or scan, and every estimate made on the sustained run, and the faults below in the SRAM change, the clock-tree stage and the record.

Bench runs are named by their plusarg.
The bench runs named here pass on the RTL and on both netlists, and the checks on the routed block pass, in run final-1 (``make signoff`` from a clean checkout), and ``runs/`` records each run with its result.

Rows R44 to R52 come from a review of release 1.5's floorplan and grid derivation (the specification's section Release 1.5, its settings, the pin, placement and grid scripts and the sign-off configuration's feed points), by a reading that had no part in them, on the trial layouts of runs r15-1 and r15-3 and the first full layout of release 1.5 (run r15-4), before the layout that was signed off.
It recomputed the stack against the rows, the channel rows and tracks, the outline's area and ratio, every pin's track, spacing and span, and the feed trunks against the feed points, and ran the floorplan check with release 1.5's settings.
It found the pins, the stack, the outline and the feed points sound, and the faults below.
Rows R53 and R54 were found by the sign-off of runs r15-1 and r15-4.

Rows R55 and R56 are faults of release 1.5's RTL, found after its release by working cases through the interface's rules, and release 1.6 mends both.
Rows R57 to R62 come from a review of that mend (the patches of ``eco/release_1.6/``, the interface's sections Domain pipeline, Head window and Resets, the specification's crossings, the constraints and the sign-off configuration) by a reading that had no part in it, on release 1.6's first layout.
It ran the burst cases at every depth, random runs against the head window's bound, every use of both reset flags with delays injected on the crossing wires, the four-state reset check, the sign-off's crossings and the timer on the new paths, and found the counters, the quiesce, the lead, ``R`` and ``vec_ready``, test mode and the crossings sound, and the faults below.
Row R63 is the same two faults in the 160 MHz grade, which release 2.3 mends, and row R64 was found by reading the sign-off's current file of release 1.6 against its layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Under sustained traffic a match is registered in cycle 0 but the slices act in cycle 3, so a vector accepted in cycle 2 is placed after ``T`` and its domain runs one vector ahead of the others. A marker pair split across the flush also leaves an old marker in the emptied queue.
     - serious
     - The flush clears every register from the vector port to the SRAM write register, a pending second marker included, and words accepted on a flushed stream in cycles 1 to 3 are discarded.
     - ``+test=directed``, with a match in each cycle from 0 to 4 of a vector's path, configuration packets included
   * - R2
     - With the queue empty, a vector with offsets 0 and 128 puts both edges in one cycle. The second marker reaches the window a cycle after the first and is dropped as late, so a ``RESTART_LEAD`` derived from the first marker loses an edge after each restart.
     - serious
     - The lead is stated for the later marker (9 cycles), and the reset value of ``RESTART_LEAD`` (12) is derived from it.
     - ``+test=directed``, a vector at the lead itself and one cycle short, after reset and after a restart
   * - R3
     - Two edges of one domain at one instant (offsets 256 and 256) tie on fraction and domain. They either share lane 0 with the OR of two types or both vanish without an overflow flag. A type-0 marker could also lead a real edge at the same instant.
     - serious
     - Edges are grouped by fraction and occurrence, with the lowest domain leading, so two edges of one domain at one instant take two lanes. Type 0 writes no marker.
     - ``+test=directed`` (same-domain and cross-domain coincidence, vectors without edges), checked against the reference model
   * - R4
     - At the minimum period of four cycles each SRAM port is busy every second cycle, as in the sustained run, so a virus defined by a higher queue rate (133 mW of macro power) cannot be produced.
     - serious
     - Full rate is one write and one read per pair every two cycles. The virus complements all period, offset, type and fraction bits from one vector to the next, with all clock gates open and no overflow.
     - ``make power`` on the final netlist, virus 84.8 mW against sustained 77.2 mW (run full-1)
   * - R5
     - With the queues running, ``A_MEN`` or ``B_MEN`` is 1 in the cycle before ``BIST_EN`` rises, which the datasheet forbids. After the test the pointers still count markers that the March sequence has overwritten, and the overwritten words come out as markers of arbitrary times, which are dropped as late or block the window until their cycle comes.
     - serious
     - All slices are quiesced with an idle cycle on each side of both ``BIST_EN`` edges, and all domains are flushed and parked after the test.
     - ``+test=mbist``, started in mid-traffic and followed by traffic, on RTL (the final netlist comes with the routed block)
   * - R6
     - ``rst_n`` asserted just before the ``tck`` edge that copies the test result clears done and the fail flags while the ``tck`` copy of done is still 1, so the TAP reads a false pass or a changing bit. The TAP also accepted a test start during ``rst_n``.
     - serious
     - Results are copied into ``tck`` registers reset only by ``trst_n``. A reset flag makes the TAP refuse starts during ``rst_n``, the same holds for ``trst_n`` towards ``clk``, and each reset lasts at least 150 ns. From release 1.6 each flag is sampled by the clock that reads it (R56).
     - ``+test=resets``, each reset alone and both together at the minimum length, and ``+test=crossing_reset`` and ``+test=crossing_trst``, in each cycle of each transfer between the clocks
   * - R7
     - ``now`` wraps after 2^48 cycles (23.3 days at 140 MHz). After the wrap a magnitude compare marks all markers late or blocks the windows.
     - serious
     - Compares are taken modulo 2^48, and ``NOW_LOAD`` lets a run start just before the wrap.
     - ``+test=wrap``, started shortly before the wrap
   * - R8
     - The farthest sinks are about 2.6 mm from the ``clk`` pin, and a tree built under the fanout limit of 8 spends 2.8 to 4.1 ns at the slow corner against the limit of 3.0 ns.
     - serious
     - A trunk of large buffers every 0.8 to 1 mm on Metal5 and TopMetal1 is built by script, and the tree is budgeted at 2.5 ns.
     - ``make clock-tree`` on the routed block, 2.131 ns insertion and 0.381 ns skew at the slow corner (run full-1)
   * - R9
     - Choosing the depth whose cell count is nearest 32,000 could select depth 1, which drops the second of two edges in one cycle.
     - minor
     - No change to the rule, because the requirements accept depths 1 to 3. The interface states what the chosen depth releases per cycle. The trial synthesis gave 31,731 cells at depth 1 and 42,121 at depth 2, so ``HEAD_DEPTH`` is 1 and the second of two edges of one domain in one cycle is dropped as late.
     - ``+test=directed``, two edges of one vector in one cycle at the chosen depth
   * - R10
     - ``tck`` was declared only in ``func``, which left the TAP registers unclocked and the TAP ports untimed in ``shift`` and ``mbist``.
     - minor
     - ``tck`` is declared at 50 ns in every mode.
     - the early sign-off run in every mode
   * - R11
     - The stock grid without TopMetal2 has no Metal5 to reach the SRAMs' Metal4 supply pins, and its stripes miss the feed points, so the map before the grid work could not be made on it.
     - minor
     - The first grid adds the Metal5 straps over the macros and the TopMetal1 trunks on the feed points.
     - the sign-off IR run on the first grid, 0.78% on VDD, kept as the map before the grid work (``make ir-maps``, run full-1)
   * - R12
     - The hold delay cells on the SRAM inputs, two per data and address input and one per enable at the slow corner, about 2,000 in all, were missing from the area and the cell count.
     - minor
     - Inputs without a function are tied, and the delay cells count in the channel area and in the cell count that sets the depth.
     - the hold repair of run full-1, 1,410 cells, which leaves depth 1 nearest the planned count
   * - R13
     - Vector pins over the strips would sit about 735 um from their registers in the centre.
     - minor
     - All vector pins stand over the centre, domains 0 to 3 west of the middle.
     - the floorplan check in CI
   * - R14
     - Late is found when a marker reaches the window and not in an output cycle, so a late pulse on ``edge_overflow`` had no defined cycle.
     - minor
     - ``edge_overflow`` carries overflow only, and late goes to ``status_late``.
     - late and overflow cases of ``+test=directed`` and ``+test=random_light``
   * - R15
     - A vector waiting at a full queue during a match was taken as the first vector after the restart and misaligned its domain.
     - serious
     - On flushed streams ``vec_ready`` is 1 in the drain cycles 2 and 3 and all words accepted in cycles 1 to 3 are discarded, so a waiting word is consumed and the new pattern starts at ``T``.
     - ``+test=directed``, full queue with a word waiting
   * - R16
     - The ``clk`` side synchronizer of the ``trst_n`` flag would hold scanned flip-flops in reset during scan while the TAP is held in reset.
     - serious
     - Its reset input is ``trst_n`` OR ``test_mode``, so no ``clk`` flip-flop is held by ``trst_n`` in test mode.
     - ``make scan-shift``, every chain shifted bit for bit with ``test_mode`` at 1 and ``trst_n`` held low on the stitched netlist; with ``test_mode`` at 0 the same run fails (``make scan-shift-bad``)
   * - R17
     - ``rst_n`` during the copy of the test results could report a faulty SRAM as passed.
     - serious
     - Each macro has a pass bit that is 0 after reset and is set only at the end of a complete test without a miscompare, so a reset can only clear a pass.
     - ``+test=crossing_reset``, with ``rst_n`` in each cycle of the result transfer
   * - R18
     - Domains had no defined start time after a memory test or a reset.
     - serious
     - After reset and after a memory test all domains are parked with ``vec_ready`` at 0 until a match event restarts it on a common ``T``.
     - ``+test=resets`` and ``+test=mbist``, parked domains after reset and after the memory test
   * - R19
     - The IR case counted each SRAM access at about half its energy. The wrapper drove ``A_WEN`` and ``B_REN`` from the registers of ``A_MEN`` and ``B_MEN``, and power analysis evaluates the Liberty's ``when`` conditions over independent pin probabilities, so a write weighed P² instead of P. The virus's power and the signed-off drop were about 35 mW short.
     - serious
     - ``A_WEN`` and ``B_REN`` (and their BIST twins) are tied high, which the datasheet's operation table allows, so the memory enable alone selects an access.
     - the sign-off's power check (run record "SRAM access power") and ``make power``, which fails when a macro's power falls below its accesses at the Liberty's energy
   * - R20
     - The match input registers were placed up to 950 um from the west pins, so the 2.3 ns left inside the block went to the wire before the register, and the place moved with each run.
     - minor
     - The first registers of each interface stand in regions beside their pins, and the floorplan check bounds each interface's pin-to-register distance.
     - ``make check-floorplan`` and ``make check-floorplan-bad`` in CI
   * - R21
     - In test mode ``rst_n`` bypasses its synchronizer and drives about 7,300 reset pins against its one-period bound, which the flow did not repair (0.137 ns left in run full-2), and the hold exception from ``rst_n`` also hid removal behind the bypass.
     - minor
     - The repairs after the tree see the shift mode and keep 1.0 ns in hand on that bound, and removal is checked behind both bypasses, for a release at the clock edge at the pin.
     - the sign-off's slack check in the shift mode at both corners
   * - R22
     - At the corrected SRAM power the first grid drops 17.4 mV on ``VDD`` in the east strip, 1.45% against the 1.6% limit, because the outer columns are fed across the macros by 2 um Metal5 straps from 10 um feed stripes.
     - serious
     - The final grid widens the feed stripes into 30 um trunks and the macro straps to 4 um, and takes every other regular stripe out of the centre, where the map leaves room.
     - the sign-off's IR check on the final grid, and the map of the first grid at the same power (``make ir-first``)
   * - R23
     - The grade's macro clock lead makes a macro the earliest clock pin. With the sign-off's slow parasitics the skew over every register and macro clock pin is 0.594 ns, from ``g_domain[2]``'s upper macro to ``g_domain[1]``'s ``last_time[42]``, 6 ps under the limit, where ``make clock-tree`` with the flow's extraction gives 0.570 ns. A branch may lead by up to 0.47 ns, which would pass the limit.
     - minor
     - No change to release 2.0, which meets the limit. The specification records both figures and bars a larger lead without measuring the skew again.
     - ``make clock-tree`` on the grade's layout; the review's measurement on the sign-off's parasitics (``runs/grade_160.rst``)
   * - R24
     - The requirements give the match interface as 4.6 ns, 65% of the 140 MHz period, with the compare logic across the die as the reason. The grade's limits hold it to 65% of 6.25 ns, 4.06 ns. At a fixed 4.6 ns outside delay ``match_valid`` to ``u_realign.match_named[2]`` misses by 0.005 ns at the slow corner.
     - minor
     - The grade keeps 65%, as its locked limits give it, and the integration notes tell the chip that the compare logic must deliver the match inputs 0.54 ns sooner than for release 1.2.
     - the sign-off's port budget check of the grade (+0.533 ns at 4.06 ns)
   * - R25
     - The decap goal of nine times the switched capacitance cannot be met where the virus draws hardest. The hottest region switches 5.51 pF, so the goal is 49.6 pF, about 1,400 ``sg13g2_decap_8`` cells and more than the region's area. Run r13-1 placed 6.7 pF there (ratio 1.22), 0.81 nF in all, and 199 of 222 regions stayed below the goal.
     - serious
     - The specification keeps nine times as the goal, drops its claim of a 10% droop, states that half of the free sites bounds each region, and points to the reached ratio of each region in the decap report.
     - ``make r13-decap-report`` (the regions below the goal and the reached ratio of each)
   * - R26
     - With one of the five further kinds in each cluster, every XOR2, MUX2, AOI21, OAI21 and buffer stood in 20 or 21 of 104 clusters. The nearest XOR2 was up to 633 um from a register and 289 um from the worst head-select path, where the two legs of a fix would lose about 0.79 ns against about 0.24 ns of slack above the target.
     - serious
     - Each cluster holds two of the further kinds in turn, so each kind stands in two clusters of five, and the spare check gives the reach of every kind. A fix on the worst paths still needs the nearest cluster, as the specification states.
     - ``make spare-check`` (reach of each kind) on run r13-2
   * - R27
     - The plan connected a used spare flop to the nearest leaf buffer of the tree, a net of at most eight sinks. 54 of the 104 nearest leaf nets already drive eight sinks, and 49 stand behind a clock gate, so that flop would break the fanout limit or clock only with an unrelated bank.
     - minor
     - The specification names the nearest leaf that is not behind a clock gate and drives fewer than eight sinks, or a spare buffer on a leaf net.
     - ``make spare-leaves`` lists the leaf of each cluster with its fanout and the arrivals at the slow corner before and after, on release 1.4 (``runs/release_1_4.rst``)
   * - R28
     - The plan costed a spare flop at 150 um as 0.12 ns, the ``Q`` wire only, and set it against the 0.47 ns target. The ``D`` wire adds 0.12 ns to 0.29 ns more, and the budget is the slack above the target.
     - minor
     - The specification gives 0.24 ns to 0.41 ns for both wires and sets it against the slack of the paths that a fix touches.
     - the paths through release 1.4's patch at both corners (``make r14-paths``); the patch uses no spare flop
   * - R29
     - A gap of free sites was counted in the region that holds its middle, so long gaps carried decap into neighbouring regions: 18.9 pF stood in 18 regions with no switched capacitance.
     - minor
     - Gaps are split at the region edges, and each region fills only its own sites.
     - ``make r13-decap-report`` on run r13-2
   * - R30
     - The bench, the model and the cases still described release 1.3 when the revision's layout was first built: the ``directed`` run on release 1.4's RTL expected the pulse of its empty event in cycle 629 and ``match_timestamp`` 0x267 from then on, 273 mismatches, and the bench's memory-test probe waited for a pulse that an empty event no longer gives.
     - serious
     - The model takes release 1.4's behaviour as an option, release 1.4's changed cases stand in their own folder, the bench patches check every empty event without the model's values and probe the memory test with a named event, and release 1.4's sign-off runs them on the RTL and both netlists.
     - bench ``+test=empty_events``, ``+test=directed`` and ``+test=random_light`` on the RTL and both netlists; ``make r14-bench-bad``
   * - R31
     - The plan names a mask report of the revision against release 1.3, but no target compared the two GDS files, and the sign-off's frozen check reads the DEF, which holds no Activ or GatPoly fill, so nothing guarded the front-end fill or the GDS of Via3 to TopMetal1.
     - minor
     - ``make r14-mask-report`` compares the GDS files mask by mask, fails on a change outside Metal1 to Metal3 and Via1 and Via2, and ``make mask-report-bad`` shows it failing on a copy with a Metal4 and a Via3 box.
     - ``make r14-mask-report`` in release 1.4's checks
   * - R32
     - The finish cleared fill around every box of every new via, also the Metal1 enclosure of a Via1 that lands on a cell pin. The drawn Metal1 did not change, yet one Metal1 fill shape of 10 um2 was removed, so the revision needed a Metal1 mask for nothing.
     - minor
     - A Via1 enclosure on Metal1 clears no fill, because it lands on metal of its own net that the fill already keeps its space from. The mask report shows that the drawn Metal1 stays unchanged.
     - ``make r14-mask-report`` on release 1.4
   * - R33
     - The spare check still required every spare input to be held by a tie cell of its cluster, ``CLK`` included. On run r21-1 it failed on all 107 spare flip-flops, whose clocks the tree now drives, and its failing case then failed for that reason as well as for the removed cluster.
     - serious
     - ``scripts/spare_cells.py --clocked-flops`` traces each unused spare flip-flop's ``CLK`` up through buffers to the ``clk`` port, fails behind a clock gate or on any other driver, and still holds ``D`` and ``RESET_B`` to the cluster's tie cell. Release 2.1's checks run it so.
     - ``make spare-check`` in release 2.1's checks; ``make spare-clocked-bad`` (a copy with one flop's clock moved to its tie net)
   * - R34
     - Release 2.1's copy of the sources could not be built. No case folder of release 2.1 existed, the generator refused release 1.4's cases at 6.25 ns, and without a bench patch the bench read the 7.142 ns cases of ``tests/cases`` and ``tests/cases/release_1.4`` whatever its design description named, with neither ``reset_restart`` nor ``empty_events`` among its runs. The grade's memory-test withdraw step was also left out.
     - serious
     - ``generate_cases.py --release 2.1`` writes all twelve cases at 6.25 ns under release 1.4's function into ``tests/cases/release_2.1``. Release 2.1's bench patches read only that folder and carry the grade's withdraw step.
     - ``make r21-source r21-bench``, and the sign-off's bench and gatesim on release 2.1
   * - R35
     - The bench kept release 1.4's ``IDCODE`` of 0x5C7A5001 against release 2.1's RTL, which reads 0x6C7A5001, so every run that reads ``IDCODE`` would fail.
     - serious
     - ``eco/release_2.1/idcode_bench.patch`` sets 0x6C7A5001.
     - ``make r21-bench``; ``make r21-bench-bad``, which must see release 1.4's RTL fail on ``IDCODE`` alone
   * - R36
     - The target that was to report the match interface's margin at 65% of 6.25 ns and at a fixed 4.6 ns had no recipe, so it passed without measuring anything. On the trial the sign-off gives ``match_valid`` +0.678 ns at 4.06 ns, so about +0.141 ns at 4.6 ns, and the outputs +1.263 ns.
     - minor
     - ``scripts/match_margin.tcl`` times both budgets on the filled layout with the sign-off's slow parasitics and fails on parasitics that do not exist.
     - ``make r21-match-margin r21-match-margin-bad`` in release 2.1's sign-off
   * - R37
     - The macro branches took their last delay cell only when more than 0.12 ns short of their aim, but ``sg13g2_buf_2`` adds about 0.07 ns there, so three branches stopped 0.11 ns to 0.12 ns short and the leads reached 0.38 ns at the tree's estimate, not the 0.25 ns to 0.31 ns that the plan gave.
     - minor
     - Release 2.1 adds a ``buf_2`` above a shortfall of 0.07 ns (``macro_branch_steps``), so each branch ends within 0.07 ns of its aim. Release 2.0 keeps its steps, so that it rebuilds to its hashes.
     - the branch rounds of the clock-tree stage's log; ``make clock-tree`` and ``make clock-tree-signoff``
   * - R38
     - The specification and two scripts still said that the spare flip-flops' clock is tied. The clock-tree checks of ``flow/checks.tcl`` also dropped a list of unclocked pins that held only spare flip-flops, which after the tree would hide a spare that the tree failed to clock.
     - minor
     - The specification states that from release 2.1 on the spare flip-flops are sinks held in reset. The check drops that list only before the tree is built or where the spares' clock is tied.
     - the clock-tree, route and finish stages' checks on release 2.1
   * - R39
     - The decap of each region is sized from its switched capacitance, the virus's power over ``V^2 f``, and the script that writes the regions and the decap report both took f at 140 MHz. At 160 MHz the switched capacitance was 14% too high.
     - minor
     - ``make virus-regions-160`` and release 2.1's decap report pass the grade's period.
     - the header of ``flow/virus_regions_160.tsv`` (6.25 ns); ``make r21-decap-report``
   * - R40
     - The SRAMs' functional ``A_WEN`` and ``B_REN`` were to follow ``A_MEN`` and ``B_MEN``. The power analysis evaluates a ``when`` condition as the product of each pin's own duty, so with both enables high half the time an access is priced at a quarter of the cycles instead of a half: about 38.8 mW for the 16 macros against a physical 76.1 mW, in both workloads and in the IR case. The target would have been met by that error.
     - serious
     - The functional ``A_WEN`` and ``B_REN`` stay tied high. Only the test path's ``A_BIST_WEN`` and ``B_BIST_REN`` follow the test enable, which is low through both workloads, so the product is exact there, and the idle test clock edges (2.06 mW) are recovered.
     - ``make r22-power``, whose check of each access at the Liberty's full energy failed on run r22-1 with the functional enables driven and passes on release 2.2
   * - R41
     - The clock-tree stage hangs a read capture register on its channel's tap by its name. Behind their new gates the capture registers are no sinks of ``clk``, and the gates matched no rule, so each joined the tap of the region where it was placed. In run r22-1 the gates of domains 2 and 6 stood inside the centre's region, which is release 2.1's case of a capture clock that shares only the trunk with its macros' clock.
     - serious
     - The stage hangs each capture gate on its channel's tap, as the registers were, and stops when a domain has neither on ``clk``. The read-path budget counts the gate's delay under the 5% clock variation.
     - the clock-tree stage's log of release 2.2; the read paths at the sign-off (worst paths of the record)
   * - R42
     - The estimated gains of the candidate list left out the cost of the 77 new gates, about 0.46 mW.
     - minor
     - The list gives every gain net of its gates.
     - the record of release 2.2, Candidate recoveries
   * - R43
     - The list named a tree with smaller leaf buffers as tried but the record held no such trial.
     - minor
     - The trial (run r22-2s) is recorded with its power and skew.
     - the record of release 2.2, Tried and not kept
   * - R44
     - The match pins spread over the middle third of the west edge put ``match_valid`` and the farthest bit of ``match_domains`` 492 um apart, and ``u_realign.match_named`` takes both, against the floorplan check's bound of 190 um for the match interface, which release 1.5 still kept.
     - serious
     - The bound is derived again for the spread pins, 550 um (the span of 505 um, the region's depth and its margin), and the match paths' slack at the sign-off is reported against their budget of 65% of the period.
     - ``make check-floorplan`` with release 1.5's settings in ``make r15-checks``; ``make r15-match-margin``
   * - R45
     - A die of at most 3,650,000 um² leaves a core of at most about 3.57 mm², which the macros and the synthesized cells fill to at least 62.4%, so release 1.5 cannot keep the 53% starting utilization of the requirements' outline, and the floorplan check failed on it.
     - serious
     - Release 1.5's smaller outline is its aim, so its starting utilization is planned at 64.2%, stated in the specification, the README and the integration notes, and checked at that value.
     - ``make check-floorplan`` in ``make r15-checks``
   * - R46
     - No target ran the floorplan check with release 1.5's settings, so R44 and R45 went unseen, and with release 1.0's settings alone the outline check fails.
     - serious
     - ``make r15-checks`` runs the check with ``flow/release_1.5.tcl`` over the block's settings (``FLOORPLAN_SETTINGS``).
     - ``make r15-checks``
   * - R47
     - The grid removed every regular stripe that came within 5 um of a strip, which took the VDD stripe at x = 2253.88 um over the east column, so the column's Metal5 straps were fed from one end for their last 73 um and the east strip's VDD reached its stripe over 103 um of channel rails.
     - minor
     - Only a regular stripe whose centre lies in the strip, or which would touch a strip stripe, gives way (44 regular stripes against 43).
     - the grid stage's log; the sign-off's IR of release 1.5
   * - R48
     - The grid text said the drop stays as before at the same power per area, but the power per area grows by about 21% and the centre's cells stand about 28% denser, and the grid of the chosen outline had not been analysed.
     - minor
     - The text gives the scaling and leaves the judgement to the IR maps of the final layout.
     - the sign-off's IR and ``make ir-maps`` of release 1.5
   * - R49
     - A 94 um channel keeps 21 rows (79.38 um, 0.0558 mm²), not 84 um, so release 2.2's average channel content would fill 70% and the fullest 0.014 mm² too much, not 66% and 0.011 mm².
     - minor
     - The figures are corrected, and the routed release 1.5 is measured region by region.
     - ``make r15-floorplan-regions``
   * - R50
     - Release 1.4's die is 4,295,106 um² and release 1.5's 3,550,520 um², not 4,295,060 um² and 3,550,545 um², and the margins and gaps after snapping to rows, the regions' depths and run r15-1's outline were stated wrongly.
     - minor
     - The figures are corrected.
     - the sign-off's ``die_area_um2`` of release 1.5
   * - R51
     - The integration notes gave only release 1.4's feed points and taps.
     - minor
     - They give release 1.5's outline, pins and feed points beside release 1.4's.
     - ``make handoff-1.5``, whose abstract compare checks a supply shape on each new feed point
   * - R52
     - The record called run r15-3's grid that of release 1.5, but it was laid out before the strip stripes.
     - minor
     - The record judges the outline by run r15-3 and the grid by the release's own layout.
     - the record of release 1.5
   * - R53
     - A strip of 40 um lies between the regular stripes of one net or the other, and run r15-1 had no VDD stripe in either strip, so the east strip's rails dropped 15.87 mV, against 7.97 mV on VSS.
     - serious
     - Each strip carries one TopMetal1 stripe of each net at its middle (``strip_stripes``).
     - the sign-off's IR of run r15-4 (11.18 mV) and of release 1.5
   * - R54
     - The macros take 43% of the smaller outline and no metal fill stands over them on Metal1 to Metal4, so Metal2's global density was 34.57% in run r15-4, under the kit's 35% (M2.j).
     - serious
     - Release 1.5 places Metal2's fill at the kit's least space between fill shapes, 0.6 um (MFil.b), in place of the platform's 1.2 um.
     - the sign-off's density deck on release 1.5; ``make density``
   * - R55
     - At ``HEAD_DEPTH`` 1 the head buffer holds three markers and a read reaches it four cycles after its decision, so a domain sustains three markers in five cycles: four edges of one domain in four consecutive cycles, queued 50 cycles ahead, release three and drop the fourth as late, and twelve in twelve release three.
     - serious
     - The head buffer holds ``HEAD_DEPTH + 4`` markers in the queue's read rule and in the window (release 1.6), so the queue reads a marker in the cycle after each pop.
     - ``+test=directed``, with bursts of four and twelve edges of one domain in consecutive cycles (``make r16-bench``), and ``make r16-bench-bad``, where release 1.5's RTL loses one and nine of them
   * - R56
     - ``trst_n`` cleared the core's ``tap_in_reset`` flag at any moment, and the memory-test state machine read it in the next state of several registers, so a ``trst_n`` just before a ``clk`` edge could leave ``state`` and ``done`` split (IDLE with ``done`` at 1, or a March running with ``busy`` at 0). The TAP's ``core_in_reset`` fed ``accept``, ``refuse`` and five registers in the same way.
     - serious
     - Each flag is the other domain's reset taken as data through a ``tmu_sync`` of the reading clock, so it changes only at that clock's edges (release 1.6).
     - ``make r16-reset-flags``, which asserts that each flag changes only at a rising edge of its clock, and ``make r16-reset-flags-bad`` on release 1.5's RTL
   * - R57
     - The head window's new bound claimed an edge released after a cycle with more edges than ``HEAD_DEPTH``, but the late marker takes the window's slot in its cycle, and at depth 1 every later edge of the run is lost.
     - minor
     - The bound is stated for runs of at most ``HEAD_DEPTH`` edges a cycle, and the loss after an over-full cycle is stated apart.
     - the model, which pops late markers by the same rule, against the RTL in ``+test=random_heavy``, whose late drops it predicts cycle by cycle
   * - R58
     - With the core reset sampled in the TAP, ``core_in_reset`` can follow ``done_tck`` by one ``tck`` edge, so ``rst_n`` just before the edge that copies the pass bits let the TAP report ``done`` at 1 with every pass bit at 0 for a passing test.
     - serious
     - The TAP completes a result only once ``done`` has read 0 at two edges (``done_previous``), after ``core_in_reset`` has caught up.
     - ``make r16-reset-tap``, with the core reset's wire delayed against ``done``'s at phases around the copy, and ``make r16-reset-tap-bad``, where a TAP without ``done_previous`` reports ``done`` with every pass bit at 0
   * - R59
     - The new reset sentences counted the flags' action from the second edge; a flag set at the second edge acts from the third, and one edge later when the reset falls close to an edge.
     - minor
     - The interface and integration notes count both.
     - ``make r16-reset-flags``, which checks each flag two edges after the other side's reset
   * - R60
     - The hold exception from ``rst_n`` to ``u_mbist.u_tap_reset`` outlived the change, and since the core reset now clears those flip-flops, it hid their removal check behind the bypass in test mode.
     - minor
     - The exception from ``rst_n`` reaches only ``u_reset_sync``, and the one from ``trst_n`` only the TAP's synchronizer and the core's first stage.
     - the sign-off's slack in ``shift``, where the removal at ``u_mbist.u_tap_reset`` is now timed
   * - R61
     - A request left pending over ``rst_n`` at its 150 ns minimum is withdrawn at the third ``tck`` edge after the TAP sees the reset, and the core samples it again two core periods after ``rst_n`` rises; the margin rested on the two crossing wires, which the 7.142 ns bounds let reach zero.
     - minor
     - The core reset's wire into the TAP and the request's into the core are held to 3.0 ns each (14.28 ns less both wires and setup leaves about 8 ns).
     - the sign-off's slack on both bounds, and ``make r16-reset-tap`` with both wires at 3.0 ns at the worst phases (8.4 ns of margin), which fails with both at 8 ns
   * - R62
     - The Domain pipeline said that the queue decides a read in every cycle in which a marker is popped; with a full buffer it decides in the cycle after each pop.
     - minor
     - The sentence is corrected.
     - ``+test=directed``'s bursts, whose read cycles the model predicts
   * - R63
     - Release 2.2, the 160 MHz grade, keeps release 1.5's head buffer and reset flags, so a domain at depth 1 loses every edge of a run of consecutive cycles after the third, and either reset reaches the other domain's state machine at any moment; at 6.25 ns a request pending over a 150 ns ``rst_n`` has two core periods of 12.5 ns, 1.78 ns less than at 140 MHz.
     - serious
     - Release 2.3 takes release 1.6's RTL with its own ``IDCODE`` and the grade's constraints with both crossing wires held to 3.0 ns, which leaves about 6.5 ns.
     - ``make r23-bench`` with its burst cases, ``make r23-reset-flags`` and ``make r23-reset-tap`` at 6.25 ns (6.6 ns of margin), each with a failing case on release 2.2's RTL
   * - R64
     - The sign-off's current file leaves out connections on Metal1: its currents cannot sum to zero at about 40,000 nodes of each supply net, and it runs a rail's current into a cell pin's finger, where release 1.6's check read 1.06 of the limit on an unbroken 0.44 um rail.
     - minor
     - The follow-pin rails are judged by a model of each rail between its via stacks, with the sign-off's cell power and stack voltages; the file still judges every other layer and via.
     - ``make r16-current-density`` and ``make r23-current-density``, with ``make rail-current-bad``
