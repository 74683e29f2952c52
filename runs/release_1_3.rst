Release 1.3
===========

Release 1.3 is the 140 MHz block with spare cells, revision cells and decap, built anew from synthesis in ``build/release_1.3`` with release 1.2's outline, pins, macro places and power grid (``make r13-fill``).
Its sources are release 1.2's with the patches of ``eco/release_1.3/``, its settings ``flow/release_1.3.tcl``, and its sign-off configuration ``signoff/crumhorn_tmu_r13.toml``, which includes the block's locked limits, sets the density rules and holds release 1.2's ports, pins, pin order and outline.
``make release`` builds it from a clean checkout, after releases 1.0, 1.1, 1.2 and 2.0 have been rebuilt to their recorded hashes.

Choices
-------

Build from synthesis, not an ECO.
  The revision bits change the TAP's capture logic, which synthesis had folded to constants, and both tie cells of each bit must stand in the netlist.
  An all-layer ECO on release 1.2's database would have had to patch that logic by hand, place about 26,000 decap cells and 830 spare cells between the existing ones and reroute the block's first metal around them, while moving no cell.
  The grade had shown that the stages of release 1.0 rebuild the block on release 1.2's floorplan in about ten minutes, so release 1.3 takes that route, and its sign-off holds the outline, pins and pin order to release 1.2's, and its floorplan check the SRAM places and orientations.

Revision cells.
  ``tmu_revision_bit`` wraps one ``sg13g2_tiehi`` and one ``sg13g2_tielo``, and the bit is the output of one of them.
  Synthesis keeps every instantiated tie cell, and the layout keeps the eight cells from the repairs right after global placement, because ``repair_design`` otherwise replaced the loaded ones, and places each unused cell beside its pair.

Spare cells.
  Clusters are drawn by a greedy cover of the registers' legal places with a Manhattan radius of 130 um, 20 um inside the 150 um target, and each cluster holds a flip-flop, an inverter, a NAND2, a NOR2 and two of XOR2, MUX2, AOI21, OAI21 and a buffer in turn.
  The spare flip-flops have their clock tied low, so they take no clock power, add no sink to the tree and stay out of the scan chains.
  Every input is held by a tie cell of its cluster, at most eight on one.

Decap.
  The decap goes in after the global route and its repairs and before detailed routing, into the longest gaps of each 100 um region first, in the order of the virus's switched capacitance from release 1.2's sign-off (``flow/virus_regions.tsv``), until nine times that capacitance or half of the region's free sites is reached.
  Each gap keeps a site free at each end.

Fill.
  The fill keeps off the footprint of the clock wires on Metal5 and TopMetal1 on the layers next to them, as in the grade, and keeps 3 um from every wire of the trunk nets on their own and the adjacent layers.

What was tried and failed
-------------------------

These came up while the stages were written, each in a build of its own, before run r13-1.

- Spares inserted straight after global placement, before ``repair_design`` and the legalizer: 14 registers ended over 150 um from a spare flip-flop (worst 172 um, a vector port register), since the port registers move up to 40 um into their regions after global placement. The clusters are now drawn over the legal places, and the spares are legalized after them.
- Clusters over the legal places still left 13 registers over 150 um (worst 165.7 um). ``isSequential`` also holds for the SRAMs and the clock gates, so some cluster centres stood on a macro, and spares there were pushed 75 um to 81 um away; clusters inside the exclusive port regions were pushed out of them too. The cover now takes only standard-cell flip-flops, and a cluster inside a port region joins its group. The spare flip-flops then stood within 16 um of their centres.
- With the revision cells made dont-touch only after ``repair_design``, the repair had already replaced the loaded tie cells, and the stage stopped on a pair without its partner. They are now kept right after global placement.
- The first decap rule filled the middle half of every gap. Gaps in the hot regions are mostly 1 to 7 sites long, so the hottest regions got little or nothing (about 0.3 nF in all, none in two of the ten hottest regions). The rule now takes the longest gaps of each region first and keeps one site at each end of a gap.
- The block's own checks met the spares for the first time: the timer's setup check lists the spare flip-flops' tied clock pins as unclocked, the floorplan check counted them as flip-flops outside the chains, and the power annotation and the fill's bound found their open outputs without activity or parasitics. Each check now passes these cases alone and still fails on anything else.

Runs
----

Run r13-1 was the first complete layout: 104 clusters of five spares, decap by region with gaps credited to the region of their middle, and the fill of the grade.
It passed every check of its sign-off but TM2.c, with setup +0.707 ns and hold +0.082 ns.
The design review of its additions (``doc/design_review.rst``, R25 to R29) found the decap goal out of reach in the hot regions, the further spare kinds too sparse for a fix on the worst paths, a clock hook-up rule that would break the fanout limit, a spare's cost counted on one wire only, and decap crossing region edges.

Run r13-2 took those fixes: two further kinds in each cluster (624 spares), gaps split at region edges (0.917 nF).
Its sign-off gave SIGNOFF OPEN with only TM2.c, setup +0.658 ns and hold +0.081 ns, and the fill's bound +0.615 ns.
The bound showed the trunk nets still gaining most capacitance from the fill, ``clk_trunk_centre_net`` from 258.8 fF to 330.1 fF and ``clk_trunk_level3_net`` from 169.0 fF to 230.3 fF, with the footprint keep-out on the layers next to Metal5 and TopMetal1.

Run fill-x filled r13-2's routed database again with 3 um between fill and every wire of the trunk nets, on their own layers and the layers next to them.
``clk_trunk_centre_net`` then gained 13.2 fF (258.8 fF to 272.0 fF), and every density window stayed within the kit's limits (lowest Activ window 31.14%).
The bound at the worst endpoint hardly moved (+0.6152 ns to +0.6154 ns), because its loss comes from the data nets of the head-select loop, but the trunks' share of the fill's cost is gone, so the rule was kept.
Run release-1.3 is the same layout built from a clean checkout: its DEF and GDS equal those of fill-x.

.. list-table:: Runs of release 1.3
   :header-rows: 1

   * - run
     - spares
     - decap (nF)
     - setup, sign-off (ns)
     - setup with the fill grounded (ns)
     - hold (ns)
     - trunk centre net, fill's gain (fF)
   * - r13-1
     - 520 in 104 clusters
     - 0.807
     - +0.707
     - not run
     - +0.082
     - not run
   * - r13-2
     - 624 in 104 clusters
     - 0.917
     - +0.658
     - +0.615
     - +0.081
     - +71.3
   * - fill-x, release-1.3
     - 624 in 104 clusters
     - 0.917
     - +0.658
     - +0.615
     - +0.081
     - +13.2

Spare cells
-----------

``make spare-check`` on the released layout: every one of the 7,385 registers lies within 150 um of a spare flip-flop, the largest distance is 140.2 um and the median 64.2 um.
With the cluster nearest the die centre removed, 14 registers are over 150 um (worst 170.8 um), and the check fails as it must.

.. list-table:: Spares of release 1.3 and their reach
   :header-rows: 1

   * - kind
     - cells
     - largest distance from a register (um)
     - median (um)
   * - flop
     - 104
     - 140.2
     - 64.2
   * - inv
     - 104
     - 146.4
     - 64.6
   * - nand2
     - 104
     - 148.3
     - 64.6
   * - nor2
     - 104
     - 148.1
     - 64.7
   * - xor2
     - 42
     - 409.2
     - 116.9
   * - mux2
     - 42
     - 406.2
     - 111.0
   * - a21oi
     - 42
     - 381.2
     - 113.7
   * - o21ai
     - 41
     - 458.0
     - 110.7
   * - buf
     - 41
     - 529.9
     - 107.3

The 624 spares are 2.06% of the 30,348 logic cells that synthesis counts (flip-flops included, buffers and tie cells not), and 1.55% of the 40,302 logic cells of the routed block, whose repair buffers count as logic; the 208 tie cells that hold them come on top.

Decap
-----

``make r13-decap-report`` on the released layout, with the virus power of the release's own sign-off at the typical corner:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - decap cells
     - 26,626 (25,030 ``sg13g2_decap_8``, 1,596 ``sg13g2_decap_4``)
   * - explicit decap
     - 0.917 nF
   * - switched capacitance of the logic region per cycle
     - 0.279 nF (56.3 mW of dynamic power)
   * - ratio over the whole logic region
     - 3.28
   * - regions of the logic region (100 um)
     - 338, of which 189 stay below the goal of nine times and 42 below one time their switched capacitance
   * - leakage of the decap at slow, typical and fast
     - 5.1 uW, 20.4 uW, 75.9 uW
   * - leakage of the spare and tie cells at slow, typical and fast
     - 0.57 uW, 0.14 uW, 0.32 uW

The spares switch nothing, since their inputs and clock are tied, so leakage is all that they and the decap add to the power.
No dynamic IR analysis was run, so these figures compare stored charge with the charge that a cycle draws and say nothing of a transient's droop.

Fill
----

The fill's bound on the released layout: setup +0.615 ns in func and mbist (target +0.40 ns), +1.503 ns in shift, hold +0.087 ns.
With the fill grounded, the total net capacitance rises by 11.5% (median net +5.2%, 95th percentile +21.5%), against 11.8% for release 1.2.
The worst endpoint loses 0.077 ns, in the head-select loop of domain 1, where the fill adds to its data nets.
The largest loss is 0.962 ns, on ``u_status`` endpoints with more than 2 ns of slack left, whose long nets to the south edge gain most.
``clk_trunk_centre_net`` gains 13.2 fF with the wider keep-out of the trunk nets.
The decap raised the global Activ density from 35.18% to 36.21% and GatPoly from 24.49% to 24.70%.
The Activ and GatPoly fill lies outside the rows, where the decap stands, so it is the same as release 1.2's, and no window comes near a maximum (highest Activ window 39.41% against 65%).

Worst paths
-----------

Setup, slow corner (the sign-off's reports, func and shift; mbist equals func):

.. list-table::
   :header-rows: 1

   * - mode
     - start
     - end
     - check
     - slack (ns)
   * - func
     - ``g_domain[0].u_domain.u_accumulator.start_time[12]$_DFF_PP0_``
     - ``g_domain[0].u_domain.u_accumulator.last_time[16]$_DFFE_PP0P_``
     - setup
     - +0.658
   * - func
     - ``g_domain[1].u_domain.u_accumulator.start_time[0]$_DFF_PP0_``
     - ``g_domain[1].u_domain.u_queue.write_address[3]$_DFFE_PP1P_``
     - setup
     - +0.681
   * - func
     - ``g_domain[1].u_domain.u_head_window.head[1]$_DFF_PP0_``
     - ``g_domain[1].u_domain.u_head_window.fill[2]$_DFF_PP0_``
     - setup
     - +0.692
   * - func
     - ``g_domain[1].u_domain.u_accumulator.start_time[0]$_DFF_PP0_``
     - ``g_domain[1].u_domain.u_queue.write_address[5]$_DFFE_PP1P_``
     - setup
     - +0.696
   * - func
     - ``g_domain[0].u_domain.u_accumulator.start_time[12]$_DFF_PP0_``
     - ``g_domain[0].u_domain.u_queue.write_address[1]$_DFFE_PP1P_``
     - setup
     - +0.715

Hold, fast corner:

.. list-table::
   :header-rows: 1

   * - mode
     - start
     - end
     - check
     - slack (ns)
   * - func
     - ``g_domain[6].u_domain.u_collar.sram_bist_write_address[7]$_DFF_PP0_``
     - ``g_domain[6].u_domain.u_sram_high.u_macro``
     - hold
     - +0.081
   * - shift
     - ``g_domain[6].u_domain.u_collar.sram_bist_write_address[7]$_DFF_PP0_``
     - ``g_domain[6].u_domain.u_sram_high.u_macro``
     - hold
     - +0.081
   * - func
     - ``g_domain[7].u_domain.u_queue.write_marker[31]$_DFF_PP0_``
     - ``g_domain[7].u_domain.u_sram_high.u_macro``
     - hold
     - +0.083
   * - shift
     - ``g_domain[7].u_domain.u_queue.write_marker[31]$_DFF_PP0_``
     - ``g_domain[7].u_domain.u_sram_high.u_macro``
     - hold
     - +0.083
   * - func
     - ``g_domain[1].u_domain.u_queue.read_address[1]$_DFFE_PP1P_``
     - ``g_domain[1].u_domain.u_sram_high.u_macro``
     - hold
     - +0.083

Release 1.2 against release 1.3
-------------------------------

Release 1.2 is run release-1.2, with its clock tree timed again here with its sign-off parasitics, and release 1.3 is run release-1.3.
TNS is 0 in every mode and corner of both.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup WNS, func and mbist, sign-off (ns)
     - +0.570
     - +0.658
   * - setup WNS, func and mbist, fill grounded (ns)
     - +0.513
     - +0.615
   * - setup WNS, shift, sign-off and fill grounded (ns)
     - +1.597, +1.143
     - +1.645, +1.503
   * - hold WNS, every mode, sign-off and fill grounded (ns)
     - +0.081, +0.081
     - +0.081, +0.087
   * - clock insertion, slow / typical / fast, flow's extraction (ns)
     - 2.187 / 1.413 / 0.954
     - 2.051 / 1.323 / 0.902
   * - clock insertion, slow / typical / fast, sign-off's parasitics (ns)
     - 2.302 / 1.482 / 1.007
     - 2.150 / 1.383 / 0.951
   * - clock skew, slow / typical / fast, flow's extraction (ns)
     - 0.389 / 0.257 / 0.172
     - 0.401 / 0.264 / 0.184
   * - clock skew, slow / typical / fast, sign-off's parasitics (ns)
     - 0.392 / 0.261 / 0.182
     - 0.419 / 0.282 / 0.199
   * - power of the virus, typical / slow / fast (mW)
     - 129.2 / 108.1 / 161.6
     - 128.9 / 107.8 / 161.3
   * - power of the sustained run, typical / slow / fast (mW)
     - 118.4 / 98.5 / 148.3
     - 118.2 / 98.3 / 148.1
   * - sign-off power of the whole virus run (mW)
     - 121.6
     - 121.3
   * - static IR drop at the virus's power, VDD / VSS (mV)
     - 10.29 / 8.14
     - 12.33 / 7.36
   * - cells synthesized / logic (sign-off)
     - 31,768 / 30,258
     - 31,822 / 30,332
   * - spares / tie cells of the spares
     - none
     - 624 / 208
   * - decap cells
     - none
     - 26,626 (0.917 nF)
   * - cells placed (sign-off, without fill and decap)
     - 43,764
     - 44,399
   * - utilization of the routed block
     - 56.49%
     - 56.73%
   * - lowest window / global, Activ (%)
     - 30.10 / 35.18
     - 31.14 / 36.21
   * - global, GatPoly (%)
     - 24.49
     - 24.70
   * - lowest window / global, Metal1 (%)
     - 39.06 / 42.66
     - 38.54 / 41.92
   * - lowest window / global, Metal2 (%)
     - 25.86 / 36.87
     - 25.90 / 36.93
   * - lowest window / global, Metal3 (%)
     - 28.64 / 38.68
     - 28.72 / 38.69
   * - lowest window / global, Metal4 (%)
     - 27.95 / 39.53
     - 27.60 / 38.39
   * - lowest window / global, Metal5 (%)
     - 36.22 / 44.84
     - 35.21 / 44.22
   * - global, TopMetal1 (%)
     - 35.06
     - 30.97
   * - DRC, main and density rules
     - 0 but TM2.c
     - 0 but TM2.c
   * - DRC, extra rules
     - 0 but TM2.c
     - 0 but TM2.c (``make drc-extra-1.3``, 32 min at 4 threads)
   * - LVS
     - clean
     - clean
   * - coverage, lines / branches
     - 99.65% / 99.13%
     - 99.65% / 99.13%
   * - mutants, all / control
     - 100% / 95% (19 of 20)
     - 100% / 95% (19 of 20); the survivor is control mutant 104 of ``tmu_mbist``, unchanged since release 1.0, which ``make mutant-proof`` proves equal to the RTL at every output
   * - sign-off run time
     - 19 min at 10 threads
     - 20 min at 8 threads; ``make release`` 60 min in a fresh clone

The IR drop on ``VDD`` rose by 2.0 mV, to 1.03%, within the 1.6% limit.
Its worst point moved from the east strip to the east edge of the centre (1697 um, 711 um), where the rows of the hot region meet the halo of the east macro column, and the release's placement puts more of the virus's current there than release 1.2's did.
The decap adds 20 uW at the typical corner and cannot explain it, and its cause was not traced further here; release 1.4's record traces it to the IR analysis of the decap cells' supply pins on a rail fed from one end (``runs/release_1_4.rst``, IR drop on VDD).
Run r13-1, with the same stages and another spare mix, gave 14.30 mV, so the figure moves with the placement by about 2 mV.
The skew with the sign-off's parasitics is the worse of the two at every corner, 0.419 ns at the slow corner, and the insertion delay stays under 2.2 ns.

Not checked
-----------

- No metal ECO was tried with the spares in this release, so the cost of a fix is estimated from the Liberty and the platform's wire values only (design review R28); release 1.4 is the first.
- The clock leaf that a used spare flip-flop would take is not listed for each cluster here (design review R27); release 1.4's record lists it.
- No dynamic IR analysis was run, so the decap's effect on a transient is not shown.
- The region map that places the decap comes from release 1.2's sign-off power. Release 1.3's own map (``make virus-regions`` on its sign-off) was not used to place it again.
- The 160 MHz grade (release 2.0) has no spares, revision cells or decap. It would take the same settings on its own build, a new ``IDCODE`` version and its own sign-off, and its setup margin of +0.258 ns leaves less room for the decap's and the fill's cost.
- The SRAMs are black boxes to DRC and LVS.
