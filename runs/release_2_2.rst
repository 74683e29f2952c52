Release 2.2
===========

Release 2.2 is the 160 MHz grade with its clock power recovered, built from synthesis in ``build/release_2.2`` (``make r22-fill``).
Its sources are release 2.1's with the patches of ``eco/release_2.2/``: clock gates on register banks that hold for most cycles, the SRAM test path's write and read enables (``A_BIST_WEN``, ``B_BIST_REN``) on the test enable while the functional ones stay tied, ``IDCODE`` version 7, and the bench's value.
The bench and the cases are release 2.1's.
Its settings are release 2.1's with ``flow/release_2.2.tcl`` after them, and ``signoff/crumhorn_tmu_r22.toml`` includes the grade's locked limits and holds release 2.1's ports, pins, pin order and outline.

Where release 2.1's power goes
------------------------------

``make r21-power-breakdown`` reads release 2.1's filled layout, its typical parasitics and the activity of both workloads from ``make power`` in run release-2.1, and reports each instance's power at the typical corner in a timer session of its own for each workload (``scripts/power_breakdown.py``).
Its totals equal ``make power``: 136.95 mW for the sustained run and 149.26 mW for the virus.
A register's clock share is its internal power with its data, scan and output pins held still, and its data share is the rest, so a register whose output rarely moves can show a few microwatts below zero there.
An SRAM access is priced at the Liberty's energy for a write or a read, and an idle clock edge at the Liberty's energy for the state of the port's enables while its memory enable is low.

.. list-table:: Release 2.1 by group, typical corner (mW)
   :header-rows: 1

   * - group
     - sustained
     - virus
   * - SRAM accesses
     - 76.09
     - 76.09
   * - SRAM clock edges while idle
     - 3.09
     - 3.09
   * - SRAM pins and the rest
     - 0.46
     - 1.04
   * - register clock pins
     - 27.29
     - 27.29
   * - register data
     - 3.80
     - 11.35
   * - clock tree and gates
     - 22.23
     - 22.23
   * - logic, repair and hold cells
     - 4.00
     - 8.17
   * - total
     - 136.95
     - 149.26

The clock costs more than all logic and register data together: 27.29 mW at the register clock pins and 22.23 mW in the tree, against 7.80 mW of data in the sustained run.
The tree's share lies in its lowest levels: 12.23 mW in 1,122 leaf buffers and 8.05 mW in the 463 buffers above them, against 0.54 mW in the trunk, 0.66 mW in the branches to the taps with their delay cells, 0.33 mW in the macro branches and 0.41 mW in the 64 clock gates.
Of the 7,491 registers, 4,600 stand behind the 64 gates and draw 7.8 mW at their clock pins, and 2,820 are clocked in every cycle and draw 19.5 mW (about 6.9 uW each), so the clock pins of the free-running registers are the largest share that logic design can reach.

.. list-table:: Release 2.1 by unit, typical corner (mW); the tree, repair and hold cells count as added by the layout
   :header-rows: 1

   * - unit
     - sustained
     - virus
   * - ``u_vector_in`` (eight)
     - 2.69
     - 3.71
   * - ``u_accumulator`` (eight)
     - 3.41
     - 5.01
   * - ``u_queue`` (eight)
     - 9.19
     - 10.93
   * - ``u_head_window`` (eight)
     - 6.99
     - 8.57
   * - ``u_collar`` (eight)
     - 1.52
     - 1.56
   * - slice registers
     - 0.26
     - 1.08
   * - ``u_merge_tree``
     - 6.26
     - 9.12
   * - ``u_timeline``, ``u_realign``, ``u_status``, ``u_tap``, ``u_mbist``, reset and top
     - 2.35
     - 2.39
   * - SRAM macros
     - 79.64
     - 80.22
   * - added by the layout: tree (1,664 cells), repair (6,806), hold (1,436), port buffers (886), spares (848), decap, fill and taps
     - 24.63
     - 26.66
   * - total
     - 136.95
     - 149.26

The 64 clock gates hold their registers on average 77% of the cycles in the sustained run (mean enable duty 0.234).
The SRAMs draw their clock energy at every edge: the Liberty charges an idle edge 0.50 pJ with ``WEN`` high and 0.30 pJ with ``REN`` high, and release 2.1 ties port A's ``WEN`` and ``A_BIST_WEN`` and port B's ``REN`` and ``B_BIST_REN`` high.
The functional ports are idle half the cycles and the test ports in every functional cycle, which gives the 3.09 mW of idle edges.

.. list-table:: Free-running register banks of release 2.1 above 0.2 mW of clock pins, sustained run
   :header-rows: 1

   * - bank
     - registers
     - output changes per register and cycle
     - clock pins (mW)
     - loads when
   * - ``u_queue.capture`` (eight)
     - 512
     - 0.032
     - 3.53
     - a read returns, every second cycle
   * - ``u_head_window.now_copy`` (eight)
     - 384
     - 0.042
     - 2.65
     - every cycle; bits 47 to 8 only on a carry out of bit 7 or a write of ``now``
   * - ``u_queue.unread`` (eight)
     - 72
     - 0.083
     - 0.50
     - every write or read
   * - ``u_vector_in.reserved`` (eight)
     - 72
     - 0.125
     - 0.50
     - every accepted vector or release
   * - ``u_head_window.release_fraction``, ``release_type`` (eight)
     - 104
     - 0.063, 0.113
     - 0.72
     - every cycle, from the head-select loop
   * - ``u_merge_tree.input_*``, ``key*``, ``ranked_*`` for the eight candidates
     - 336
     - 0.063 to 0.292
     - 2.35
     - with the candidate's valid bit, half the cycles
   * - ``u_queue.write_address``, ``read_address`` (eight)
     - 128
     - 0.125
     - 0.88
     - every write or read, half the cycles
   * - ``u_collar.sram_bist_write_address``, ``sram_bist_read_address`` (eight)
     - 128
     - 0
     - 0.88
     - only while a memory test runs
   * - ``u_realign.stage2_timestamp``, ``stage3_timestamp``, ``match_timestamp``
     - 144
     - 0
     - 0.99
     - only with a match event
   * - ``u_vector_in.global_data`` (domain 0) and ``u_timeline.now``
     - 96
     - 0, 0.042
     - 0.66
     - a global write; ``now`` as its copies
   * - ``u_merge_tree.lane_*``, ``edge_*``
     - 168
     - 0.188 to 0.625
     - 1.17
     - every cycle, the output pipeline

Candidate recoveries
--------------------

Each gain below is estimated on the sustained run, the workload that the target names, from the tables above.
A gated bank saves its clock pins and its share of the leaf buffers (about 1.5 uW a register) in the cycles in which it holds, and each new gate costs about 6 uW, which the figures below already take off.
They are listed in order of gain and were taken in that order down to the first that the design could not afford.

.. list-table:: Candidates, estimated on release 2.1's sustained run, net of the new gates
   :header-rows: 1

   * - recovery
     - estimated gain (mW)
     - cost
     - taken
   * - the SRAMs' write and read enables driven by the memory enables, so that an idle edge finds every enable low
     - 3.09
     - four more pins on nets that already meet hold at each macro, and no gate on the macro clock
     - the test path only (2.06 mW), see run r22-1 below
   * - ``now`` and its eight copies: bits 47 to 8 behind a gate that opens on a carry out of bit 7 or a write (9 gates)
     - 2.97
     - one enable from the timeline to the eight slices
     - yes
   * - read capture registers behind a gate for each macro that opens when a read or a memory-test read returns (16 gates)
     - 2.05
     - the capture registers' clock passes a gate, whose delay the read path's 5% clock derate charges
     - yes
   * - the merge tree's input, key and rank registers of each candidate behind a gate on the valid bit of the stage before (24 gates)
     - 1.31
     - gated clocks at the compare matrix, whose enables are registers
     - yes
   * - the realignment timestamps behind a gate each on their stage's event (3 gates)
     - 1.18
     - none in timing: the enables are registers
     - yes
   * - the memory-test addresses and pattern bit of each collar behind a gate that is open while the test enable is high and in the cycle after (8 gates)
     - 1.09
     - none: the sequencer changes them only in that time
     - yes
   * - the queue's write and read addresses behind a gate that opens when each steps or flushes (16 gates)
     - 0.44
     - an enable from the read decision
     - yes
   * - the global data register of stream 0 behind a gate on a global write (1 gate)
     - 0.39
     - none
     - yes
   * - a tree that aims at a slower slew at the registers, so that the tree builder takes smaller leaf buffers (637 of 1,122 leaf buffers are ``sg13g2_buf_16``)
     - not estimated; the leaves draw 12.23 mW
     - insertion and skew at the slow corner
     - tried (run r22-2s), not kept
   * - head-window release registers on the pop
     - 0.36
     - the enable comes from the one-cycle head-select loop, the design's tightest loop
     - no
   * - ``unread``, ``reserved``, head pointers, the lane and edge registers
     - below 0.3 each
     - they load in most cycles
     - no
   * - downsizing on paths with slack
     - below 1; all logic, repair and hold cells draw 4.00 mW
     - repair at the sign-off's slack
     - no
   * - gating an SRAM port's clock while it is idle
     - none beyond the first row
     - a gate on the macro clock, whose branch sets the read path's lead
     - no

Together the rows taken estimate 125.5 mW for the sustained run, 4.5 mW inside the target.

Changes and their gains
-----------------------

Each gain below is measured: the power of the units that each change touches, new gates included, at the typical corner in the sustained run, from ``make r21-power-breakdown`` on run release-2.1 and ``make r22-power-breakdown`` on run r22-4, whose layout the release rebuilt exactly.
The tree's cells belong to no unit, and their gain is given in its own row.

.. list-table:: Measured gains, sustained run, typical corner (mW)
   :header-rows: 1

   * - change
     - units
     - release 2.1
     - release 2.2
     - gain
     - estimate
   * - upper bits of ``now`` and its copies
     - ``u_timeline``, ``u_head_window``
     - 7.32
     - 4.94
     - 2.38
     - 2.97
   * - SRAM test path's enables
     - SRAM macros
     - 79.64
     - 77.58
     - 2.06
     - 2.06
   * - read capture registers and queue addresses
     - ``u_queue``
     - 9.19
     - 7.57
     - 1.62
     - 2.49
   * - realignment timestamps
     - ``u_realign``
     - 1.20
     - 0.22
     - 0.98
     - 1.18
   * - merge tree's candidate stages
     - ``u_merge_tree``
     - 6.26
     - 5.33
     - 0.93
     - 1.31
   * - collars' test addresses
     - ``u_collar``
     - 1.52
     - 0.60
     - 0.92
     - 1.09
   * - stream 0's global data
     - ``u_vector_in``
     - 2.69
     - 2.35
     - 0.34
     - 0.39
   * - leaf and tree buffers below the new gates
     - clock tree
     - 21.82
     - 20.80
     - 1.02
     - counted in the rows above
   * - other units, repair, hold, ports and spares
     - 
     - 7.31
     - 7.35
     - −0.04
     - 
   * - total
     - 
     - 136.95
     - 126.74
     - 10.21
     - 11.49

The gated banks gain less than their clock pins promised, because a gated register still loads in the cycles that its enable allows, the new gates draw 0.66 mW, and the registers behind them still need leaf buffers of their own below each gate.
The tree as a whole gains 1.02 mW, less than the 1.5 uW a register that the estimate took, because each of the 77 new gates roots a small tree of its own.
The register clock pins draw 19.20 mW against 27.29 mW, and 6,272 of 7,496 registers now stand behind 141 gates, whose mean enable duty is 0.305 in the sustained run.

Cells
-----

Synthesis gives 32,113 cells against release 2.1's 32,398 (synthesis's own count with the 16 macros; 32,097 against 32,382 by the sign-off's), with the same 7,385 registers and 77 more clock gates.
``make r22-unit-cells`` counts 362 fewer logic cells, because a gated register needs no multiplexer to hold its value: 328 fewer in ``u_realign``, whose three timestamps held through 144 multiplexers, and 108 fewer in the vector ports, whose global data register did the same.
The clock gates in the slices take 66 more cells with their enables, and the accumulators 96 more, which the port and queue logic of the same netlist did not change.


Trials
------

The trial layouts were built in ``build/release_2.2`` (``make r22-power``) or, for a changed setting, in a folder of their own up to the stage that judged them, at 6 or 8 threads.

.. list-table:: Trial layouts of release 2.2
   :header-rows: 1

   * - run
     - change against the run before
     - first global route, overflowing edges
     - setup, flow (ns)
     - sustained, typical (mW)
     - outcome
   * - r22-1
     - all seven gated kinds of bank; the SRAMs' functional ``A_WEN`` and ``B_REN`` and both test enables follow the memory enables; release 2.1's Metal4 straps
     - 12 (2 Metal2, 10 TopMetal1), tightest beside the east straps
     - +0.203
     - not given: ``make power`` refused it
     - the power check found each access at half its Liberty energy (2.425 mW against 4.755 mW on ``g_domain[0]``'s high macro, all 16 macros at every corner in both runs, 96 lines), because the analysis multiplies the duties of ``A_MEN`` and ``A_WEN``; the functional enables go back to their ties (R40)
   * - r22-0
     - r22-1's sources without the straps, up to the route stage
     - 3 (TopMetal1), none beside the centre's edges
     - 
     - 
     - the straps cause the Metal2 and Metal4 overflow at the centre's east edge
   * - r22-n
     - r22-1's sources with the straps' via stacks cut to one column, up to the route stage
     - 11 (2 Metal2, 3 Metal4, 6 TopMetal1), tightest still beside the east straps
     - 
     - 
     - the straps' own wires, not the width of their stacks, take the tracks; release 2.2 leaves the straps out
   * - r22-2
     - only the test path's enables follow the test enable; no straps; read data nets kept from the timing-driven placement
     - 25 (12 Metal3, 10 Metal5), in domain 0's channel under the TopMetal1 stripe at 666.3 um
     - +0.163
     - 127.04 (filled layout)
     - the target is met; the capture gates still hung on whatever tap their place gave them (R41)
   * - r22-2s
     - r22-2 with the tree aiming at a slew of 0.15 ns at the registers, up to the route stage
     - 25
     - +0.165
     - 126.33 on the routed layout, clock network 21.60 mW against r22-2's 22.17 mW
     - the clock network saves 0.57 mW, but the spread of the macro and register clock pins at the slow corner grew from 0.538 ns to 0.576 ns in the clock-tree stage's report, so the tree keeps the libraries' slew
   * - r22-3
     - the capture gates on their channel's tap
     - 16 (12 Metal3, 3 Metal5), in domain 0's channel under the same stripe
     - +0.161
     - 127.01 (filled layout)
     - the hotspot is the stripe's via stacks, which take the horizontal tracks at every rail, beside domain 0's slice logic, which this netlist's placement moved there
   * - r22-4
     - the placement swells cells where routes fill 90% of the tracks (``place_routability_target``); a trial of this alone on r22-3's netlist up to the route stage gave 6 edges
     - 6 (2 Metal3, 4 TopMetal1), tightest area at 93%
     - +0.159
     - 126.73 (filled layout)
     - kept; its layout is the release's, DEF and GDS equal to run release-2.2

Worst paths
-----------

The worst setup path at the sign-off is a read path, as in release 2.1, now through the capture register's gate:

.. code-block:: text

   clk_macro_branch2/X (sg13g2_buf_8)                        1.861
   g_domain[2].u_sram_high B_DOUT[19]                        7.434   late derate
   g_domain[2].u_queue.g_capture[1].u_capture_gate GCLK      7.656   from the 6.25 ns edge
   capture[51] clock                                         8.084   early derate
   clock uncertainty                                        -0.210
   clock reconvergence pessimism                             0.066
   library setup time                                       -0.326
   slack                                                     0.180

Because the macro lead still counts from the earliest capture register, the gate moved the macro's clock with it, and the read path keeps +0.180 ns against release 2.1's +0.199 ns.
With the fill held at ground the worst setup path is ``g_domain[4].u_head_window.release_valid`` at +0.076 ns (the fill takes 0.255 ns from it), against the goal of +0.05 ns and release 2.1's +0.206 ns, so the fill's bound holds less margin than in release 2.1.
The worst hold path is ``g_domain[7].u_vector_in.port_word[16]`` at +0.082 ns at the fast corner.

Current density
---------------

``make r22-current-density`` on run release-2.2, at 1.25 times the virus's power, vias per cut (Specification, Power grid and IR drop, Current density):

.. list-table:: Worst wire of each layer and worst via array of each cut layer, release 2.2, share of the limit
   :header-rows: 1

   * - layer
     - ``VDD``
     - ``VSS``
   * - Metal1 (cell pin)
     - 0.700 (0.182 of 0.260 mA)
     - 0.716 (0.186 of 0.260 mA)
   * - Metal4 (SRAM pin)
     - 0.270 (2.39 of 8.84 mA)
     - 0.251 (1.41 of 5.62 mA)
   * - Metal5 (4 um strap)
     - 0.327 (2.61 of 8.0 mA)
     - 0.240 (1.92 of 8.0 mA)
   * - TopMetal1 (30 um trunk)
     - 0.062 (27.9 of 450 mA)
     - 0.063 (28.5 of 450 mA)
   * - Via1 to Via4 (5 cuts at the middle trunk)
     - 0.126 (0.251 of 2.0 mA)
     - 0.121 (0.242 of 2.0 mA)
   * - TopVia1 (8 cuts)
     - 0.071 (0.794 of 11.2 mA)
     - 0.052 (0.582 of 11.2 mA)

Releases 1.4 and 2.1, analysed again in the same run (``make r14-ir-currents r21-ir-currents``), peak at 0.56 and 0.67 of the limit on a Metal1 cell pin, and their vias at 0.12 and 0.13 per cut.
The worst Metal1 fingers of release 2.2 carry more than release 2.1's at a lower power, because without the edge straps the cells at the open end of a centre rail draw their current along it.
Read per square micron of cut, as the LEF standard would, every release's via stacks would stand 3.3 to 3.7 times over the limit, but the kit's process specification gives these values per via.
Signal and clock nets are not checked, because the kit gives no AC limit.
``make current-density-bad`` shows the check failing on release 2.1 with one Metal5 strap narrowed to 0.3 um and on a current file cut short.

Release 2.1 against release 2.2
-------------------------------

.. list-table:: Runs release-2.1 and release-2.2
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - power, sustained, typical, slow, fast (``make power``)
     - 136.9, 113.8, 171.5 mW
     - 126.7, 105.2, 158.9 mW
   * - power, virus, typical, slow, fast
     - 149.3, 124.8, 186.7 mW
     - 139.5, 116.6, 174.6 mW
   * - power of the virus run, sign-off
     - 140.4 mW
     - 130.1 mW
   * - sustained, typical: SRAMs, clock tree and gates, register clock pins, register data, logic
     - 79.64, 22.23, 27.29, 3.80, 4.00 mW
     - 77.58, 21.87, 19.20, 4.21, 3.88 mW
   * - setup WNS, func and mbist, sign-off; with the fill grounded
     - +0.199 ns; +0.206 ns
     - +0.180 ns; +0.076 ns
   * - setup WNS, shift; with the fill grounded
     - +1.258 ns; +1.095 ns
     - +1.163 ns; +1.027 ns
   * - hold WNS; with the fill grounded
     - +0.078 ns; +0.081 ns
     - +0.082 ns; +0.085 ns
   * - clock insertion, slow, typical, fast, flow's extraction; sign-off's parasitics
     - 2.043, 1.321, 0.899 ns; 2.147, 1.378, 0.942 ns
     - 2.109, 1.360, 0.921 ns; 2.210, 1.427, 0.975 ns
   * - clock skew, slow, typical, fast, flow's extraction; sign-off's parasitics
     - 0.346, 0.232, 0.155 ns; 0.387, 0.256, 0.176 ns
     - 0.325, 0.217, 0.139 ns; 0.368, 0.255, 0.171 ns
   * - static IR drop at the virus's power, VDD and VSS
     - 11.19 mV (0.93%), 8.75 mV (0.73%)
     - 11.27 mV (0.94%), 8.88 mV (0.74%)
   * - current density, worst wire and worst via array
     - 0.67, 0.13 of the limit
     - 0.72, 0.13 of the limit
   * - clock gates, registers behind them
     - 64, 4,600
     - 141, 6,272
   * - cells synthesized (sign-off's count), logic cells, placed cells
     - 32,382, 31,125, 45,011
     - 32,097, 30,754, 45,041
   * - decap cells, spares
     - 26,463 (0.913 nF), 636 in 106 clusters
     - 26,776 (0.923 nF), 666 in 111 clusters, 139.1 um at most
   * - first global route, overflowing edges; total wire of the first global route
     - 12; 4.03 m
     - 6; 4.10 m
   * - lowest window, Activ and Metal1 to Metal5 (%)
     - 31.17, 38.79, 26.81, 29.87, 28.50, 36.06
     - 31.52, 38.61, 26.95, 29.66, 27.76, 35.15
   * - global density, Activ, GatPoly, Metal1 to TopMetal1 (%)
     - 36.28, 24.67, 41.95, 36.88, 38.68, 38.57, 44.60, 30.59
     - 36.35, 24.64, 41.89, 36.94, 38.68, 37.98, 44.05, 30.23
   * - DRC, the kit's main and density rules; extra rules
     - 0 and TM2.c; 0 and TM2.c
     - 0 and TM2.c; 0 and TM2.c (``make drc-extra-2.2``, ``runs/signoff_drc_extra_r22.txt``)
   * - LVS
     - clean
     - clean
   * - coverage, lines and branches
     - 99.65%, 99.13%
     - 99.67%, 99.20%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - match interface at 4.06 ns, in and out; at 4.6 ns
     - +0.676, +1.128 ns; +0.139, +0.591 ns
     - +0.817, +1.094 ns; +0.279, +0.557 ns

The survivor is control mutant 104 of ``tmu_mbist``, as in releases 1.3 to 2.1, in logic that release 2.2 does not touch.
Its change, read from this run's ``mutants/mutated.v``, clears ``withdrawn`` in every IDLE cycle, and ``make mutant-104-proof`` with ``MUTANTS_DIR`` set to that folder proves the netlist with it selected equal to the netlist with none selected (abc pdr, 73 s, ``doc/verification.rst``).

.. image:: release_2_2_routed.png
   :alt: routed block of release 2.2

The routed picture of release 2.2 (``make r22-picture`` on run release-2.2) shows release 2.1's floorplan without the Metal4 straps at the centre's edges, beside the map of its 111 spare clusters and its decap.

Not checked
-----------

- No sequential equivalence proof of release 2.2's RTL against release 2.1's: the bench's twelve cases pass on both netlists, and the review's bounded checks of the timeline with a head window and of the merge tree against release 2.1 ran 5 to 8 cycles only.
- The scan capture of the new gates is shown by structure (``make r22-gate-check``: test enable on ``scan_en``, enable from the logic, scan registers behind), not by an ATPG run.
- The SRAMs' test path is priced at the power analysis's independent duties; no memory-test workload was analysed for power.
- No dynamic IR analysis, no strict antenna deck and no chip-level run with release 2.2's views.
- The SRAMs are black boxes to DRC and LVS.
