Release 2.1
===========

Release 2.1 is the 160 MHz grade built anew from synthesis on release 1.4's function, in ``build/release_2.1`` (``make r21-fill``).
Its sources are release 1.4's with the patches of ``eco/release_2.1/``: ``IDCODE`` version 6, and the bench's value, its case folder ``tests/cases/release_2.1`` and the grade's memory-test withdraw step.
Its settings are the grade's with release 1.3's and ``flow/release_2.1.tcl`` after them, and its sign-off configuration ``signoff/crumhorn_tmu_r21.toml`` includes the grade's locked limits, sets the density rules and holds release 2.0's ports, pins, pin order and outline.
``make release`` builds it from a clean checkout after rebuilding releases 1.0 to 1.4 and 2.0 to their recorded hashes.

Synthesis with the port budgets
-------------------------------

Release 2.0's modes sourced ``constraints/budgets.sdc`` from a folder that its synthesis could not read, and its log noted 847 port bits without an input or output delay.
Release 2.1's synthesis reads every constraint file, and its log has neither an unread file nor that note (``tools/logs/sdc_read.txt``).
It gives 32,398 cells against release 2.0's 32,405, 7,385 of them registers in both, and 2,127,211 um2 against 2,127,714 um2 with the macros.

``make r21-unit-cells`` counts each combinational cell for the unit whose registers, macros or outputs it reaches first.
The logic differs by 7 cells and 464 um2 in all, no unit by more than 21 cells.
The port logic, the cells between an input port and its first register and between a last register and its output, is 401 cells against 407, because every port has its register next to it: the 648 vector bits take 207 cells against 212, and the outputs of the vectors, edges, status and match interface take none in either netlist.
The budgets therefore changed the port logic little, and the release's port slacks at the sign-off (below) are what they buy.

.. list-table:: Logic cells by unit, release 2.0 against release 2.1 (``make r21-unit-cells``)
   :header-rows: 1

   * - unit
     - registers
     - logic cells, 2.0
     - logic cells, 2.1
     - logic area difference (um2)
   * - ``u_vector_in`` (eight)
     - 802
     - 617
     - 619
     - −7.6
   * - ``u_accumulator`` (eight)
     - 1,584
     - 11,148
     - 11,149
     - −321.3
   * - ``u_queue`` (eight)
     - 1,752
     - 5,492
     - 5,472
     - −577.1
   * - ``u_head_window`` (eight)
     - 2,040
     - 3,633
     - 3,612
     - +100.0
   * - collars, clock gates, SRAM pairs, slice registers
     - 304
     - 1,377
     - 1,384
     - +47.3
   * - ``u_merge_tree``
     - 586
     - 1,646
     - 1,654
     - +48.2
   * - ``u_realign``
     - 172
     - 510
     - 511
     - +139.8
   * - ``u_tap``
     - 71
     - 236
     - 245
     - +68.9
   * - ``u_mbist``, ``u_status``, ``u_timeline``, reset and output ports
     - 154
     - 281
     - 283
     - +9.1
   * - unloaded revision tie cells
     - 0
     - 0
     - 4
     - +29.0
   * - total
     - 7,465
     - 24,940
     - 24,933
     - −463.5

Clock plan
----------

The plan and its steps are in the specification (Release 2.1, Clock plan).
Release 2.0's macros led the middle of their channel, and the capture registers at the outer end of each pair stood in the strips' regions of the tree.
The first layout of release 2.1 kept that plan with a lead of 0.25 ns, and its read paths met with +0.257 ns at the sign-off only because three branches stopped 0.11 ns to 0.12 ns short of their aim, a lead of up to 0.38 ns (design review, R37).
With the step corrected (run r21-2) the worst read path fell to +0.142 ns in the flow and +0.138 ns at the sign-off:

.. code-block:: text

   clk_macro_branch5/X (sg13g2_buf_8)                    1.702   late derate
   g_domain[5].u_sram_high B_DOUT[31]                    7.266
   capture[63] clock, through clk_tap_east_strip         7.900   early derate, from the 6.25 ns edge
   clock reconvergence pessimism                         0.041
   library setup time                                   -0.325
   slack                                                 0.140

The capture register arrives 0.12 ns after the macro, not 0.25 ns, because it hangs on the east strip's tap, whose tree the router made 0.15 ns faster than the tree builder's estimate, and it shares only the trunk with the macro's branch.
Counting the lead from the earliest capture register instead of the channel's middle (run r21-4) gained nothing while that register stayed on the strip's tap.
Run r21-5 hung every capture register on its channel's tap: the read path rose to +0.191 ns in the flow and +0.199 ns at the sign-off, and the skew fell from 0.438 ns to 0.346 ns with the flow's extraction, because the macros no longer lead a late channel middle.
A lead of 0.22 ns (run r21-6) gave +0.219 ns in the flow, but one branch took one more delay cell and the skew rose to 0.446 ns, so release 2.1 keeps 0.18 ns.

Spare flip-flops on the tree
----------------------------

Every spare flip-flop joins the tree at the clock-tree stage, with ``D`` and ``RESET_B`` on its cluster's tie cell.
Their reset is tied low, so each holds zero and switches only its clock pin, and the tree balances each as a register of its region.
In run release-2.1 all 106 spare flip-flops are sinks of the tree on 99 leaf nets, none behind a clock gate and none on a leaf of more than eight sinks (``make spare-leaves`` with every flop required on the tree, and ``make spare-clock-bad``), and they arrive inside the registers' spread.
``make spare-check`` with ``--clocked-flops`` traces each one's clock up through the buffers to ``clk`` and finds ``D`` and ``RESET_B`` on its cluster's tie cell.
Every register lies within 146.6 um of a spare flip-flop, the median 66.7 um, with 636 spares in 106 clusters.

.. list-table:: Cost of the spare flip-flops on the tree, run release-2.1
   :header-rows: 1

   * - figure
     - on the tree (release 2.1)
     - within 150 um of a leaf (release 1.3's rule)
   * - clock power of the spares in the sign-off's virus analysis
     - 0.912 mW, and 0.308 mW as their share of the leaf buffers, 1.220 mW in all, 0.87% of 140.43 mW (``make r21-spare-clock-power``)
     - none until a fix, then one flop's 9 uW
   * - skew
     - unchanged: the spares arrive inside the registers' spread (r21-1: 1.946 ns to 2.071 ns against 1.655 ns to 2.122 ns)
     - a fix adds a sink to a balanced leaf, up to +74.7 ps on its other sinks in release 1.4
   * - reach of a fix
     - no clock wire
     - up to 289 um of clock wire for 7 of 104 clusters in release 1.3

The tree takes the spares, for about 1.2 mW of the virus's 140 mW, because that gives every flop a clock with no new wire and no effect on the balanced leaves.

Power grid
----------

The worst VDD drop of run r21-1, 15.35 mV, lay at the open east end of a centre rail at (1697.3 um, 725.8 um), 125 um from its via stack, the case of release 1.3.
Release 2.1 adds an upright Metal4 strap of each rail just inside each edge of the centre, joined to every rail that it crosses (Specification, Release 2.1, Power grid).
``make r21-ir-straps`` takes the four straps and their 2,658 vias out of a copy of the released layout and runs the sign-off's power and IR analysis on it, so both figures below come from the same cells, wires and power.

.. list-table:: Static IR drop at the virus's power, run release-2.1
   :header-rows: 1

   * - rail
     - without the edge straps
     - with them (released)
   * - VDD
     - 12.05 mV (1.00%) at (840.0 um, 899.6 um), the open west end of a centre rail
     - 11.19 mV (0.93%) at (2413.4 um, 740.9 um) in the east strip
   * - VSS
     - 9.14 mV at (1629.1 um, 729.5 um)
     - 8.75 mV at (1586.9 um, 729.5 um)

With the straps the worst VDD point moves to the east strip beside domain 6's lower macro, where release 2.0's also lay (11.46 mV at 2415.4 um, 756.0 um).

Runs
----

Each run is a build of release 2.1 with one change over the run before, in a folder of its own, through the hold repair and the fill.
"Flow" is the flow's extraction after routing and the hold repair, and the sign-off columns are its timing at the slow and fast corners.

.. list-table:: Runs of release 2.1
   :header-rows: 1

   * - run
     - change
     - setup, flow (ns)
     - skew, slow, flow / sign-off parasitics (ns)
     - sign-off setup / hold (ns)
     - IR drop, VDD / VSS (mV)
   * - r21-1
     - release 2.0's settings with release 1.3's spares, revision cells, decap and keep-outs, spares on the tree, lead 0.25 ns from the channel's middle
     - +0.259
     - 0.431 / 0.467
     - +0.257 / +0.082
     - 15.35 / 9.58
   * - r21-2
     - the last branch step at 0.07 ns, Metal4 straps at the centre's edges
     - +0.142
     - 0.438 / not measured
     - +0.138 / +0.078
     - 11.20 / 9.11
   * - r21-3
     - leaf trees balanced to 0.15 ns
     - the same layout as r21-2
     -
     -
     -
   * - r21-4
     - lead 0.18 ns from the earliest capture register
     - +0.140 (after routing)
     - not measured
     - not run
     - not run
   * - r21-5
     - capture registers on their channel's tap
     - +0.191
     - 0.346 / 0.387
     - +0.199 / +0.078
     - not run
   * - r21-6
     - lead 0.22 ns
     - +0.219 (after routing)
     - 0.446 / not measured
     - not run
     - not run
   * - release-2.1
     - r21-5 from a clean checkout
     - +0.191
     - 0.346 / 0.387
     - +0.199 / +0.078
     - 11.19 / 8.75

Release 2.1
-----------

Run release-2.1 is ``make release`` in a fresh clone of ``6d9ef1e`` with an empty ``build/``, 52 min on this machine.
Releases 1.0, 1.1 and 1.2 were rebuilt first, then releases 2.0, 1.3 with 1.4, and 2.1 side by side, each at eight threads, and all six earlier releases equal their recorded DEF and GDS hashes.
Release 2.1's layout equals that of run r21-5 byte for byte.
Its first global route ended with 12 gcell edges over their capacity, 9 of them on Metal2 and the tightest beside the east edge straps at (1656 um to 1685 um, 691 um to 720 um), against 6 for release 1.3 and 7 for release 2.0, and detailed routing ended with no violation.
Its sign-off gave SIGNOFF OPEN crumhorn_tmu_r21, 29 passed, with only TM2.c open (``runs/signoff_release21.txt``), and every own check and its failing case passed.
Its DEF and GDS hashes are in ``eco/release_2.1.sha256``, and ``make release-2.1-hashes`` holds later builds to them.
``make drc-extra-2.1`` ran the kit's extra rules on the same GDS after the run: 0 but TM2.c in 33.5 min at 4 threads (``runs/signoff_drc_extra_r21.txt``).

.. list-table:: Worst paths of release 2.1 at the sign-off
   :header-rows: 1
   :widths: 14 16 70

   * - check
     - slack (ns)
     - path
   * - setup, slow, func and mbist
     - +0.199
     - ``g_domain[2].u_sram_high`` ``B_DOUT[1]`` to ``u_queue.capture[33]``
   * - setup, slow, shift
     - +1.258
     - ``rst_n`` to ``g_domain[6].u_queue.pending_marker[39]``, recovery
   * - hold, fast, every mode
     - +0.078
     - ``vec_data[563]`` to ``g_domain[7].u_vector_in.port_word[3]``
   * - match interface, 65% of 6.25 ns
     - +0.676 in, +1.128 out
     - ``match_valid`` to ``u_realign.match_named[4]``; ``u_realign.match_timestamp[30]`` to its port (``make r21-match-margin``)
   * - match interface, fixed 4.6 ns
     - +0.139 in, +0.591 out
     - the same paths; release 2.0 missed the input by 0.005 ns here (design review, R24)

The fill's bound (``make r21-fill-bound``) leaves +0.206 ns in func and mbist, +1.095 ns in shift and +0.081 ns of hold.
The fill keeps release 1.3's 3 um from every wire of the trunk nets on their own and the adjacent layers, which release 2.0 lacked, and the trunks now gain little: ``clk_trunk_centre_net`` 202.4 fF to 207.7 fF and ``clk_trunk_level3_net`` 186.8 fF to 194.4 fF, where release 2.0's gained 48.5 fF and 64.8 fF with the footprint keep-out alone.
In the flow's own extraction the worst setup slack falls from +0.203 ns to +0.147 ns with the fill grounded, but the sign-off's worst endpoint gains 0.008 ns, and the largest loss at any endpoint, 0.83 ns, falls where the sign-off leaves more than 1.03 ns, so no endpoint's bound is below +0.206 ns.

``runs/release_2_1_routed.png`` shows the routed block of run release-2.1 beside a map of its spare clusters and decap (``make r21-picture``).

Release 2.0 against release 2.1
-------------------------------

Release 2.0's figures are those of run release-2.0 where its record gives them; its slow and fast power, its clock figures with the sign-off's parasitics and its placed cells come from its layout rebuilt in run release-2.1, with the parasitics of a sign-off run of release 2.0 by version 1.6d.

.. list-table:: Release 2.0 against release 2.1
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0
     - release 2.1 (run release-2.1)
   * - setup WNS, func and mbist, sign-off
     - +0.258 ns
     - +0.199 ns
   * - setup WNS, shift, sign-off
     - +1.255 ns
     - +1.258 ns
   * - setup with the fill's bound, func and mbist, shift
     - +0.040 ns, +1.118 ns
     - +0.206 ns, +1.095 ns
   * - hold, sign-off and with the fill's bound
     - +0.076 ns, +0.084 ns
     - +0.078 ns, +0.081 ns
   * - TNS, every mode and corner
     - 0
     - 0
   * - clock insertion, slow, typical, fast, flow's extraction
     - 1.963, 1.270, 0.865 ns
     - 2.043, 1.321, 0.899 ns
   * - clock insertion, sign-off's parasitics
     - 2.074, 1.330, 0.913 ns
     - 2.147, 1.378, 0.942 ns
   * - clock skew, slow, typical, fast, flow's extraction
     - 0.570, 0.379, 0.264 ns
     - 0.346, 0.232, 0.155 ns
   * - clock skew, sign-off's parasitics
     - 0.624, 0.408, 0.290 ns (0.594 ns at the slow corner in its record)
     - 0.387, 0.256, 0.176 ns
   * - power, virus, typical, slow, fast (``make power``)
     - 147.9, 123.8, 185.0 mW
     - 149.3, 124.8, 186.7 mW
   * - power, sustained, typical, slow, fast
     - 135.6, 112.8, 169.9 mW
     - 136.9, 113.8, 171.5 mW
   * - power of the virus run, sign-off
     - 139.0 mW
     - 140.4 mW
   * - static IR drop at the virus's power, VDD and VSS
     - 11.46 mV (0.96%), 9.95 mV (0.83%)
     - 11.19 mV (0.93%), 8.75 mV (0.73%)
   * - cells synthesized (synthesis's count, with the macros), logic cells (sign-off)
     - 32,405, 31,043
     - 32,398, 31,125
   * - cells placed without fill and decap, decap cells, spares
     - 43,856, none, none
     - 45,011, 26,463 (0.913 nF), 636 in 106 clusters with 212 tie cells
   * - lowest window, Activ and Metal1 to Metal5 (%)
     - 29.90, 39.15, 26.52, 29.23, 28.32, 35.76
     - 31.17, 38.79, 26.81, 29.87, 28.50, 36.06
   * - global density, Activ, GatPoly, Metal1 to TopMetal1 (%)
     - 35.22, 24.47, 42.65, 36.98, 38.64, 38.73, 44.76, 31.20
     - 36.28, 24.67, 41.95, 36.88, 38.68, 38.57, 44.60, 30.59
   * - DRC, the kit's main and density rules; extra rules
     - 0 and TM2.c; 0 and TM2.c
     - 0 and TM2.c; 0 and TM2.c
   * - LVS
     - clean
     - clean
   * - coverage, lines and branches
     - 99.65%, 99.13%
     - 99.65%, 99.13%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20

Release 2.1's survivor is control mutant 104 of ``tmu_mbist``, in the logic of ``withdrawn`` at the accept of a memory test, as in releases 1.3 and 1.4.
The sign-off's mutation check ran it against ``crossing_trst`` alone, and the bench's memory-test withdraw step ran only at the end of ``mbist``.
After run release-2.1 the withdraw step also ends ``crossing_trst`` (``eco/release_2.1/mbist_withdraw_bench.patch``), and ``make r21-bench-bad`` shows that run failing on the fault that never clears ``withdrawn`` on an accept (``tests/cases/mbist_withdrawn_kept.patch``).
With that bench the sign-off's lock, design, bench, coverage and mutation checks ran again on release 2.1's sources: the mutant ran against the longer ``crossing_trst`` and survived again, so it is not that fault, and the other figures stayed as above; the sign-off's netlist simulation of every case passed too (24 of 24, on both netlists of run release-2.1).
It behaves as the variant that ``make mutant-proof`` proves equal to the RTL (``withdrawn`` cleared in every IDLE cycle), but the sign-off's mutation was not shown to be that variant, so it stays listed as a survivor.

What was tried and failed
-------------------------

- Leaf trees balanced to 0.15 ns instead of 0.3 ns (r21-3): the tree builder gave the same tree, and the layout was that of r21-2 byte for byte.
- The lead counted from the earliest capture register with those registers still on the strips' taps (r21-4): the tree's estimate put them 0.15 ns later than the routed tree did, so the routed read path did not move.
- A lead of 0.22 ns (r21-6): 0.03 ns more on the read path for 0.10 ns more skew.
- Run release-2.1a stopped in the grade's and release 1.3's folders when ``make release`` first built them side by side: the stream technology file came before the finish stage had made its folder.
  Run release-2.1b stopped on a stamp of release 1.2's chain that two makes checked at once.
  The rule makes its folder, and each make writes a stamp through a temporary file of its own.

Not checked
-----------

- No dynamic IR analysis, and no chip-level run with release 2.1's views.
- The strict antenna deck was not run on release 2.1; the sign-off's antenna check passed.
- Release 2.0's skew with the parasitics of signoff 1.6d (0.624 ns) is over its limit; the 0.594 ns of its record was not reproduced, and the extraction of the version that signed release 2.0 was not run again. The miss stands in ``signoff/pending``, and release 2.0 is not rebuilt.
- The spare flip-flops' leaves were timed at the slow corner in ``func`` only (``make spare-leaves``).
- The fill's bound rests on the router's own extraction with the fill grounded, not on a field solver.
- The SRAMs are black boxes to DRC and LVS.
