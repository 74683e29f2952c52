Release 1.5
===========

Release 1.5 is release 2.2's function at 140 MHz on a smaller outline, built from synthesis in ``build/release_1.5`` (``make r15-fill``).
Its sources are release 2.2's with the patches of ``eco/release_1.5/`` (``IDCODE`` version 8 and the bench's value), and its bench and cases are release 2.2's.
Its settings are release 2.2's with ``flow/release_1.5.tcl`` after them, and ``signoff/crumhorn_tmu_r15.toml`` includes the block's locked limits and holds release 1.4's ports and pin order, with the outline at most 3,650,000 um² among its goals.
The specification derives the outline, the stack, the strips, the centre, the grid and the decap (Release 1.5).

Trial outlines
--------------

Each trial was built from synthesis to the routed layout in a folder of its own at 8 threads (6 for r15-2 and r15-3) and judged by the first global route's overflow, its tightest area and the flow's setup slack after routing.
Run r15-1 was also filled, finished and analysed by the sign-off's power and IR groups.

.. list-table:: Trial outlines
   :header-rows: 1

   * - run
     - die (um), area
     - channel, centre (um)
     - starting utilization
     - first global route, overflowing edges
     - setup, flow, global route / routed (ns)
     - outcome
   * - r15-1
     - 2336.16 by 1557.36, 3,638,222 um² (15.3% smaller)
     - 99, 830.3
     - 62.6%
     - 0, tightest 96% at (1829, 1238) in an east channel
     - +0.409 / +0.607
     - held; the east strip's VDD dropped 15.87 mV, because a 40 um strip can miss the VDD stripes (R53)
   * - r15-2
     - 2273.76 by 1515.78, 3,446,520 um² (19.8% smaller)
     - 88, 767.9
     - 66.1%
     - 19 (1 Metal3, 18 TopMetal1), tightest 101% at (475, 245) in a west channel
     - +0.459 / +0.309
     - refused: more overflow than release 2.1's 12 edges, and 0.16 ns under the setup target after routing
   * - r15-3
     - 2307.84 by 1538.46, 3,550,520 um² (17.3% smaller)
     - 94, 802.0
     - 64.2%
     - 3 (TopMetal1), tightest 92% at (706, 1166) at the west column's edge
     - +0.712 / +0.802
     - taken

Run r15-2 was 19.8% smaller than release 1.4 and the only trial that did not hold: its channels of 88 um crowded the TopMetal1 tracks over the west channels, and its setup after routing fell 0.16 ns under the release's target.
Run r15-3 is the smallest outline that held, 17.3% smaller than release 1.4, with 3 overflowing edges and the best setup of the three, and release 1.5 takes it.
It was laid out before the strips' own stripes (R52), so it judged the outline and the routing, not the grid.
Run r15-regions laid the chosen outline out without decap and gave the virus's power per 100 um region (113.53 mW in the sign-off's analysis) for ``flow/virus_regions_r15.tsv``; it ran before the grid and repair changes below, which move the power of a region by little.

Full layouts
------------

.. list-table:: Layouts of release 1.5 on the chosen outline
   :header-rows: 1

   * - run
     - change against the run before
     - first global route, overflowing edges
     - setup, sign-off (ns)
     - IR, VDD / VSS (mV)
     - outcome
   * - r15-4
     - the outline of r15-3 with a stripe of each net in each strip and the decap of run r15-regions
     - 1
     - +0.501 (+0.500 in the flow)
     - 11.18 / 7.51
     - Metal2's global density 34.57% against the kit's 35% (M2.j, R54); the review found the strip window too wide (R47) and the match register bound out of date (R44)
   * - r15-5
     - the regular stripes over the columns kept (R47), Metal2's fill at the kit's least space of 0.6 um
     - 1
     - +0.486
     - not analysed
     - density clean but for TM2.c; setup only 16 ps above the goal, against a fill's loss of 0.255 ns on the worst path of release 2.2, so the repair aims higher in the next run
   * - release 1.5
     - the repairs after the tree and after routing aimed at 0.3 ns of slack, as in the 160 MHz grade
     - 6 (TopMetal1)
     - +0.579
     - 15.20 / 7.48
     - released

The disk of the machine ran full during the first release run (about 23:33), which stopped it and the sign-off of run r15-4's successor; the trial and older sign-off folders were deleted and both were started again from an empty build.

Run release-1.5c repeated ``make release`` in a fresh clone of ``bc4666f`` with an empty build in 51.5 min and exited 0: release 1.5's DEF and GDS equal ``eco/release_1.5.sha256``, every earlier release equals its record, and its sign-off and own checks give the figures below.

Regions as built
----------------

``make r15-floorplan-regions`` reads release 1.5's filled layout region by region.

.. list-table:: Release 1.5's regions (run release-1.5)
   :header-rows: 1
   :widths: 24 22 18 18 18

   * - region
     - size (um)
     - cells (mm²)
     - decap (mm²)
     - wires along it, most on one layer
   * - channel, each of eight
     - 702.83 by 94.00
     - 0.018 to 0.043, 0.035 on average
     - 0.006 to 0.009
     - 88 on Metal3, 107 on Metal5, of 223 tracks
   * - gap between pairs
     - 702.83 by 10.06
     - 0
     - 0
     - 3 on Metal3, 5 on Metal5
   * - margin above or below a column
     - 702.83 by 6.28 and 7.56
     - 0
     - 0
     - 1
   * - west strip
     - 39.92 by 1515.78
     - 0.006
     - 0.002
     - 111 Metal3 wires cross it
   * - east strip
     - 40.13 by 1515.78
     - 0.009
     - 0.006
     - 307 Metal3 wires cross it
   * - centre
     - 801.97 by 1515.78
     - 0.559
     - 0.193
     - 

The fullest channel holds 0.043 mm² (66% of its region) and the placer moved the rest of its slice into the centre, which holds 0.559 mm² of cells against release 2.2's 0.529 mm², at 46% of its area, 62% with the decap.
The decap of the new regions is 21,257 cells (0.728 nF) in 216 regions, against release 1.4's 26,626 cells (0.917 nF), because the decap step fills free sites up to each region's target and the smaller outline leaves fewer of them; the decap report gives each region against its target.

Worst paths
-----------

.. list-table:: Worst paths at the sign-off (run release-1.5)
   :header-rows: 1
   :widths: 14 40 46

   * - slack (ns)
     - path
     - note
   * - +0.579
     - ``g_domain[4]``'s ``u_head_window.head[1]`` to ``release_valid``, func and mbist, slow
     - the head-select loop, one cycle by design; +0.530 ns with the fill grounded, the fill's loss 0.049 ns
   * - +0.722
     - ``g_domain[5]``'s ``head[2]`` to ``fill[2]``, slow
     - the same loop's window advance
   * - +0.727
     - ``match_valid`` to ``u_realign.match_named[1]``, slow
     - the match pins spread over 505 um; +0.719 ns at the budget of 65% of 7.142 ns (``make r15-match-margin``)
   * - +0.082
     - hold, ``g_domain[2]``'s collar ``sram_bist_read_address[1]`` to a head-window marker's scan input, fast
     - the ECO's hold target is 0.05 ns

Before the fill kept off the slowest nets, the grounded fill took 0.328 ns from the first path, leaving +0.251 ns against the target of +0.40 ns, and up to 0.49 ns from paths with more slack (``u_status.status_late[1]`` lost 0.495 ns and kept 4.60 ns).
The nets of those paths ran long on Metal2 to Metal4 through the centre, where the fill of Metal2 at 0.6 um stands densest.

Routing near the merge tree
---------------------------

The first global route of release 1.5 had 6 overflowing gcell edges, all on TopMetal1, and its tightest area (1828.8, 1195.2) lay over the east column.
``make r15-track-usage`` draws the share of each layer's tracks that the routed wires take in 20 um tiles over the centre, where the merge tree's 2,034 cells stand around (1408, 559) and gather the slices' buses.
The fullest tiles take 74% of Metal4 at (1300, 1120), 68% of Metal3 at (1400, 520), next to the merge tree, and 61% of Metal5, so no layer there is near its capacity.

.. image:: release_1_5_tracks.png
   :alt: share of the tracks taken over the centre of release 1.5

IR drop
-------

The worst VDD drop is 15.20 mV (1.27%) at (1540.1, 695.5), at the open east end of a centre rail, and VSS 7.48 mV at (1475.3, 533.0), against the limit of 19.2 mV at the virus's power.
The centre takes every second stripe, so its rails end up to 130 um beyond their last via stack at the centre's east edge, where the merge tree's cells stand densest, and the same grid over the smaller outline carries about 21% more power per area than release 1.4's.
Run r15-4, whose fill and repairs differed, gave 11.18 mV at the same place.

.. image:: release_1_5_ir_vdd.png
   :alt: VDD drop of release 1.5 at the virus's power

Current density
---------------

``make r15-current-density`` reads the currents of the sign-off's IR analysis of run release-1.5, scaled by 1.25 to the IR case, against the kit's DC limits.

.. list-table:: Worst share of the limit (run release-1.5)
   :header-rows: 1

   * - rail
     - Metal1
     - Metal4
     - Metal5
     - TopMetal1
     - worst via array
   * - VDD
     - 0.79 (cell pin at (1562.83, 567.23), 0.205 mA of 0.260 mA)
     - 0.12
     - 0.21
     - 0.05
     - 0.12 (Via1 to Via4 under the trunk at (1171.42, 1519.56))
   * - VSS
     - 0.73
     - 0.20
     - 0.19
     - 0.05
     - 0.12

The worst Metal1 share lies just east of the centre, where the merge tree's cells stand densest, and reads 0.57 of the process specification's fixed 0.36 mA for such a narrow line.
Release 1.4's worst share was 0.56 and release 2.2's 0.72.

Release 1.4 against release 1.5
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.4 (run release-1.4)
     - release 1.5 (run release-1.5)
   * - die
     - 2536.32 um by 1693.44 um, 4,295,106 um²
     - 2307.84 um by 1538.46 um, 3,550,520 um² (17.3% smaller)
   * - starting utilization
     - 53%
     - 64.2%
   * - setup, func and mbist; with the fill grounded
     - +0.658 ns; +0.613 ns
     - +0.579 ns; +0.530 ns
   * - setup, shift
     - +1.645 ns
     - +1.702 ns
   * - hold
     - +0.081 ns
     - +0.082 ns
   * - clock insertion and skew, slow, sign-off's parasitics
     - 2.150 ns, 0.419 ns
     - 2.114 ns, 0.362 ns
   * - power, sustained and virus, typical
     - 118.2 mW, 128.9 mW
     - 110.5 mW, 121.6 mW
   * - IR, VDD and VSS
     - 12.33 mV, 7.36 mV
     - 15.20 mV, 7.48 mV
   * - current density, worst share of the limit
     - 0.56 (Metal1 in a cell pin)
     - 0.79 (Metal1 in a cell pin)
   * - cells, synthesized (sign-off) and placed
     - 31,788 and 44,399
     - 31,381 and 42,930
   * - spares and decap
     - 624 spares in 104 clusters; 26,626 decap cells
     - 600 spares in 100 clusters; 21,257 decap cells
   * - density, lowest Activ window
     - 31.14%
     - 34.76%
   * - DRC and LVS
     - 0 but TM2.c; clean
     - 0 but TM2.c, also with the extra rules; clean
   * - coverage and mutants
     - 99.65% and 99.13%; 30 of 30, 19 of 20
     - 99.67% and 99.20%; 30 of 30, 19 of 20, the survivor proved equivalent

The power falls against release 1.4 because release 2.2's clock gates hold idle registers, and the IR drop rises because the grid feeds that power over a smaller area.

Not checked
-----------

- The sequential equivalence of release 2.2's RTL with release 2.1's, which release 1.5 inherits, is not closed: ``make r22-equivalence`` proves every link of its chain up to the whole merge tree and leaves the link of the queue's and collar's gates undecided after 2,391 s (``signoff/pending``).
- No dynamic IR analysis, and no chip-level run with the new abstract.
- ``flow/virus_regions_r15.tsv`` comes from run r15-regions, before the grid and repair changes; a new ``make r15-virus-regions`` gives a map that differs by those changes.
- The reviewer read the derivation while the first full layout (run r15-4) was built, not before every layout stage.

.. image:: release_1_5_routed.png
   :alt: routed block of release 1.5
