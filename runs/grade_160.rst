The 160 MHz grade
=================

The grade runs the block at a core clock of 6.25 ns on release 1.2's outline, pins, macro places and power grid.
It is built from synthesis to the filled GDS in ``build/grade_160`` (``make grade-fill``), signed off with ``signoff/crumhorn_tmu_160.toml`` and released as 2.0 (``make release``).

Starting report
---------------

Release 1.2's wiring (release 1.1's DEF, which carries the same wires without the fill) was timed with the grade's constraints at the sign-off's corners, with parasitics extracted as the sign-off extracts them (``scripts/fill_bound.tcl`` with no fill, ``FILL_SDC_DIR=constraints/grade_160``).
The same script with the 140 MHz constraints gives +0.479 ns at the worst endpoint, against the sign-off's +0.570 ns, so its figures are about 0.09 ns pessimistic.
``scripts/path_classes.py`` sorts the failing endpoints.
func and mbist give the same table, as their constraints time the same paths.

.. list-table:: Setup at 6.25 ns on release 1.2's wiring, func, slow corner
   :header-rows: 1
   :widths: 30 20 20 20

   * - class
     - worst (ns)
     - endpoints
     - TNS (ns)
   * - accumulator arithmetic (``start_time``, ``last_time``, the write and pending-marker gate enables, ``write_address``)
     - −0.413
     - 597
     - −94.09
   * - SRAM read (``B_DOUT`` to ``capture``)
     - −0.194
     - 17
     - −1.37
   * - head-select loop (``now_copy``, ``fill``, ``release_valid``)
     - −0.134
     - 8
     - −0.61
   * - other (``u_timeline.now`` to ``u_realign.stage2_timestamp``)
     - −0.197
     - 3
     - −0.36
   * - ports (``vec_valid`` to ``u_vector_in.reserved``)
     - −0.129
     - 2
     - −0.23
   * - merge tree, queue
     - 
     - 0
     - 0
   * - all
     - −0.413
     - 627 of 16,338
     - −96.67

The accumulator dominates.
Its worst path runs from ``start_time`` through the edge time (``start_time`` plus an offset), the distance to ``last_time`` and the order check into the enable of the queue's pending-marker gate, in about 30 cells.
The match inputs, at 65% of the shorter period, do not appear among the failing endpoints.
Hold at the fast corner was +0.073 ns.

Fixes
-----

Each run below is a build of the grade in ``build/grade_160`` with one change over the run before.
Slacks at placement are with ideal clocks, the others with the tree, and "flow" means the flow's own extraction after detailed routing.

.. list-table:: Runs of the grade
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - run
     - change
     - setup at placement (ns)
     - setup, flow (ns)
     - hold, flow (ns)
     - sign-off setup / hold (ns)
   * - grade-1
     - synthesis and the flow at 6.25 ns
     - +0.110
     - +0.025
     - +0.066
     - 
   * - grade-2
     - read capture registers in front of their pins
     - +0.110
     - +0.027
     - +0.017
     - 
   * - grade-b
     - macro clock lead of 0.25 ns, capture registers placed freely (trial)
     - +0.110
     - +0.141
     - +0.070
     - 
   * - grade-3
     - both
     - +0.110
     - +0.166
     - +0.083
     - +0.145 / +0.069
   * - grade-4
     - release 1.2's pins
     - +0.136
     - +0.092
     - +0.042
     - +0.010 / +0.011
   * - grade-5
     - lead 0.35 ns, setup margin 0.15 ns
     - +0.136
     - +0.100
     - +0.050
     - 
   * - grade-6
     - branch from the tap's input, setup margin 0.30 ns
     - +0.136
     - +0.255
     - +0.059
     - +0.258 / +0.047
   * - grade-7
     - hold stage of last violations, then the fill
     - 
     - 
     - 
     - +0.258 / +0.076
   * - grade-8
     - fill kept off the trunks' footprint
     - 
     - 
     - 
     - +0.258 / +0.076

Constraints and synthesis at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cheapest fix came first: the whole flow from synthesis with the grade's constraints (grade-1).
Synthesis at 6.25 ns mapped the accumulator's adders for speed, with 32,405 cells against 31,785 at 7.142 ns (the synthesis script's count, macros included), and the repairs worked to the same period.
No accumulator path was left below +0.27 ns after routing.
The worst paths were then the SRAM reads of the macros' outer data bits, ``g_domain[5]`` ``B_DOUT[31]`` to ``capture[63]`` at +0.025 ns:

.. code-block:: text

   clock network delay (propagated)      1.846   macro B_CLK, late derate
   B_DOUT[31] clock to output            5.572
   capture[63] clock network delay       1.690   early derate
   clock reconvergence pessimism         0.041
   library setup time                   -0.325
   slack                                 0.028

The wire carries 5 fF, so the loss lies in the clock.
The macro and its capture register diverge high in the tree, and each side takes 5% of about 1.8 ns of clock path against a common part worth 0.041 ns.

Read capture registers at their pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placer gathers the 64 capture registers of a pair towards their loads, up to 435 um from the outer ``B_DOUT`` pins.
Placing each one in front of its pin (grade-2) moved the worst read path by 0.002 ns, because the wire was not the cause.
Together with the clock lead it gave 0.025 ns more than the lead alone (grade-3 against grade-b), so it stays.

Macro clock lead
~~~~~~~~~~~~~~~~

The clock pins of each pair's macros left their channel's leaf tree for a buffer of their own, delayed until they arrive a set lead before the middle of the channel's registers (Specification, The 160 MHz grade).
The launch of the read data moves earlier, and so does the capture at the macro's write inputs, which gains hold there.
With a lead of 0.25 ns and the branch on the tap's output, grade-3 gave +0.145 ns at the sign-off.
At 0.35 ns (grade-5) the branch on the tap's output already arrived 0.11 ns after its aim, and the loop only adds delay, so the lead was not reached.
Grade-6 feeds the branch from the tap's input, ahead of the cells that balance the taps.
The branches then arrive 0.38 ns to 0.46 ns ahead of their channels at the tree's estimate, and the skew of the block at the slow corner rose to 0.570 ns.

Release 1.2's pins
~~~~~~~~~~~~~~~~~~

Grade-3 placed its own pins, and the sign-off's frozen check found 777 pin shapes and 657 places in the order changed against release 1.2.
The chip's floorplan must take either grade, so from grade-4 on the floorplan copies every signal pin of release 1.2's DEF (``PINS_FROM``).
With those pins the sign-off gave +0.010 ns of setup, at the enable of ``g_domain[7]``'s pending-marker gate, which the flow had at +0.100 ns.

.. code-block:: text

   start_time[12] clock, through the time gate's tree        2.020
   GATE of u_pending_gate, after 30 cells                    7.058
   CLK of u_pending_gate, early derate                       7.433
   clock reconvergence pessimism                             0.124
   library setup time                                       -0.280
   slack                                                     0.010

The gate's clock pin stands one gate and two buffer levels above the registers that launch the path, so the path has 0.6 ns less than a register-to-register path.

Setup margin of the repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repairs stop at their margin, so with a margin of 0 they leave such a path to the difference between the flow's extraction and the sign-off's.
A margin of 0.15 ns (grade-5) changed nothing at the clock tree, where the worst path already had more, and gave +0.100 ns after routing.
A margin of 0.30 ns in the clock-tree and global-route repairs (grade-6) took the gate-enable paths to +0.333 ns at the sign-off and left the SRAM reads as the worst paths at +0.258 ns.

Last violations
~~~~~~~~~~~~~~~

Grade-6 left hold at +0.047 ns at the sign-off, on ``A_DIN[31]`` of ``g_domain[3]``'s upper macro, below the target of +0.050 ns.
ECO 1's hold stage, routing and finish ran on the routed database against the sign-off's parasitics of that layout, with ECO 1's margin of 0.08 ns and no cell moved (grade-7).
The electrical repair added 2 buffers and resized 6 cells, the hold repair added 22 buffers and resized 8, and 62 nets were routed again.
Hold went to +0.076 ns at the sign-off, and setup stayed at +0.258 ns.
ECO 2's fill stage then filled the result.

Fill and its bound
~~~~~~~~~~~~~~~~~~

The sign-off's extraction does not see the fill, so the fill's effect comes from ``make grade-fill-bound``, which grounds every fill shape, extracts and times again.
In grade-7 the grounded fill took 0.267 ns from the worst endpoint (``g_domain[7]`` ``domain_idle``), which left a bound of +0.029 ns, and the nets that gained most on the worst endpoints' paths were the clock trunks: ``clk_trunk_centre_net`` from 200.2 fF to 251.8 fF and ``clk_trunk_level3_net`` from 194.5 fF to 265.1 fF.
Release 1.2 had lost 0.057 ns to the same bound.
Grade-8 keeps the fill off the footprint of every clock wire on Metal5 and TopMetal1, on the layers above and below, with 6,455 more keep-out boxes.
The trunks' gain fell only a little (``clk_trunk_centre_net`` 248.7 fF, ``clk_trunk_level3_net`` 259.3 fF), so most of it comes from fill beside the wires and from layers further away, which neither keep-out covers, and the bound rose to +0.040 ns.

.. list-table:: Fill's bound (``make grade-fill-bound``)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - check
     - sign-off WNS (ns)
     - bounded, grade-7 (ns)
     - bounded, grade-8 (ns)
     - target (ns)
   * - setup func, mbist
     - +0.258
     - +0.029
     - +0.040
     - 0
   * - setup shift
     - +1.255
     - +1.095
     - +1.118
     - 0
   * - hold, every mode
     - +0.076
     - +0.077
     - +0.084
     - +0.050

Power and IR drop
~~~~~~~~~~~~~~~~~

Both workloads ran on the grade's final netlist at 6.25 ns (``make power``), with the bench's window of full traffic at the same cycles as at 140 MHz.
The virus takes 147.9 mW at the typical corner against 135.6 mW for the sustained run, 14% above release 1.2's figures, as the period is.
The sign-off's drop at the virus's power is 11.46 mV on VDD and 9.95 mV on VSS, 0.96% and 0.83% against the limit of 1.6%, with the worst point in the east strip beside domain 6's lower macro (``runs/grade_160_ir_vdd.png``).
The grid of release 1.2 is kept, since the map leaves 40% of the limit and the grid's straps would take tracks from the grade's routing.

What was tried and failed
-------------------------

- Capture registers at their pins alone (grade-2): no gain, as the read path's loss is in the clock.
- A lead of 0.35 ns from the tap's output (grade-5): not reachable, since the branch cannot arrive earlier than the tap.
- A setup margin of 0.15 ns (grade-5): too small to reach the gate-enable paths before routing.
- The trunk footprint keep-out (grade-8) took 0.011 ns of the fill's loss back, far less than the trunks' gain suggested.
- A restructured accumulator, with a register holding ``start_time`` less the last marker's time so that the order check takes one addition, was written and passed the bench's ``directed`` and ``random_heavy`` runs, but was not needed and is not part of the grade.

Release 2.0
-----------

``make release`` in a fresh clone of ``60e8b2a`` with an empty ``build/`` took 44 min on this machine.
It rebuilt releases 1.0, 1.1 and 1.2 to their recorded hashes, built the grade from synthesis to the filled GDS, ran every own check on the filled layout and the fill's bound, and gave SIGNOFF OPEN crumhorn_tmu_160, 29 passed, with TM2.c open and pending.
The grade's DEF and GDS equal those of the project build byte for byte, and their hashes are in ``eco/release_2.0.sha256``.
``runs/signoff_release20.txt`` holds lines of its report.

.. list-table:: Worst paths of release 2.0 at the sign-off
   :header-rows: 1
   :widths: 14 16 70

   * - check
     - slack (ns)
     - path
   * - setup, slow
     - +0.258
     - ``g_domain[5].u_sram_high`` ``B_DOUT[31]`` to ``u_queue.capture[63]``, and its neighbours in domains 5 and 7
   * - setup, slow
     - +0.295
     - ``g_domain[7].u_head_window.fill[0]`` to ``u_queue.domain_idle``
   * - setup, slow
     - +0.333
     - ``g_domain[1].u_accumulator.start_time[0]`` to the enable of ``u_queue.u_pending_gate``
   * - hold, fast
     - +0.076
     - ``scan_in[5]`` to ``g_domain[7].u_head_window.release_type[3]``
   * - hold, fast
     - +0.079
     - ``vec_data[25]`` to ``g_domain[0].u_vector_in.port_word[25]``

.. list-table:: Release 1.2 at 140 MHz against release 2.0 at 160 MHz
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (run release-1.2)
     - release 2.0 (run release-2.0)
   * - setup WNS, func and mbist, sign-off
     - +0.570 ns, TNS 0
     - +0.258 ns, TNS 0
   * - setup WNS, shift, sign-off
     - +1.597 ns, TNS 0
     - +1.255 ns, TNS 0
   * - setup WNS with the fill's bound, func and mbist, shift
     - +0.513 ns, +1.143 ns
     - +0.040 ns, +1.118 ns
   * - hold WNS, sign-off and with the fill's bound
     - +0.081 ns, +0.081 ns
     - +0.076 ns, +0.084 ns
   * - clock insertion, slow, typical, fast
     - 2.187, 1.413, 0.954 ns
     - 1.963, 1.270, 0.865 ns
   * - clock skew, slow, typical, fast
     - 0.389, 0.257, 0.172 ns
     - 0.570, 0.379, 0.264 ns (0.594, 0.389, 0.275 ns with the sign-off's parasitics)
   * - power, virus and sustained, typical corner (``make power``)
     - 129.2 mW, 118.4 mW
     - 147.9 mW, 135.6 mW
   * - power of the virus run, sign-off
     - 121.6 mW
     - 139.0 mW
   * - static IR drop, VDD and VSS, at the virus's power
     - 10.29 mV, 8.14 mV
     - 11.46 mV (0.96%), 9.95 mV (0.83%)
   * - cells synthesized, logic, placed
     - 31,768, 30,258, 43,764
     - 32,389, 31,043, 43,856
   * - utilization of the routed block
     - 56.5%
     - 56.6%
   * - lowest window, Activ and Metal1 to Metal5 (%)
     - 30.10, 39.06, 25.86, 28.64, 27.95, 36.22
     - 29.90, 39.15, 26.52, 29.23, 28.32, 35.76
   * - global density, Activ, GatPoly, Metal1 to TopMetal1 (%)
     - 35.18, 24.49, 42.66, 36.87, 38.68, 39.53, 44.84, 35.06
     - 35.22, 24.47, 42.65, 36.98, 38.64, 38.73, 44.76, 31.20
   * - DRC, the kit's main and density rules
     - 0, and TM2.c (pending)
     - 0, and TM2.c (pending)
   * - DRC, the kit's extra rules (``make drc-extra``, ``make drc-extra-2.0``)
     - 0, and TM2.c
     - 0, and TM2.c (``runs/signoff_drc_extra_160.txt``, 28.5 min at 4 threads)
   * - LVS
     - clean
     - clean
   * - coverage, lines and branches
     - 99.65%, 99.13%
     - 99.65%, 99.13%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20, and 3 control mutants proved equivalent and replaced
   * - sign-off run time, with the density rules
     - 19 min at 10 threads (run eco2-run-1)
     - 18.5 min at 8 threads, within ``make release``

The sign-off's mutation check now settles the control mutant of ``tmu_mbist`` that survived since release 1.0 (``withdrawn`` cleared in every IDLE cycle) as equivalent.
``make mutant-proof`` proves the same with the module's own ports compared in every cycle (abc pdr, 243 s), and ``make mutant-proof-bad`` refutes a real fault of that register at step 2,571.
The grade's bench adds a memory-test step that withdraws a test with ``trst_n`` and then asks for a new one, which must report done with every pass bit, and it catches the fault of ``mutant-proof-bad``.

What was not checked
--------------------

- No chip-level run has used the grade's views, and no chip-level density check has run with its GDS.
- The fill's bound rests on the layout tool's extraction with the fill grounded, not on a field solver, and its margin in func and mbist is 0.040 ns.
- The skew at the slow corner is 0.570 ns against the limit of 0.6 ns with the flow's extraction, which ``make clock-tree`` reads, and 0.594 ns with the sign-off's parasitics (design review, R23), because the macros lead their channels by design.
- The match inputs are held to 65% of the period, 4.06 ns, as the grade's limits give them. At a fixed 4.6 ns, as at 140 MHz, ``match_valid`` would miss by 0.005 ns (design review, R24).
- The grade's cases run the crossings to ``tck`` at one phase, since ``tck`` is exactly eight core periods of 6.25 ns.
