Specification
=============

Crumhorn-TMU puts the edges of eight tester time domains on one timeline.
Each domain receives period vectors from the pattern sequencer on a separate stream, turns each vector into up to two timed edge markers, and keeps the markers in a queue of 256 entries held in a pair of SRAMs.
The oldest markers of each queue wait in a head window.
In each cycle the merge tree takes the heads that fall due in that cycle, orders them by fraction, merges coincident edges of different domains and drives up to four edges to the pin electronics.
A match event from the compare logic flushes the domains that it names and restarts them on a common start cycle ``T``.

The block is one flat level, ``crumhorn_tmu``, in IHP SG13G2 with 16 SRAM macros and about 32,000 standard cells (31,769 in the synthesized netlist of run final-1, 30,233 of them without buffers and ties).
It runs at 140 MHz on ``clk``, and its test access port runs at 20 MHz on ``tck``.
The behaviour at the ports and registers is specified in ``doc/interface.rst`` and is not repeated here.
The sign-off targets are those of ``signoff/crumhorn_tmu.limits.toml``.

Figures read from the kit's Liberty, LEF or datasheet say so, and figures measured on the design name the run that made them (``runs/runs.rst``).
The remaining sizes, delays and powers are the plan's estimates from before the first synthesis, and are marked as such.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 50

   * - module
     - instance
     - copies
     - function
   * - ``crumhorn_tmu``
     -
     - 1
     - top level, ports, the eight slices and the common units
   * - ``tmu_reset_sync``
     - ``u_reset_sync``
     - 1
     - release of ``rst_n`` through two stages, bypassed in test mode
   * - ``tmu_timeline``
     - ``u_timeline``
     - 1
     - 48-bit cycle counter ``now`` with ``NOW_LOAD``, and a registered copy of ``now`` for each slice
   * - ``tmu_realign``
     - ``u_realign``
     - 1
     - match port registers, ``T = now + RESTART_LEAD``, flush and restart of the named domains, ``match_restart`` and ``match_timestamp``
   * - ``tmu_merge_tree``
     - ``u_merge_tree``
     - 1
     - candidate registers, fraction compare, groups and leaders, lane select, overflow, edge output registers
   * - ``tmu_status``
     - ``u_status``
     - 1
     - sticky flags, ``status_*`` outputs, global configuration registers
   * - ``tmu_tap``
     - ``u_tap``
     - 1
     - IEEE 1149.1 controller on ``tck`` with its instruction and data registers, and the synchronizer of the ``clk`` domain's reset flag
   * - ``tmu_mbist``
     - ``u_mbist``
     - 1
     - March C- sequencer on ``clk``, quiesce and flush of the slices, pass bits, synchronizers of the test request and of the ``tck`` domain's reset flag
   * - ``tmu_domain``
     - ``g_domain[d].u_domain``
     - 8
     - slice of domain ``d``, holding the seven instances below
   * - ``tmu_vector_in``
     - ``u_vector_in``
     - 8
     - stream handshake, reservation count ``R``, word decode, configuration registers of the domain
   * - ``tmu_accumulator``
     - ``u_accumulator``
     - 8
     - start time ``S``, last time ``L``, two edge times per vector, order check, pending second marker
   * - ``tmu_queue``
     - ``u_queue``
     - 8
     - write register, pointers, read decision, read address and capture registers, flush
   * - ``tmu_head_window``
     - ``u_head_window``
     - 8
     - head buffer of ``HEAD_DEPTH + 4`` markers (``HEAD_DEPTH + 2`` up to release 1.5 and in releases 2.0 to 2.2), due and late compare, pop, release register
   * - ``tmu_mbist_collar``
     - ``u_collar``
     - 8
     - BIST port registers of the pair, pattern expansion, compare of the captured words
   * - ``tmu_sram_2p``
     - ``u_sram_low``, ``u_sram_high``
     - 16
     - wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` for the low and the high word of a marker
   * - ``tmu_clock_gate``
     -
     - many
     - wrapper of ``sg13g2_slgcp_1`` for register banks with a common load enable
   * - ``tmu_sync``
     -
     - several
     - two-flop synchronizer for single control bits between ``clk`` and ``tck``

The instance tree is as follows.

.. code-block:: text

   crumhorn_tmu
     u_reset_sync            tmu_reset_sync
     u_timeline              tmu_timeline
     u_realign               tmu_realign
     u_merge_tree            tmu_merge_tree
     u_status                tmu_status
     u_tap                   tmu_tap
     u_mbist                 tmu_mbist
     g_domain[0..7].u_domain tmu_domain
       u_vector_in           tmu_vector_in
       u_accumulator         tmu_accumulator
       u_queue               tmu_queue
       u_head_window         tmu_head_window
       u_collar              tmu_mbist_collar
       u_sram_low            tmu_sram_2p
       u_sram_high           tmu_sram_2p

Placement does not follow the hierarchy.
The port register of each ``u_vector_in`` stands under its pins on the north edge of the centre, the queue's write, address and capture registers and the collar stand in the slice's macro channel, and the rest of the slice sits at the channel's centre end.

``HEAD_DEPTH`` is 1.
The requirements allow 1 to 3 after trial synthesis, and the merge tree sees ``8 * HEAD_DEPTH`` candidates per cycle, so the depth moves the area more than any other parameter.
The trial synthesis counted 31,731 cells at depth 1, 42,121 at depth 2 and 58,166 at depth 3, and depth 1 lies nearest the planned 32,000 (``runs/head_depth.rst``).
A change of depth changes ``doc/interface.rst`` as well, where the number of edges that one domain releases in a cycle is stated.

Pipeline and latency
--------------------

A due marker takes the following path, with ``c`` the marker's cycle.
Each row names the cycle in which the logic works and at whose end its result is registered.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - ``c``
     - head window compares its entries with ``now``, pops the run of due and late entries, loads the due ones into the slice's release register
   * - ``c+1``
     - release registers reach the candidate registers of the merge tree in the centre
   * - ``c+2``
     - fraction compare matrix over the ``8 * HEAD_DEPTH`` candidates
   * - ``c+3``
     - occurrences, groups, leaders and ranks
   * - ``c+4``
     - lane select and merge masks
   * - ``c+5``
     - lanes reach the edge output registers in the east strip
   * - ``c+6``
     - edge on the lanes

The due latency is therefore 6 cycles against the limit of 8.

The head-select loop (timeline compare, pop and window advance) closes in one cycle inside ``u_head_window``.
Pops never wait for the merge tree, because an edge that finds no lane is dropped and flagged.
The loop reads the slice's copy of ``now``, which ``u_timeline`` loads from the next value of ``now`` so that it equals ``now`` in the same cycle.
The compare then needs no correction, and no path of the loop leaves the slice.

The stages of a vector from its acceptance to the head window, the lead of 9 cycles and the reset value of ``RESTART_LEAD`` are given in ``doc/interface.rst``.
They are placed as follows.
The port register (``a+1``) stands under the north pins, the slice input and accumulator (``a+2``) at the channel's centre end, and the write register (``a+3``) at the macro pins in the channel.
A read decided in cycle ``t`` loads the address register at the address pins, the macros are read at the edge that ends cycle ``t+1``, the capture registers at the data pins take the words at the end of ``t+2``, and the head buffer at the centre end takes them at the end of ``t+3``.
The wires of up to 700 um along the channel thus get a full cycle in each direction.

A match event is registered in the west strip at the end of cycle 0.
In cycle 1 ``u_realign`` computes ``T`` and registers the flush for the named domains, and the ``vec_ready`` registers under the north pins are loaded for the drain cycles 2 and 3.
The flush and ``T`` travel to the slices in cycle 2, each named slice clears its registers and queue in cycle 3, and vectors are accepted from cycle 4.
The path from the west strip to the centre is about 1 mm long and has all of cycle 1.

Throughput is four edges per cycle with all eight domains at the minimum period of four cycles and both edges enabled.
A domain releases up to ``HEAD_DEPTH`` edges in a cycle.
The queues then run at their full rate, which is one write and one read of each SRAM pair every two cycles, because a vector makes two markers and vectors come at most once in four cycles.
The bench run ``+test=sustained`` measures the throughput and gives the activity of the sustained workload.

Memories
--------

Each slice holds two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros of 702.83 um by 136.97 um, from the kit's LEF.
Its 372 signal pins lie on Metal2 along the bottom edge, its three supply pins are Metal4 stripes (see Power grid and IR drop), and Metal1 to Metal4 are blocked over the macro.
The address and control pins lie between 316 um and 387 um from the macro's left edge, and the data pins along the whole edge.
Port A writes and port B reads, in functional use and in the memory test, so one marker can be written and one read in each cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - pins
     - connection
   * - ``A_MEN``
     - write enable of the queue
   * - ``A_ADDR``, ``A_DIN``
     - write address, marker word
   * - ``B_MEN``
     - read enable of the queue
   * - ``B_ADDR``, ``B_DOUT``
     - read address, marker word to the capture register
   * - ``A_BIST_MEN``, ``A_BIST_ADDR``, ``A_BIST_DIN``
     - write port of the collar
   * - ``B_BIST_MEN``, ``B_BIST_ADDR``
     - read port of the collar
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - test enable from the collar
   * - ``A_CLK``, ``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``
     - ``clk``
   * - ``A_DLY``, ``B_DLY``
     - tied to 1, as the datasheet requires
   * - ``A_BM``, ``A_BIST_BM``, ``A_WEN``, ``A_BIST_WEN``, ``B_REN``, ``B_BIST_REN``
     - tied to 1
   * - ``A_REN``, ``A_BIST_REN``, ``B_WEN``, ``B_BIST_WEN``, ``B_DIN``, ``B_BIST_DIN``, ``B_BM``, ``B_BIST_BM``
     - tied to 0

202 pins of each macro are tied.
The write enable of the write port and the read enable of the read port are tied high because the memory enable alone then selects the access (with ``MEN`` low the datasheet's operation table gives no operation whatever ``WEN`` and ``REN`` are).
Driven from the same register as ``MEN``, they would carry no information, and power analysis, which takes the Liberty's ``when`` conditions over independent pin probabilities, would count each access at about half its energy.
Their tie cells are placed in the channel and each drives a few neighbouring pins.

Each read data bit goes from ``B_DOUT`` straight into a flip-flop placed at the pin, with no logic between them.
The captured word feeds both the head buffer and the collar's compare.
Each flop-driven input with a hold requirement gets delay cells next to the macro, and the inputs without a function are tied rather than driven, so that they need none.
The budgets of both paths are derived under Timing budgets below.

The queue never reads an address in the cycle in which it writes it, because the macro has no collision handling.
A marker is read in the cycle after its write at the earliest.

The memory test uses the BIST ports of the macros, so no multiplexer is added to the functional inputs.
``u_mbist`` broadcasts address, operation and a data pattern select to the eight collars, and each collar expands the pattern to 32 bits and compares the captured words of its two macros.
The datasheet (section Operation Tables) allows no access on either port in the cycle before and the cycle after ``BIST_EN`` changes.
On an accepted request each slice is therefore flushed and parked and its reads in flight drain, each slice reports idle, one idle cycle passes and ``BIST_EN`` rises.
At the end ``BIST_EN`` falls after the last read with an idle cycle on each side, and the domains stay parked, because the test has overwritten the queues.
A pass bit per macro is 0 after reset and is set only at the end of a complete test without a miscompare.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - clock
     - period
     - relation
   * - ``clk``
     - 7.142 ns (140 MHz) in ``func`` and ``mbist``, 40 ns (25 MHz) in ``shift``
     - core clock, uncertainty 0.21 ns for setup and 0.05 ns for hold
   * - ``tck``
     - 50 ns (20 MHz) in every mode
     - asynchronous to ``clk``, same uncertainties

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - ``func``
     - 0
     - 0
     - functional traffic
   * - ``shift``
     - 1
     - 1
     - scan shift at 25 MHz, ``tck`` domain held in reset by ``trst_n``
   * - ``mbist``
     - 0
     - 0
     - memory test at speed, with the paths to the BIST ports timed at 140 MHz

``rst_n`` resets the ``clk`` domain.
It asserts at once and is released through ``u_reset_sync``, whose output drives the asynchronous resets of the ``clk`` flip-flops through a buffer tree.
The release is timed as a recovery and removal check at 140 MHz, so it must reach the farthest flip-flop within one cycle.
``trst_n`` resets the ``tck`` domain.
The minimum lengths and the effect of each reset on the other domain are given in ``doc/interface.rst``.

.. list-table:: Crossings between ``clk`` and ``tck``
   :header-rows: 1
   :widths: 26 14 60

   * - signal
     - direction
     - method
   * - test request
     - ``tck`` to ``clk``
     - level held by ``u_tap`` until seen, ``tmu_sync`` in ``u_mbist``
   * - done and pass bits
     - ``clk`` to ``tck``
     - pass bits held stable, done through ``tmu_sync`` in ``u_tap``, pass bits copied into ``tck`` registers on the synchronized done, reset only by ``trst_n``; the result completes once done has read 0 at two ``tck`` edges (``done_previous``), one edge after ``core_in_reset`` has caught up with a core reset that cleared it
   * - ``clk`` domain in reset (``core_in_reset``)
     - ``clk`` to ``tck``
     - the synchronized core reset taken as data through ``tmu_sync`` ``u_core_reset`` in ``u_tap``, set and cleared at ``tck`` edges
   * - ``tck`` domain in reset (``tap_in_reset``)
     - ``tck`` to ``clk``
     - ``trst_n`` OR ``test_mode`` taken as data through ``tmu_sync`` ``u_tap_reset`` in ``u_mbist``, set and cleared at ``clk`` edges

Each flag changes only at an edge of the clock that reads it, so every register of the state machine behind it takes the same value of it in each cycle.
A flag cleared by the other domain's reset pin would change at any moment, and registers whose inputs see it before their setup time would leave that state machine split between two next states.
Up to release 1.5 and in releases 2.0 to 2.2 both flags assert at once, through the asynchronous clear of a reset synchronizer, and are released through its two stages.

The two flip-flops of the ``tap_in_reset`` synchronizer are reset by the core reset and are on the scan chains.
``test_mode`` in their data input keeps ``trst_n``, which the tester holds low during scan, away from every ``clk`` flip-flop in test mode.

Scan
----

All ``clk`` flip-flops are scan flip-flops (``sg13g2_sdfrbpq_1`` and its variants), about 8,000 in all.
They form 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, balanced to within one flip-flop, so each chain holds about 500 and a load takes about 20 us at 25 MHz.
The flip-flops are swapped to scan cells after the floorplan and stitched by location after the first global placement, and chains start and end near their pins on the south edge.
The SRAMs are not on the chains, since the memory test covers them.

The chains follow these rules.

- The ``tck`` domain is kept off the chains. It is held in reset by ``trst_n`` during scan and is tested through the TAP.
- The test enable of each clock gate is ``scan_en``, so the gates are open during shift and their functional enables are exercised in capture.
- In test mode ``u_reset_sync`` is bypassed and ``rst_n`` acts directly, so the tester controls the reset. ``rst_n`` is held high during shift.
- No chain ends on the first stage of a synchronizer. A first stage that drove ``scan_out`` would carry an unresolved value to a port in functional mode and would take a larger load, which lengthens its settling.
- The ``tap_in_reset`` synchronizer takes a constant 1 in test mode, as described above.
- ``scan_en`` is distributed by a buffer tree and timed in ``shift``.

Floorplan
---------

The outline is a 3:2 rectangle, sized for 53% utilization of the core with the macros counted as placed area.

.. list-table:: Area
   :header-rows: 1
   :widths: 52 16 16 16

   * - item
     - count
     - each (um²)
     - total (mm²)
   * - SRAM macro, 702.83 um by 136.97 um (LEF)
     - 16
     - 96,266.6
     - 1.5403
   * - scan flip-flop ``sg13g2_sdfrbpq_1`` (Liberty area)
     - 8,000
     - 63.50
     - 0.5080
   * - hold delay cell ``sg13g2_dlygate4sd3_1`` (Liberty area)
     - 2,080
     - 16.33
     - 0.0340
   * - other cells, estimated average
     - 21,900
     - 9.1
     - 0.1993
   * - total
     - 
     - 
     - 2.2816

The counts of flip-flops, delay cells and other cells are estimates, and the delay cells are derived under Timing budgets.
The core then needs 2.2816 / 0.53 = 4.305 mm².
The die is 3:2, and the core sits inside it with a margin of 10.08 um (21 sites) east and west and 11.34 um (3 rows) north and south.
With the core height rounded to whole rows and the width to whole sites, that gives the outline below.
The floorplan script repeats this calculation with the cell area of the synthesized netlist, scan cells included, so the first placement fixes the outline.

.. list-table:: Outline (estimate)
   :header-rows: 1
   :widths: 20 46 34

   * - item
     - size
     - note
   * - core
     - 2547.84 um by 1689.66 um, 4.3050 mm²
     - 5308 sites by 447 rows, 53.0% utilization
   * - die
     - 2568.00 um by 1712.34 um, 4.3973 mm²
     - 3:2 to within 0.03%

The first placement at ``HEAD_DEPTH`` 1 (run place-d1-flush in ``runs/``) repeated the calculation with 687,999 um² of synthesized cells, scan flip-flops included, and 1.5403 mm² of macros, and fixed the outline below.
The estimates in the rest of this section keep the estimated width, and the placed block is 31.68 um narrower, all of it in the centre.

.. list-table:: Outline (run place-d1-flush)
   :header-rows: 1
   :widths: 20 46 34

   * - item
     - size
     - note
   * - core
     - 2516.16 um by 1670.76 um, 4.2039 mm²
     - 5242 sites by 442 rows, 53.0% utilization at the start of placement
   * - die
     - 2536.32 um by 1693.44 um, 4.2951 mm²
     - ratio 1.4977

Across the core the macros stand in two columns of four pairs, with a strip at each side and the centre between the columns.
Each macro keeps a halo of 5 um, which lies inside the neighbouring region.

.. list-table:: Regions from west to east (core coordinates)
   :header-rows: 1
   :widths: 20 24 56

   * - region
     - x (um)
     - contents
   * - west strip
     - 0 to 120.00
     - match port registers, ``u_realign``
   * - west column
     - 120.00 to 822.83
     - domains 0 to 3, north to south
   * - centre
     - 822.83 to 1725.01
     - vector port registers under the north pins, the rest of each slice at its channel end, ``u_merge_tree``, ``u_timeline``, ``u_status``, ``u_mbist``, and ``u_tap`` near the south pins
   * - east column
     - 1725.01 to 2427.84
     - domains 4 to 7, north to south
   * - east strip
     - 2427.84 to 2547.84
     - edge output registers

The centre is 2547.84 − 2 × 120 − 2 × 702.83 = 902.18 um wide.
It carries the 656 vector pins on the north edge at an average pitch of 1.38 um, or 2.9 tracks of Metal2 at 0.48 um.

Each pair stacks an upper macro placed R0, whose pins face down, and a lower macro placed MX, whose pins face up, so the two share one channel.
``u_sram_low`` is the upper macro, and both columns use the same orientations.
The channel holds the write registers with their delay cells, the address registers, the capture registers, the collar and the tie cells, about 206 flip-flops, 260 delay cells and 350 other cells, or 0.020 mm² (estimate).
Along the 702.83 um of the channel that area fills 28 um of rows.
The channel is made 110 um high, two halos of 5 um and 100 um of rows, and the height above the 28 um of cells is for wiring.
The 750 macro pins of the channel need room for their escapes.
About 175 signals run along the channel towards its centre end on Metal3 and Metal5, which takes about 37% of the tracks of those two layers over 100 um.
The cells then fill about 28% of the rows, which leaves room to place each flip-flop at its pin.

.. list-table:: Column stack, north to south
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - height (um)
     - note
   * - margin above the column
     - 46.95
     - feed points, routing around the column
   * - pair (macro, channel, macro)
     - 136.97 + 110 + 136.97 = 383.94
     - four pairs
   * - gap between pairs
     - 20
     - three gaps, no cells, wires on Metal2 to Metal4 between the centre and the strips
   * - margin below the column
     - 46.95
     -

The stack is 4 × 383.94 + 3 × 20 = 1595.76 um, which leaves (1689.66 − 1595.76) / 2 = 46.95 um above and below.
The channel of domain 0 lies at about y = 1396 um to 1506 um and that of domain 3 at about 184 um to 294 um in core coordinates, and the east column repeats these heights.

.. list-table:: Pins (planned)
   :header-rows: 1
   :widths: 14 50 10 26

   * - side
     - ports
     - pins
     - position
   * - north
     - ``vec_valid``, ``vec_ready``, ``vec_data``
     - 656
     - over the centre in eight equal slots, domains 0 to 3 from the west to the middle, domains 4 to 7 from the east edge of the centre to the middle
   * - east
     - ``edge_*``
     - 101
     - middle third of the east edge
   * - west
     - ``match_*``
     - 58
     - middle third of the west edge
   * - south
     - ``clk``, ``rst_n``, ``status_*``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 73
     - ``clk`` and ``rst_n`` at the middle, status west of them and test ports east of them, all over the centre

Pins on the north and south edges are on Metal2 and those on the east and west edges on Metal3.
The pair channels are the crowded places, with 750 macro pins each, and the centre is where the buses of eight slices meet.
Signals between a strip and the centre pass through the channels and the gaps between pairs or over the macros on Metal5 and TopMetal1.

Port registers
~~~~~~~~~~~~~~

The first registers of the match, edge, vector and status interfaces are placed in exclusive placement regions beside their pins.
Without them, timing-driven placement pulls a port register towards its loads, for ``u_realign.match_named`` up to about 950 um from the west pins.
Each region holds the cells between its ports and their first registers, found in the netlist after port buffering.
From an input port the search runs forward through the port buffer and any gates up to the first registers, and from an output port it runs back through the buffer to the register that drives it.
The match inputs pass the acceptance gate (``match_valid`` with the memory test idle) before ``match_named`` and ``match_taken``, and ``vec_valid`` passes the handshake logic before ``port_valid``, the reservation count and ``vec_ready``, so the search crosses gates and not only the port buffer.
The clock gate of each vector port register bank is found the same way and placed with its registers.
Buffers that repair, hold fixing and the clock tree add later join no region and are placed outside.

A region runs along its edge over the span of its pins, 8 um beyond the outer pins at each end.
On the south and north edges it stays within the centre, and the eight vector regions, one per domain, end halfway between the pins of neighbouring domains where they would otherwise overlap.
Its depth is the cell area of its members at a fill of 0.5, rounded up to whole rows on the north and south edges and to whole sites on the east and west edges.
The fill of 0.5 leaves the legalizer room and the pin escapes their tracks.
The figures below come from the netlist and pin placement at RTL freeze.

.. list-table:: Port regions
   :header-rows: 1
   :widths: 18 10 12 10 12 20 18

   * - interface
     - ports
     - registers
     - cells
     - area (um²)
     - pin span along the edge (um)
     - region, along by deep (um)
   * - match, west
     - 58
     - 58
     - 127
     - 4,202
     - y 1044.1 to 1129.0 (84.8)
     - 100.8 by 83.5
   * - edge, east
     - 101
     - 101
     - 202
     - 7,147
     - y 658.6 to 877.0 (218.4)
     - 234.4 by 61.4
   * - vector, north, each domain
     - 82
     - 90
     - 199 to 201
     - 6,568 to 6,584
     - 77.8 to 103.7
     - 88.2 to 109.0 by 121.0 to 151.2
   * - status, south
     - 32
     - 32
     - 64
     - 2,264
     - x 835.2 to 1257.6 (422.4)
     - 427.7 by 11.3

The match region, for example, is 84.8 + 2 × 8 = 100.8 um long, and 4,202 / 0.5 / 100.8 = 83.4 um rounds up to 83.5 um, well inside the 120 um strip.
The vector regions of domains 1, 2, 5 and 6 are the deepest, because their pins span only 77.8 um.

A register that stays in its region lies no farther from any pin of its interface than the far corner of the region.
That distance is the pin's distance from the core edge (10.1 um east and west, 11.3 um north and south, less 0.4 um for the pin's centre), plus the depth, plus the pin span and the 8 um beyond the far outer pin.
The floorplan check measures, for every port and every register that the same search finds in the placed DEF, the Manhattan distance from the pin to the register's D or Q pin, and fails where the largest distance of an interface exceeds its bound below.
The bounds are the far-corner distances rounded up to 10 um.

.. list-table:: Largest pin-to-register distance
   :header-rows: 1
   :widths: 22 26 14 18 20

   * - interface
     - far corner (um)
     - bound (um)
     - without regions (um)
     - with regions (um)
   * - match
     - 9.7 + 83.5 + 84.8 + 8 = 186.1
     - 190
     - 929.2
     - 163.2
   * - edge
     - 9.7 + 61.4 + 218.4 + 8 = 297.6
     - 300
     - 190.4
     - 99.7
   * - vector
     - 11.0 + 151.2 + 77.8 + 8 = 247.9
     - 250
     - 893.8
     - 230.8
   * - status
     - 11.0 + 11.3 + 422.4 + 8 = 452.7
     - 460
     - 1941.4
     - 283.5

At 190 um the match input wire costs well under 0.1 ns of the 1.68 ns left inside the block, so the fan-out to the eight slices stays in cycle 1 as planned.
A pin placement that widens a pin span changes the far corner and needs a new bound.

Clock tree
----------

``clk`` enters at the south centre.
A trunk runs north through the centre, with a branch into each of the eight channels and the two strips.
The farthest sinks, at the west end of the domain 0 channel and the east end of the domain 4 channel, lie about 1,150 um west or east and 1,460 um north of the pin, about 2.6 mm along the wires.
A tree built under the fanout limit of 8 would spend 2.8 to 4.1 ns at the slow corner against the limit of 3.0 ns.
The trunk is therefore built by script from ``sg13g2_buf_16`` every 0.8 to 1 mm on Metal5 and TopMetal1, and the tree is budgeted at 2.5 ns at the slow corner.
Its north-south run lies beside the stripes of the middle feed column rather than over them.

.. list-table:: Insertion delay to the farthest sink, slow corner (estimate)
   :header-rows: 1
   :widths: 70 30

   * - segment
     - ns
   * - pin to trunk root buffer
     - 0.10
   * - trunk, three ``sg13g2_buf_16`` stages at 0.23 to 0.26 ns with wire
     - 0.70
   * - branch along a channel or strip, one ``sg13g2_buf_16`` stage
     - 0.35
   * - clock gate ``sg13g2_slgcp_1`` at 0.2 ns input slew
     - 0.35
   * - leaf tree, three levels of ``sg13g2_buf_8``
     - 0.70
   * - final wires
     - 0.10
   * - total
     - 2.30

The budget of 2.5 ns leaves 0.2 ns for the balancing that the tree builder adds and 0.5 ns below the limit.
Skew is limited to 0.6 ns over all register and macro clock pins at each corner.
The four clock pins of each macro hang on the same leaf buffers as the flip-flops at its pins, which keeps the local skew between a macro and those flip-flops within 0.1 ns.
The timing budgets below use that figure.
A script of the project measures insertion delay, skew and clock slews on the routed block.

``tck`` drives about 100 flip-flops of ``u_tap`` near the south pins and has a small separate tree.

Power grid and IR drop
----------------------

The block uses Metal1 to TopMetal1, and TopMetal2 belongs to the chip.
Metal1 follow-pins feed the rows, Metal5 straps run east to west and TopMetal1 trunks run north to south.
The chip feeds each rail at six points on TopMetal1, three on the north edge and three on the south edge, at one sixth, one half and five sixths of the die width.
At each feed column a TopMetal1 trunk of each rail runs from edge to edge, ``VSS`` west of ``VDD``.
The feed points are the centres of the trunks at both edges (``VDD`` at x = 440.22 um, 1285.66 um and 2131.10 um, ``VSS`` 35 um west of each), and the sign-off configuration gives them as its sources.

The macros' Metal4 supply pins are vertical stripes.
``VSS`` and part of ``VDD`` run the full macro height, further ``VDD`` stripes cover only the 47 um interface band along the pin edge, and ``VDDARRAY`` covers only the array band from 53 um to 137 um.
The Metal5 straps over each macro therefore cross both bands with each rail, and ``VDDARRAY`` joins ``VDD``.

The IR case is the bench run ``+test=virus``.
The limit is 2% per rail at 1.25 times the power of that run.
Static drop scales with current, so at the virus's own power the limit is 2% / 1.25 = 1.6%, or 0.016 × 1.2 V = 19.2 mV per rail.

Power analysis takes the activity of the virus and the sustained run on the final netlist, over the window of full traffic from cycle 280 to cycle 2520, and reads both into one run of the timer on the routed block with the same extracted parasitics.
Every pin of the layout takes its activity from the simulation, and the analysis must show the virus above the sustained run at each corner.
The table gives run final-1, ``make signoff`` from a clean checkout of commit ``b8fbe1c``.
The groups are the timer's: the registers include their clock pins, and the clock network holds the clock buffers and gates.
The SRAM figures rest on the kit's Liberty, which gives one scalar energy per access, and are estimates.

.. list-table:: Power of both workloads, final routed block, run final-1 (mW)
   :header-rows: 1

   * - corner
     - run
     - SRAMs
     - clock network
     - registers
     - other logic
     - leakage
     - total
   * - typical (1.20 V, 25 C)
     - ``+test=virus``
     - 70.2
     - 18.9
     - 32.9
     - 7.2
     - 0.014
     - 129.2
   * - typical (1.20 V, 25 C)
     - ``+test=sustained``
     - 69.7
     - 18.9
     - 26.3
     - 3.6
     - 0.014
     - 118.4
   * - slow (1.08 V, 125 C)
     - ``+test=virus``
     - 59.3
     - 15.0
     - 27.7
     - 6.0
     - 0.045
     - 108.1
   * - slow (1.08 V, 125 C)
     - ``+test=sustained``
     - 59.0
     - 15.0
     - 21.5
     - 3.0
     - 0.046
     - 98.5
   * - fast (1.32 V, −40 C)
     - ``+test=virus``
     - 89.9
     - 23.5
     - 39.7
     - 8.6
     - 0.024
     - 161.6
   * - fast (1.32 V, −40 C)
     - ``+test=sustained``
     - 88.9
     - 23.5
     - 31.7
     - 4.2
     - 0.024
     - 148.3

In the window each SRAM makes one write and one read every two cycles, 70 million of each per second.
At the typical Liberty's 33.45 pJ per write and 26.01 pJ per read these draw 4.16 mW, and the address and data pins bring each macro to 4.34 mW to 4.43 mW.
The sign-off's own power check, which runs the whole virus run with its reset and drain, gives 121.6 mW at the typical corner with 64.9 mW in the SRAMs (run final-1), and the IR case is taken at that power.

At 129.2 mW the virus draws 108 mA per rail.
The SRAM power sits in the outer thirds of the width, and about three quarters of the rest sits in the centre, which is the middle feed column's band.
The middle column therefore carries the most current, 0.75 × 59.0 mW / 1.2 V = 37 mA.
The drop below was estimated for 46 mA to 65 mA, when the logic outside the SRAMs was put at 73 mW to 103 mW, so it lies above what the measured power gives.

.. list-table:: IR drop per rail at the virus's power, worst point (estimate)
   :header-rows: 1
   :widths: 70 30

   * - share
     - mV
   * - middle TopMetal1 trunk, 1690 um / 30 um × 0.021 ohm = 1.183 ohm fed from both ends, drop I × R / 8 with I = 46 to 65 mA
     - 6.8 to 9.6
   * - Metal5 straps between trunks, span L = 849 um fed from both ends, 6% of Metal5 per rail, drop J × L² × 0.103 ohm / (8 × 0.06) with J = 2.9 to 3.7 × 10⁻⁸ A/um² near the centre
     - 4.4 to 5.6
   * - vias and Metal1 rails
     - 1.0
   * - total
     - 12.2 to 16.2
   * - limit
     - 19.2

The worst point lies at mid-height on the boundary between the centre and a column, about 845 um from the north and south edges and 425 um from the nearest feed column.
The Metal5 share corresponds, for example, to straps of 5 um on an 84 um pitch for each rail.

First and final grid
~~~~~~~~~~~~~~~~~~~~

The first grid is the kit's stock grid without its TopMetal2 stripes and ring: 2.2 um TopMetal1 stripes of each rail every 75.6 um, joined to the Metal1 rails by via stacks, a 10 um stripe of each rail on each feed column, and 2 um Metal5 straps every 40 um over the macros.
``make ir-first`` lays it out again on the final netlist (``GRID_VARIANT=first``) and runs the sign-off's power and IR checks on it, so that its map is the map before the grid work at the same power.

At the corrected SRAM power the first grid dropped 17.41 mV (1.45%) on ``VDD`` and 14.29 mV on ``VSS`` (trial run grid-first on the layout of commit ``e8dc839``, 120.2 mW), and 14.56 mV (1.21%) on the final netlist, whose port registers stand in their regions (run final-1).
The worst point is in the east strip at mid-height, and the rows of the east column's pin channels follow at 12 mV to 14 mV.
The centre stays below 8 mV.
The map shows where the current runs.
The outer columns take 65 mW of SRAM power and about 30 mW of logic, and their current reaches the strips and the channel rows across the macros on the Metal5 straps, up to 280 um from the feed column, after running north to south from the edge on the 10 um feed stripes.
The regular TopMetal1 stripes outside the macros join the feed columns only through the Metal1 rails.

The final grid has its own target of 1.2% (14.4 mV) per rail at the virus's power.
The 0.4% left to the limit covers what the analysis leaves out: glitch power (the activity comes from a simulation without cell delays), the kit's single typical energy per SRAM access, and a heavier workload than the virus.
In the first block the signal wires use 3.4% of the TopMetal1 tracks and 8.4% of the Metal5 tracks in the centre, against 22.3% and 1.4% that the grid blocks there, and 25% of the Metal5 tracks in the pin channels (``scripts/grid_tracks.py`` on the routed layout).
Global routing overflowed at six gcell edges, at the mouths of the pin channels and in the centre, with TopMetal1 the fullest layer at 32% of its capacity.
The final grid therefore puts metal where the map shows the drop and takes it from the centre:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - part
     - first grid
     - final grid
   * - feed columns
     - 10 um stripe of each rail
     - 30 um trunk of each rail
   * - Metal5 straps over the macros
     - 2 um every 40 um per rail
     - 4 um every 40 um per rail
   * - regular TopMetal1 stripes in the centre
     - 2.2 um every 75.6 um per rail
     - 2.2 um every 151.2 um per rail
   * - regular TopMetal1 stripes elsewhere
     - 2.2 um every 75.6 um per rail
     - unchanged, none under a trunk
   * - via stacks from the rails to TopMetal1
     - as wide as the stripe
     - at most 5 cuts wide, also under a trunk

A trunk of 30 um has a resistance of 846 um × 0.021 ohm / 30 um = 0.59 ohm from an edge to mid-height, a third of the first grid's stripe, and a 4 um strap has 7.1 ohm across 276 um of macro, half of the first grid's.
Without the alternate stripes, the Metal1 rails of the centre run up to 151 um between stripes of their rail, which adds about 0.2 mV at the centre's current density.
Via stacks as wide as a 30 um trunk would block Metal2 to Metal4 under the trunk at every row, and in trial they raised the first global route's overflow from 22 to 236 gcell edges along the trunks, so the stacks keep the width of a regular stripe's.
Metal5 straps across the rows, as first planned, were left out, because the map puts the drop in the outer columns and not at the centre, and Metal5 in the rows would take tracks in the pin channels and the centre without shortening the path that sets the drop.

.. list-table:: First and final grid on the same netlist, run final-1
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first grid
     - final grid
   * - worst ``VDD`` drop
     - 14.56 mV (1.21%), east strip
     - 10.29 mV (0.86%), east strip
   * - worst ``VSS`` drop
     - 12.01 mV (1.00%), east strip
     - 8.13 mV (0.68%), centre
   * - TopMetal1 tracks blocked by the grid, centre and pin channels
     - 22.3% and 23.7%
     - 15.4% and 27.1%
   * - Metal5 tracks blocked by the grid, centre and pin channels
     - 1.4% and 1.4%
     - 0.6% and 1.1%
   * - overflow of the first global route
     - 22 gcell edges
     - 6 gcell edges

The final grid meets its own target of 14.4 mV with 4.1 mV to spare, and the limit of 19.2 mV with 8.9 mV.
The figures of the final routed block are in ``runs/grid.rst``.
The drop of the chip's grid above the feed points is not part of this budget and adds to it (see the integration notes).

Current density
~~~~~~~~~~~~~~~

The sign-off does not judge current density, and ``scripts/current_density.py`` checks the static current of the supply grid against the kit's DC limits in its place.
It reads the current in every resistor of the sign-off's IR analysis (``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of the run), the routed DEF, the cell and SRAM LEFs and the kit's technology LEF.

A resistor between two nodes of one layer is a piece of wire.
It is placed on the widest shape of its net and layer that holds both of its ends: a special wire, a follow-pin, a via pad, a block pin (the analysis turns the pins into wires), a Metal1 supply pin of a cell or a Metal4 supply pin of an SRAM.
The smaller side of that shape is the width, and the limit is the layer's limit times the width.
A resistor between two layers belongs to the via array whose pads touch the shapes under both of its ends, the nearest one where several do.
The analysis splits a large array into several resistors and joins a via to a node of each shape that it touches, which can lie a few microns outside the via.
An array therefore carries the sum of the currents of its resistors, shared evenly by its cuts.
A resistor that no wire, pin or via of the layout explains fails the check, as does a missing file, an unparsed row or an empty current file.
On releases 1.4 and 2.1 every resistor lies inside one shape, and every via resistor has an end on its own array.

The analysis runs at the virus's own power (121 mW for release 1.4 and 140 mW for release 2.1 at the typical corner).
The IR case is 1.25 times that power, and static currents scale with it at a fixed supply, which is why every current is multiplied by 1.25 before it is compared.

Each layer's limit is its ``DCCURRENTDENSITY AVERAGE`` in the kit's technology LEF, read at run time.
The LEF standard reads that value on a cut layer as current per square micron of cut, but the kit's values read as current per cut.
The SG13G2 Process Specification (Rev. 1.2), section 2.15 Maximum Current Densities, gives the same values for Via1 to Via4, TopVia1 and TopVia2 in mA per via, for 11 years at 105 C (measurement note A.v), which settles the unit.
The check therefore takes the cut-layer limits per cut, times the cut count of the array, and reports the other reading beside it.

Every limit holds for less than 0.01% of failures in 11 years at 105 C (SG13G2 Process Specification, measurement conditions, note A.v).
The requirements give no operating temperature for the lifetime, and the slow corner lies at 125 C, but the kit gives no limit at 125 C, so the check can only judge the grid at the kit's 105 C basis.
A chip that runs the block at 125 C for its lifetime needs a derating that the kit does not state.

For Metal1 lines from 0.16 um to 0.36 um wide the same specification gives a fixed 0.36 mA.
The check keeps the technology LEF's 1 mA per um of width on every Metal1 shape, which gives 0.26 mA on a 0.26 um cell supply pin.
That is the stricter of the two readings on every Metal1 shape under 0.36 um, and the one that the router's own analysis reads, so a pass of the check also passes the specification's fixed limit.

.. list-table:: Limits of the grid's layers
   :header-rows: 1
   :widths: 40 60

   * - layer
     - limit
   * - Metal1
     - 1 mA per um of width
   * - Metal2 to Metal5
     - 2 mA per um of width
   * - TopMetal1
     - 15 mA per um of width
   * - Via1 to Via4 (0.19 um cuts)
     - 0.4 mA per cut
   * - TopVia1 (0.42 um cuts)
     - 1.4 mA per cut

The process specification gives narrow lines a fixed current instead (0.36 mA on Metal1 from 0.16 um to 0.36 um, 0.6 mA on Metal2 to Metal5 from 0.2 um to 0.3 um), and the per-width value that the check applies is below it at those widths.
The kit gives no derating from 105 C to the slow corner's 125 C, and none is applied.
Signal and clock nets are not checked, because the kit gives no AC (RMS or peak) limit in its technology LEF.

``make r14-current-density`` and ``make r21-current-density`` run the check on each release's final layout and sign-off, and ``make current-density`` takes any layout and IR folder (``CURRENT_DENSITY_DEF``, ``CURRENT_DENSITY_IR``, ``CURRENT_DENSITY_OUT``).
The table gives the worst wire of each layer and the worst via array of each cut layer as a share of its limit, with the current at 1.25 times the virus's power and the limit in mA, from the sign-off IR analyses of clean builds of both releases (the same drop as runs release-1.4 and release-2.1).

.. list-table:: Worst current against the limit, releases 1.4 and 2.1
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - layer
     - 1.4 ``VDD``
     - 1.4 ``VSS``
     - 2.1 ``VDD``
     - 2.1 ``VSS``
   * - Metal1
     - 0.56 (0.152 of 0.270)
     - 0.53 (0.138 of 0.260)
     - 0.67 (0.174 of 0.260)
     - 0.61 (0.159 of 0.260)
   * - Metal4
     - 0.25 (2.24 of 8.84)
     - 0.23 (1.32 of 5.62)
     - 0.30 (2.61 of 8.84)
     - 0.27 (1.53 of 5.62)
   * - Metal5
     - 0.31 (2.45 of 8.00)
     - 0.22 (1.78 of 8.00)
     - 0.36 (2.85 of 8.00)
     - 0.26 (2.06 of 8.00)
   * - TopMetal1
     - 0.06 (26.3 of 450)
     - 0.06 (26.6 of 450)
     - 0.07 (30.5 of 450)
     - 0.07 (30.6 of 450)
   * - Via1 to Via4, per cut
     - 0.12 (0.233 of 2.0)
     - 0.11 (0.225 of 2.0)
     - 0.13 (0.265 of 2.0)
     - 0.13 (0.263 of 2.0)
   * - TopVia1, per cut
     - 0.07 (0.765 of 11.2)
     - 0.05 (0.526 of 11.2)
     - 0.09 (0.242 of 2.8)
     - 0.06 (0.622 of 11.2)
   * - Via1 to Via4, per um² of cut
     - 3.22
     - 3.12
     - 3.67
     - 3.64

The worst Metal1 resistor lies in the 0.26 um supply finger of a cell pin, the worst Metal4 in an SRAM supply pin under an east trunk, and the worst Metal5 where a strap leaves an east trunk near the north feed points.
The worst via arrays of Via1 to Via4 are the 5-cut stacks under the middle trunks, and the worst TopVia1 arrays lie under the 2.2 um TopMetal1 stripes, where a stripe meets a strap or a via stack.
Under the per-area reading the stacks would be more than three times over the limit, which is why the unit matters.

``make current-density-bad`` narrows release 2.1's ``VDD`` strap at y = 1619.49 um over the east macros from 4 um to 0.3 um in a copy of the layout and runs the sign-off's power and IR analysis on it again.
Its resistor where the strap leaves the east trunk then carries 1.183 mA against 0.600 mA (1.97 times the limit), and the check must fail on ``VDD`` Metal5.
The same target cuts one row of a current file short, which the check must refuse as unparsed.

Spare cells
-----------

From release 1.3 on the block carries spare cells, so that a fault found after tapeout can be fixed by a revision of the metal and via masks alone.
The spares stand in clusters, and each cluster holds one cell of each common kind and one further kind in turn.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in each cluster
     - use
   * - ``flop``
     - ``sg13g2_dfrbp_1``
     - 1
     - a register with reset, for a missed pipeline stage or state bit
   * - ``inv``
     - ``sg13g2_inv_2``
     - 1
     - polarity and small buffering
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - enables, qualifiers and any function in two levels
   * - ``xor2``, ``mux2``, ``a21oi``, ``o21ai``, ``buf``
     - ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_buf_2``
     - 1, in turn by cluster number
     - comparator bits of the windows and the merge tree, a select in the accumulator or queue, AND-OR and OR-AND terms of the status and realignment logic, a buffer for a longer wire

The mix follows the block's synthesized cells, whose most common logic after its 7,385 flip-flops is inverters (3,660), OAI21 (3,311), NAND2 (2,939), AOI22 and AOI21 (4,362), NOR2 (1,680) and XOR2 or XNOR2 (1,190), and the fixes that its units would take: a compare bit in a head window or the merge tree, a select in the accumulator or the queue, a term of the status or realignment logic, a missed register.
Synthesis builds its selects from AOI22 and OAI21 terms, but one multiplexer cell is the smallest fix for a select, so the mix holds it.
Every input of a spare, the flip-flop's ``D``, ``CLK`` and ``RESET_B`` included, is tied low by ``sg13g2_tielo`` cells of its own cluster, at most eight inputs on each, the library's fanout limit.
The outputs are left open, and the spares are kept from every repair (dont-touch).

Clusters are drawn after placement.
A greedy cover of the registers' legal places picks cluster centres until every register lies within 130 um (Manhattan) of one, and the cells of each cluster are then placed beside the centre and legalized.
A cluster inside a port region joins the region's group.
The target is 150 um from every register to the nearest spare flop, measured Manhattan from cell centre to cell centre because the wires that a fix adds run in x and y.
The cover keeps 20 um in hand for the moves of the legalizer, the timing repairs and the hold ECO.
At the slow corner a Metal3 wire of 150 um adds about 230 ohm and 27 fF (the platform's per-unit values), and ``sg13g2_dfrbp_1`` drives 27 fF more in about 0.11 ns (its Liberty table), while the wire's own RC delay is near 3 ps.
A spare flop at the limit has such a wire on its ``Q`` and another on its ``D``, whose driver loses 0.12 ns (``sg13g2_nand2_1``) to 0.29 ns (``sg13g2_o21ai_1``), so a fix costs 0.24 ns to 0.41 ns of the paths that it touches.
That fits the setup slack of most paths, which lies well above the worst, but not the worst paths themselves, whose slack over the 0.47 ns target is a few tenths of a nanosecond, so a fix on those must take the nearest cluster and may need a second, faster gate.
The other kinds stand in two clusters of five, so their reach is longer, and ``make spare-check`` gives the largest and the median distance from a register to the nearest spare of each kind.

In releases 1.3 and 1.4 the spare flip-flops have their clock tied low.
They take no clock power and add no sink to the tree, so insertion delay and skew are those of the logic alone.
A fix that uses one connects its ``CLK`` to the output net of the nearest leaf buffer that is not behind a clock gate and drives fewer than eight sinks, the library's fanout limit, which adds one load of about 2 fF.
About half of the leaves stand behind clock gates and many already drive eight sinks, so that leaf lies 25 um from a cluster's flip-flop at the median but up to 289 um for seven clusters (``make spare-leaves``), where a spare buffer on a leaf net can take the load instead.
From release 2.1 on every spare flip-flop is a sink of the tree, held in reset with ``D`` and ``RESET_B`` tied low (Release 2.1, Clock plan), so a fix reconnects only its data, reset and output pins.
The spares are kept out of the scan chains, because a flip-flop held in reset or with a tied clock shifts nothing and the chains stay balanced as stitched.
A spare flip-flop that a fix puts to use stays outside the chains, so that revision loses the scan test of one register for each spare used.

Each spare is named ``spare_cNNN_KIND`` (``spare_c017_nand2``), with its tie cells ``spare_cNNN_tieM``, in the netlist and the DEF.
``make spare-check`` measures every register's distance to its nearest spare flop and counts the spares by kind and cluster.
It fails on a copy of the layout with the cluster nearest the die centre removed (``make spare-check-bad``).

Revision cells
--------------

The four version bits of ``IDCODE`` come from ``tmu_revision_bit``, a wrapper of one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` cell with the bit on one of them.
Synthesis and layout keep both cells (dont-touch), and the layout places the unused cell of each pair beside the used one, at the TAP.
A metal-only revision steps the version by moving the net of each changed bit to the other cell of its pair, as ``doc/interface.rst`` states.

Metal-only revision
-------------------

Release 1.4 changes one function of release 1.3 by metal alone: an accepted event that names no domain no longer pulses ``match_restart`` and leaves ``match_timestamp`` as it was (``doc/interface.rst``, Realignment).
Every cell keeps its place, and the base layers with their Activ and GatPoly fill stay as they are.
The new wires run on Metal2 and Metal3 and reach the cell pins through Via1, so the revision takes four new masks (Via1, Metal2, Via2 and Metal3) and holds Metal1 and Via3 to TopMetal1.
Its stages allow Metal1 to Metal3 and Via1 and Via2, the five masks of the plan, and the mask report shows which of them changed.

The RTL patch gates ``stage3_valid`` rather than the output registers.
Its next state becomes ``stage2_valid`` and the OR of ``event_stage2``, which is the old next state and the OR of ``stage2_named``, because the old term already holds the memory test's cancel.
``stage3_named`` loads ``event_stage2`` in every cycle, so ``match_restart`` and the enable of ``match_timestamp`` see exactly the RTL's ``stage3_valid && |event_stage3`` of the function's definition, cycle for cycle, reset included.
The gate sits at ``stage3_valid`` because the net on its ``D`` pin is routed on Metal1 and Metal2 only, while the enable of the 48 timestamp registers reaches Metal5, and a net that a fix touches is routed again whole.

The netlist patch (``eco/release_1.4/netlist_patch.tsv``) builds the OR of the eight ``stage2_named`` registers from spares and puts it in front of the old ``D`` net:

.. list-table::
   :header-rows: 1

   * - gates
     - kind
     - function
   * - ``none_0_1``, ``none_2_3``, ``none_4_7``, ``none_5_6``
     - NOR2
     - two registers each, paired by distance
   * - ``any_0_3``, ``any_4_7``
     - NAND2
     - any of four domains named
   * - ``none_named``
     - NOR2
     - no domain named
   * - ``any_named``, ``none_named_west``
     - inverter
     - repeaters on the way from the centre to the west strip
   * - ``valid_named``
     - MUX2
     - the old ``D`` net where a domain is named, else the tied ``A1`` input

``make r14-patch`` checks the patch before any layout stage.
The patched copy of release 1.3's netlist must give the resynthesized netlist's next state at every register, macro and output pin over 65,536 random patterns on the leaves, and the registers that change must be exactly those that the cone comparison of the two netlists finds.
Each gate then takes a free spare of its kind, chosen to minimize the sum of the squared half perimeters of the nets that it joins, so that the repeaters share the long way evenly.
A register whose output net reaches above Metal3 is tapped behind a buffer or delay cell whose output stays on Metal1 to Metal3 (``stage2_named[0]`` through its scan hold cell).
The mapping fails on a net that a moved pin would force off Metal1 to Metal3.

The layout stages work on release 1.3's routed, filled database, which must first equal its recorded hashes.
The patch stage moves the pins as mapped, takes the spares and the revision cells off their dont-touch, and removes the wires of every net whose pins changed, after checking that they lie on Metal1 to Metal3.
The route stage is a scratch session from the patched DEF, in which every other net is made special with its wires as special wires, so that the router keeps them.
The spares' pins were never reached, and a neighbour's wire within 0.6 um of a moved pin is routed again with the touched nets where its own wires lie on Metal1 to Metal3.
The metal fill of Metal1 to Metal3 is left out of the scratch session, and the touched nets are routed on Metal2 and Metal3 with their pins reached from Metal1.
Their wiring is spliced into the patched DEF, and the finish stage removes each fill shape on Metal1 to Metal3 that lies closer to a new wire than the fill's own space (0.42 um) and a margin of 0.1 um, adds no fill, checks the router's rules, the wiring and antennas, and times the block with the flow's extraction.
A Via1 enclosure on Metal1 clears no fill, because it lands on a cell pin or a Metal1 wire of its own net, which the fill already keeps its space from.
The Activ and GatPoly fill is drawn again from the new metal by the same script as release 1.3's.
``make r14-mask-report`` compares the GDS with release 1.3's mask by mask (a mask is the drawing and fill datatypes of its layer), fails on a change outside the five masks of the plan, and fails on a copy with a Metal4 and a Via3 box (``make mask-report-bad``).

Decoupling capacitance
----------------------

From release 1.3 on the block carries explicit decap (``sg13g2_decap_8`` and ``sg13g2_decap_4``).
It is placed after the global route and its repairs, before detailed routing, so that the router sees the cells' Metal1.
The decap of each 100 um region is sized by the virus's switched capacitance in that region.
If one cycle's switched charge were drawn from a region's decap alone, the supply of that region would drop by ``C_switched / (C_switched + C_decap)`` of the supply.
Nine times the switched capacitance would hold that share to 10%, and this is the goal of each region, but the hottest regions hold far less room than that needs.
The hottest region switches 5.5 pF, and nine times that would take about 1,400 ``sg13g2_decap_8`` cells, more than the region's whole area.
The decap of a region therefore stops at the goal or at half of its free sites, and where the room runs out first, the reached ratio is what ``make r13-decap-report`` gives for that region.
The intrinsic capacitance of the cells that do not switch and of the grid comes on top and is not counted.

The switched capacitance is the virus's dynamic power of the standard cells in each region over ``V^2 f``, at the typical corner where the sign-off's power analysis runs (1.2 V, 140 MHz).
It is taken from release 1.2's sign-off analysis of the virus (``flow/virus_regions.tsv``, written by ``make virus-regions``), whose logic and placement regions release 1.3 shares.
Regions are filled in order of their switched capacitance.
Within a region the decap goes into the free gaps of the rows, the longest first, and a gap that crosses a region's edge is split there, so that each region fills only its own sites.
Every gap keeps one site free at each end for the pin access of its neighbours, and the other half of the free sites stays for the hold ECO's delay cells, antenna diodes and any later fix.
No decap is placed in the macro halos, which also keeps it out of the 5 um in front of each SRAM's pin edge.
The first global route of release 1.3 ends with 6 gcell edges over their adjusted capacity, on TopMetal1 as in release 1.2, and all of them have free tracks, so no region is held back for congestion.

The decap's capacitance is measured once on the kit's transistor netlist with the kit's models (``make decap-capacitance``, ``runs/decap_capacitance.tsv``): 35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4`` at 1.2 V and 25 C, by AC analysis at 100 MHz.
``make r13-decap-report`` sets the placed decap of every region against the switched capacitance from release 1.3's own sign-off power, and gives the totals and the decap's leakage.
No dynamic IR analysis is run, so these figures compare stored charge with the charge that a cycle draws, and say nothing of the droop of any transient.
In release 1.3 the rule places 26,626 cells, 0.917 nF, against 0.279 nF switched per cycle in the logic region, 3.3 times over the whole region; 189 of the 338 regions stay below the goal and 42 below one time their switched capacitance, all of them among the most densely placed.
The decap adds 20.4 uW of leakage at the typical corner (5.1 uW slow, 75.9 uW fast), the spares and their tie cells 0.14 uW, and neither switches.

Fill
----

The block is delivered filled from release 1.2 on, so that it meets the kit's density rules in its own windows and its layout carries the fill that the chip will see.
The kit's rules are those of the SG13G2 layout rules, sections 5.6, 5.9 and 5.16 to 5.25, as its density deck reads them.
Activ and Metal1 to Metal5 must lie between 25% and 65% (Activ) or 75% (metal) in every 800 um window stepped by 400 um, and every layer has a global minimum of 35% (25% for TopMetal1 and TopMetal2, 15% for GatPoly).

Fillers
~~~~~~~

The free sites of the rows hold plain filler cells, the widest that fit first: ``sg13g2_fill_8``, ``sg13g2_fill_4``, ``sg13g2_fill_2`` and ``sg13g2_fill_1``.
The wider fillers carry the larger share of Activ, as the table shows.

.. list-table:: Activ of the fillers (the kit's cell layouts, merged per cell)
   :header-rows: 1
   :widths: 40 20 20 20

   * - cell
     - width (um)
     - Activ (um²)
     - Activ of the cell's area
   * - ``sg13g2_fill_8``
     - 3.84
     - 5.33
     - 36.7%
   * - ``sg13g2_fill_4``
     - 1.92
     - 2.49
     - 34.3%
   * - ``sg13g2_fill_2``
     - 0.96
     - 1.07
     - 29.5%
   * - ``sg13g2_fill_1``
     - 0.48
     - 0.43
     - 23.6%

Releases 1.0 and 1.1 used only ``sg13g2_fill_1`` and ``sg13g2_fill_2``.
The south-centre window (x 800 to 1600 um, y 0 to 800 um) lies between the macro columns, holds only 33 um of one SRAM, and is 95% rows, of which logic takes a tenth and ``sg13g2_fill_2`` the rest.
Its Activ was therefore 23.6%, under the 25% minimum, and no fill outside the rows could lift it, since the rows leave almost no room (``runs/eco_2.rst``).
The wider fillers raise it to about 30% without moving a cell.
Decap cells carry more Activ, 44% to 49% of their area, but they are not used, because their Metal1 was never seen by the router, and on this kit they can break M1.b against routed wires.

Metal fill
~~~~~~~~~~

Metal1 to TopMetal1 are filled in the layout database, so that the DEF, the router's checks and the sign-off see the fill.
The shapes are rectangles that float, and their rules come from the platform's fill rules with two changes from the kit's rule values.

.. list-table:: Metal fill
   :header-rows: 1
   :widths: 22 26 18 18 16

   * - layers
     - shapes (um)
     - space between fill (um)
     - space to other metal (um)
     - source
   * - Metal1 to Metal5
     - 2 by 5 along the layer's direction, then 1 by 5 and 1 by 2
     - 1.2
     - 0.42 (MFil.c)
     - platform, with the kit's MFil.c and its least filler width (MFil.a1, 1 um)
   * - TopMetal1
     - 10 by 5
     - 3.0
     - 4.9
     - platform
   * - TopMetal2
     - none
     - 
     - 
     - the chip's layer

The platform's own space to other metal is 1.0 um, which left Metal2 to Metal4 under 25% in the centre windows, where the routing leaves gaps too narrow for a 2 um shape at 1 um from each side.
The narrow shapes fill those gaps.

Two keep-outs are wider than the rule.

- Fill keeps 1.0 um from every wire of a clock net, the platform's own space, where other wires get 0.42 um. This keeps the coupling of the tree's wires to fill low, so the skew stays close to that of the tree as built.
- Fill keeps out of the macro halo in front of each SRAM's pin edge, 5 um deep and 5 um beyond the first and last pin, on Metal1 to Metal4. The SRAMs' signal pins lie on Metal2, so their access stays open for later ECO routing and their input loads stay as in the SRAM's timing view.
- From release 1.3 on, fill keeps 3 um from every wire of the clock trunk nets (``clk_trunk_*``), on the wire's own layer and on the layers next to it. With the footprint keep-out below alone, the fill's bound of release 1.3 found ``clk_trunk_centre_net`` still gaining 71 fF (28%), much of it beside and over its wires below Metal5, and 13 fF with this keep-out, with every density window still within the limits.
- In the 160 MHz grade and from release 1.3 on, fill also keeps off the footprint of every clock wire on Metal5 and TopMetal1 on the layers above and below it, grown by the same 1.0 um. With the lateral keep-out alone, the fill's bound of the grade found the trunk nets gaining 25% to 36% of capacitance (50 fF to 70 fF each) from fill over and under their wide wires, and these led the losses of the worst endpoints. Release 1.2 keeps its fill as released.

The decap of release 1.3 raises the global Activ from 35.18% to 36.21% and GatPoly from 24.49% to 24.70%.
The Activ and GatPoly fill goes only outside the rows, where no decap stands, so it is the same as release 1.2's, and no window comes near a maximum (highest Activ window 39.41% against 65%), so it did not need to thin out.

The SRAM footprints take no metal fill on Metal1 to Metal4, where the macros' obstructions cover them, and take fill on Metal5 and TopMetal1.

Activ and GatPoly fill
~~~~~~~~~~~~~~~~~~~~~~

The database holds no Activ layer, and GatPoly fill must keep its distance from Activ, so Activ and GatPoly fill are added to the top cell of the streamed GDS only, and the sign-off's DRC and LVS read them there.
The pattern is the kit's filler: 3.4 um Activ squares with a 5.0 um by 1.4 um GatPoly bar across each, on the lattice and at the clearances of the kit's rule values (AFil and GFil).
They never overlap a cell, a macro or a well, and keep 1.5 um from the outline.
Only the ring outside the core, the macro halos and the gaps between the SRAM pairs have room, so this fill adds about 1.2% to Activ and 1.0% to GatPoly over the outline.

Timing budgets
--------------

All budgets hold at the slow corner (1.08 V, 125 C) with 5% OCV, and the hold budgets also at the fast corner (1.32 V, −40 C for the cells, −55 C for the macros).
Macro figures are read from the kit's Liberty of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and cell figures from the kit's standard-cell Liberty, at a clock slew of 0.1 ns to 0.2 ns unless stated.
Wire and logic delays are estimates.

SRAM read path
~~~~~~~~~~~~~~

Clock to ``B_DOUT`` at the slow corner is 5.25 ns at the smallest clock slew and load of the table (5.255 ns rising, 5.145 ns falling).
It grows to 5.30 ns at 0.1 ns of clock slew and 4 fF, and to 5.39 ns at 0.35 ns and 10 fF, which is taken as the budget.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - clock period
     - 7.142
   * - setup uncertainty
     - −0.210
   * - clock to ``B_DOUT``, 0.35 ns clock slew, 10 fF
     - −5.390
   * - 5% late derate on it
     - −0.270
   * - wire from the pin to the capture flip-flop
     - −0.020
   * - setup of ``sg13g2_sdfrbpq_1``, data slew 0.07 ns
     - −0.310
   * - skew between macro clock pin and capture flip-flop
     - −0.100
   * - slack
     - 0.842

A gate and a wire to the centre end of the channel would take about 0.6 ns of it, and a capture flip-flop away from the macro's leaf buffers could see the full skew of 0.6 ns instead of 0.1 ns.
These leave 0.24 ns and 0.34 ns, and together they fail by 0.26 ns.
The capture flip-flops therefore stand at the pins on the same leaf buffers as the macro clock.

Hold on SRAM inputs
~~~~~~~~~~~~~~~~~~~

.. list-table:: Hold requirement of the macro inputs (Liberty)
   :header-rows: 1
   :widths: 52 24 24

   * - pins
     - slow (ns)
     - fast (ns)
   * - ``A_DIN``, ``A_BIST_DIN``
     - 0.91 to 1.07
     - 0.31 to 0.42
   * - ``A_ADDR``, ``B_ADDR`` and their BIST pins
     - 0.70 to 1.01
     - 0.28 to 0.48
   * - ``A_MEN``, ``B_MEN`` and their BIST pins
     - 0.37 to 0.53
     - 0.16 to 0.32

The launching flip-flop gives 0.36 ns of clock to output at the slow corner and 0.17 ns at the fast one, 0.34 ns and 0.16 ns after the 5% early derate.
``sg13g2_dlygate4sd3_1`` gives 0.57 ns to 0.60 ns at the slow corner and 0.26 ns at the fast one, 0.54 ns and 0.25 ns after the early derate.

.. list-table:: Hold budget of the data inputs
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - slow (ns)
     - fast (ns)
   * - macro hold requirement, largest
     - 1.07
     - 0.42
   * - hold uncertainty
     - 0.05
     - 0.05
   * - macro clock later than the launching flip-flop
     - 0.10
     - 0.05
   * - required data delay
     - 1.22
     - 0.52
   * - clock to output after derate, and wire
     - −0.36
     - −0.18
   * - shortfall
     - 0.86
     - 0.34
   * - two ``sg13g2_dlygate4sd3_1`` after derate
     - 1.08
     - 0.50
   * - margin
     - 0.22
     - 0.16

The slow corner sets the count.
The address inputs fall short by 1.01 + 0.15 − 0.36 = 0.80 ns and also take two delay cells, which leaves 0.28 ns.
The enables fall short by 0.53 + 0.15 − 0.36 = 0.32 ns and take one, which leaves 0.22 ns.
The delay cells cost nothing on setup, because the write registers stand at the pins and the data setup of the macro is negative (−0.93 ns at the slow corner).
The path from a write register through two delay cells arrives by 1.7 ns and leaves more than 5 ns.

A pair has 128 data and address nets with a high hold requirement (64 ``A_DIN``, 16 address, 32 ``A_BIST_DIN`` common to both macros, 16 BIST address) and 4 enable nets, which is 128 × 2 + 4 = 260 delay cells per pair and 2,080 in the block (estimate).
They count in the channel area and in the cell count.
Launching these inputs from falling-edge registers would give half a cycle of hold margin instead, at the cost of half the setup budget and of ordering those registers at the ends of their chains.
That is not done.

Head-select loop
~~~~~~~~~~~~~~~~

.. list-table:: One cycle of the loop, slow corner (estimate)
   :header-rows: 1
   :widths: 70 30

   * - step
     - ns
   * - copy of ``now``, clock to output
     - 0.37
   * - late test, bit 47 of ``cycle − now`` through a 6-level prefix carry and an XOR (the due test, a 48-bit equality of 0.95 ns, runs beside it)
     - 1.60
   * - pop of the run of due and late entries from the oldest slot
     - 0.30
   * - fan-out of the advance select to about 250 multiplexers, three buffer levels
     - 0.60
   * - window advance multiplexer
     - 0.30
   * - setup of the head buffer register
     - 0.31
   * - total
     - 3.48

The cycle offers 7.142 − 0.21 = 6.93 ns, less 0.17 ns of late derate on the path and 0.10 ns of local skew, which leaves 6.66 ns and a slack of about 3.2 ns.
The loop stays inside ``u_head_window``, which is placed as one group at the channel's centre end.
The release register's path to the candidate registers in the centre, about 1 mm, has all of cycle ``c+1``.

Port groups
~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers, and the minimum external delays are 0.
Each input is driven by ``sg13g2_buf_4`` and each output is loaded with 20 fF.
An input path keeps 0.82 ns in reserve (setup uncertainty 0.21 ns, setup 0.31 ns, and 0.30 ns for a port register whose clock arrives earlier than the mean, half the skew limit).
An output path keeps 1.11 ns (uncertainty 0.21 ns, 0.30 ns for a late clock, and 0.60 ns for clock to output and ``sg13g2_buf_4`` into 20 fF with derate).

.. list-table:: Port budgets, slow corner
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - ports
     - external (ns)
     - inside (ns)
     - reserve (ns)
     - left (ns)
   * - ``vec_valid``, ``vec_data`` in
     - 2.900
     - 4.242
     - 0.82
     - 3.42
   * - ``vec_ready`` out
     - 2.900
     - 4.242
     - 1.11
     - 3.13
   * - ``edge_*`` out
     - 3.200
     - 3.942
     - 1.11
     - 2.83
   * - ``status_*`` out
     - 3.600
     - 3.542
     - 1.11
     - 2.43
   * - ``match_valid``, ``match_domains`` in, 65%
     - 4.642
     - 2.500
     - 0.82
     - 1.68
   * - ``match_restart``, ``match_timestamp`` out, 65%
     - 4.642
     - 2.500
     - 1.11
     - 1.39
   * - ``tms``, ``tdi`` in, ``tck`` rising
     - 20.0
     - 30.0
     - 0.82
     - 29.2
   * - ``tdo`` out, launched on ``tck`` falling
     - 15.0
     - 10.0
     - 1.11
     - 8.9
   * - ``scan_in`` in, ``scan_en`` in, 40% of 40 ns
     - 16.0
     - 24.0
     - 0.82
     - 23.2
   * - ``scan_out`` out, 40% of 40 ns
     - 16.0
     - 24.0
     - 1.11
     - 22.9

The inside figure is the period less the external delay, and for ``tdo`` the half period after the falling edge less the external delay (50 − 25 − 15 = 10 ns).
The vector inputs leave 4.2 ns inside, and the port register under the pins uses little of it.
The match inputs leave 2.5 ns, or 2.29 ns after the uncertainty, so their first register stands in the west strip at the pins and the fan-out to the eight slices takes the next cycle.
The match outputs are likewise driven from registers in the west strip.
The other ports also have their registers next to them.

The 160 MHz grade
-----------------

The grade of release 2.0 runs the RTL of release 1.2 at a core clock of 6.25 ns.
It keeps release 1.2's outline, pins and pin order, macro places and orientations, power grid and feed points, and every other target.
Its RTL differs only in ``IDCODE``, and its bench only in that value, a memory-test step and the cases generated for its period.
``constraints/grade_160/period.sdc`` holds the period once, for ``func`` and ``mbist`` and for the bounds on the crossings and resets, and ``flow/grade_160.tcl`` holds the settings that the period moves.

.. list-table:: Settings of the grade
   :header-rows: 1
   :widths: 30 25 45

   * - setting
     - value
     - reason
   * - pins
     - copied from release 1.2
     - the chip's floorplan takes either grade
   * - read capture registers
     - in front of their ``B_DOUT`` pins
     - the SRAM read path below
   * - macro clock lead
     - 0.35 ns
     - the SRAM read path below
   * - setup margin of the repairs
     - 0.30 ns
     - the flow's estimates read the accumulator's gate enables about 0.1 ns better than the sign-off
   * - last violations
     - ECO 1's hold repair on the routed database
     - hold at the SRAM data inputs, against the sign-off's parasitics
   * - fill
     - ECO 2's fill stage on the result
     - the same density rules as release 1.2

SRAM read path at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

At 140 MHz the read path keeps 0.84 ns (SRAM read path above), so at 6.25 ns the same budget falls short by 0.05 ns.
The routed block showed a second loss that the budget left out.
The read capture registers at the outer end of each macro fall into the strip's region of the tree, and their clock shares only the trunk with the macro's, so the 5% variation applies to about 1.4 ns of unshared clock path on each side.

The clock pins of each pair's two macros therefore hang on a buffer of their own, fed from the input of their channel's tap ahead of the delay cells that balance the taps.
Delay cells are added ahead of that buffer until the macros arrive at least 0.35 ns before the middle of their channel's registers, and by the smallest step of 0.12 ns at most 0.47 ns before it.
The lead moves the launch of the read data earlier and the capture of the write data at the macro earlier, so it helps the read path and hold at the macro inputs alike, and costs the write inputs 0.35 ns of setup, of which they keep over 3 ns (``A_BIST_DIN`` at +3.09 ns in release 2.0).
It adds about 0.2 ns to the skew of the block, which is 0.570 ns at the slow corner against the limit of 0.6 ns with the flow's extraction (``make clock-tree``), and 0.594 ns with the sign-off's.
A branch may lead by up to 0.47 ns, which at this tree would pass the limit, so the lead must not be raised without measuring the skew again.

.. list-table:: SRAM read path of the grade, slow corner (estimate)
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - clock period
     - 6.250
   * - setup uncertainty
     - −0.210
   * - clock to ``B_DOUT``, 0.35 ns clock slew, 10 fF
     - −5.390
   * - 5% late derate on it
     - −0.270
   * - wire from the pin to the capture flip-flop
     - −0.020
   * - setup of ``sg13g2_sdfrbpq_1``, data slew 0.07 ns
     - −0.310
   * - macro clock lead
     - +0.350
   * - 10% variation on the unshared clock paths, 1.4 ns
     - −0.140
   * - slack
     - 0.260

Release 2.1
-----------

Release 2.1 is the 160 MHz grade rebuilt from synthesis on release 1.4's function.
Its RTL is release 1.4's with the ``IDCODE`` version 6 (0x6C7A5001) from the revision cells, and its bench runs every case of release 1.4 at 6.25 ns, generated for that period.
It keeps release 2.0's outline, pins and pin order, macro places and orientations, power taps and trunks, and adds release 1.3's spare cells, revision cells, decap and fill keep-outs.
Synthesis reads the port budgets (``constraints/budgets.sdc``) through the grade's modes, so every port bit has an input or output delay and its logic is built for the period.
``flow/release_2.1.tcl`` holds the settings that differ from the grade's.

.. list-table:: Settings of release 2.1 over the grade's
   :header-rows: 1
   :widths: 30 25 45

   * - setting
     - value
     - reason
   * - macro clock lead
     - 0.18 ns before the earliest read capture register of the pair
     - the read path and the skew limit of the release (Clock plan below)
   * - read capture registers
     - on their channel's tap
     - the clock path that they share with their macros
   * - spare flip-flops
     - sinks of the tree, held in reset
     - a metal fix needs no new clock wire
   * - spare clusters, revision cells
     - release 1.3's
     - every register within 150 um of a spare flip-flop
   * - decap
     - release 1.3's rule on the grade's virus power
     - ``flow/virus_regions_160.tsv`` from release 2.0's sign-off at 6.25 ns
   * - fill
     - release 1.3's keep-outs beside the trunk wires
     - the fill's bound of release 2.0 (+0.040 ns) lost most on the trunks

Clock plan
~~~~~~~~~~

The release holds the skew over every register and macro clock pin to 0.55 ns at every corner by the worse of the flow's and the sign-off's extraction, 0.05 ns inside the limit.
Release 2.0's macros led the middle of their channel's registers by 0.38 ns to 0.46 ns, which gave 0.594 ns with the sign-off's parasitics.
The lead helps only the read path, whose capture registers are not the channel's middle.
In release 2.0 the capture registers at the outer end of each pair stood in the strip's region of the tree, and with the lead counted from the channel's middle the second layout of release 2.1 (run r21-2, a lead of 0.25 ns) left 0.12 ns between a macro's ``B_CLK`` and the clock of its earliest capture register after routing, and the read path +0.142 ns.

Release 2.1 therefore changes two things in the tree.
Every read capture register hangs on the tap of its macros' channel, wherever it stands, so its clock shares the trunk and the channel's branch up to the tap's input with the macros' clock.
Each macro branch is then delayed until it arrives the lead before the earliest capture register of its pair at the tree's estimate, rather than before the middle of the channel.
The branch delay is added in steps of ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_2``, and the last goes in above a shortfall of 0.07 ns, about its own delay, so a branch ends within one step of its aim.
With a lead of 0.18 ns the branches arrive 0.18 ns to 0.25 ns ahead of their earliest capture register at the estimate.
The lead is the smallest that keeps the read path above the release's setup target of +0.10 ns in the budget below, with room for the tree's estimate, and the skew then stays near 0.4 ns.

.. list-table:: SRAM read path of release 2.1, slow corner (estimate)
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - clock period
     - 6.250
   * - setup uncertainty
     - −0.210
   * - clock to ``B_DOUT``, 0.08 ns clock slew from the branch's ``sg13g2_buf_8``, 5 fF
     - −5.300
   * - 5% late derate on it
     - −0.265
   * - setup of ``sg13g2_sdfrbpq_1`` in front of its pin
     - −0.325
   * - macro clock lead to the earliest capture register, at least
     - +0.180
   * - 5% variation on the clock paths below the tap's input, about 1.05 ns on each side
     - −0.105
   * - slack
     - 0.225

The routed block kept +0.199 ns at the sign-off (``runs/release_2_1.rst``).

Every spare flip-flop joins the tree before the taps are placed, with ``RESET_B`` and ``D`` tied low, so it holds zero and switches only its clock pin.
Each is balanced as a register of its region and lands on a leaf that is not behind a clock gate.
A fix that uses one reconnects its ``D``, ``Q`` and ``RESET_B`` and leaves its clock as it is.
The cost is one clock pin for each cluster, about 1.4% more sinks, with their share of the leaf buffers.
In run r21-1 the 107 spare flip-flops took 0.92 mW in the sign-off's virus analysis and their share of the leaf buffers 0.32 mW, 0.88% of the block's 140.8 mW (``make r21-spare-clock-power``), and they arrived between 1.946 ns and 2.071 ns, inside the registers' spread, so the skew did not change.
Placing the clusters within 150 um of an eligible leaf instead costs no clock power, but leaves the distance to the tree builder's choice of leaves, which reached 289 um in release 1.3, and a fix then adds a sink to a balanced leaf, which moved its other sinks by up to 75 ps there.
The tree therefore takes the spares, for about 1.2 mW.

Power grid
~~~~~~~~~~

The grid is release 2.0's, with one addition.
The centre's Metal1 rails end at the macro columns, and the TopMetal1 stripes of the centre stand every other pitch, so the last via stack of a rail can lie up to 125 um from its open end.
In run r21-1 the worst VDD drop, 15.35 mV, lay at such an end on the east edge of the centre (1697.3 um, 725.8 um), as in release 1.3.
An upright Metal4 strap of each rail, 2 um wide, runs just inside each edge of the centre and is joined by a via stack to every rail that it crosses, so each rail that ends there is tied to the rails that run on through the channels and gaps, which the stripes over the columns feed (``centre_edge_straps``).
The taps, the trunks and the TopMetal1 stripes stay as they are, and the abstract keeps release 2.0's obstructions.
``make r21-ir-straps`` takes the straps out of a copy of the final layout and runs the sign-off's IR analysis on it, so the drop with and without them comes from the same cells, wires and power.

Decap
~~~~~

The rule of release 1.3 places the decap by the virus's switched capacitance of each 100 um region, taken from release 2.0's sign-off at 6.25 ns (``make virus-regions-160``, ``flow/virus_regions_160.tsv``).
The switched capacitance is the power over ``V^2 f`` at 160 MHz, and the hottest region, at (1600 um, 600 um), draws 1.236 mW and switches 5.37 pF.

Release 2.2
-----------

Release 2.2 is release 2.1 with the clock power of idle registers and idle SRAM clock edges recovered, built anew from synthesis.
Its RTL is release 2.1's with clock gates on seven kinds of register bank, the SRAM test path's write and read enables tied to the test enable, and the ``IDCODE`` version 7 (0x7C7A5001).
Every port behaves as in release 2.1, cycle by cycle, and the bench and cases are release 2.1's.
It keeps release 2.1's outline, pins and pin order, macro places, taps and trunks, spares, revision cells, decap and fill keep-outs, and leaves out release 2.1's Metal4 straps at the centre's edges (Power grid below).
The power target is the sustained workload at the typical corner, at most 130.0 mW by ``make power``.

Clock gates
~~~~~~~~~~~

Each new gate is a ``tmu_clock_gate`` with ``scan_en`` as its test enable, so it is open during shift and follows its enable in capture.
A gated register loads exactly when the register of release 2.1 would have taken a new value, or when it takes a value that no port or register can observe until the next load, as the table says.
Every enable comes from registers through a few gates, or is the enable of a gate of release 2.1 (the queue's write), and none comes from the head-select loop.

.. list-table:: Clock gates of release 2.2
   :header-rows: 1
   :widths: 30 10 30 30

   * - registers
     - gates
     - enable
     - why the registers hold otherwise
   * - ``now[47:8]`` in ``u_timeline`` and ``now_copy[47:8]`` in each head window
     - 9
     - ``now_upper_load``: a write of ``now`` or ``now[7:0]`` at 255
     - without either the upper bits of ``now_next`` equal those of ``now``, and every copy equals ``now`` in every cycle
   * - read capture registers, one gate for the 32 of each macro
     - 16
     - a functional read or a memory-test read returns at this edge (``read_data_valid`` or the collar's ``read_returning``)
     - the head window and the collar use ``capture`` only in the cycle after such an edge
   * - input, key and rank registers of each merge tree candidate
     - 24
     - the candidate's valid bit of the stage before
     - every use of a candidate's fraction, type, key, rank and leader flag is qualified by its valid bit in the same stage
   * - ``stage2_timestamp``, ``stage3_timestamp``, ``match_timestamp``
     - 3
     - ``match_taken``, ``stage2_valid``, ``stage3_valid`` without a memory-test flush
     - the enables of release 2.1's load conditions
   * - memory-test addresses and pattern bit of each collar
     - 8
     - ``bist_enable`` or the collar's ``sram_bist_enable``
     - the sequencer changes them only while its test enable is high, and the gate stays open for the cycle after it falls
   * - write and read address of each queue
     - 16
     - the address steps or the queue is flushed
     - the enables of release 2.1's load conditions
   * - ``global_data`` of stream 0
     - 1
     - a configuration packet for ``RESTART_LEAD`` or the load value of ``now``
     - the enable of release 2.1's load condition

SRAM test path
~~~~~~~~~~~~~~

The macros' Liberty charges a clock edge on which the port's memory enable is low 0.50 pJ with ``WEN`` high and 0.30 pJ with ``REN`` high, and nothing with all three low.
Release 2.1 tied the test path's ``A_BIST_WEN`` and ``B_BIST_REN`` high, and the test clocks are ``clk``, so all 32 test ports paid that charge at every edge.
Release 2.2 drives both from the collar's ``sram_bist_enable``, the register on ``A_BIST_EN`` and ``B_BIST_EN``: during a memory test they are high as before, and otherwise the macro ignores its test pins.
The functional ``A_WEN`` and ``B_REN`` stay tied high.
Driving them from the memory enables as well would save the idle charge of the functional ports too, but the power analysis takes a cell's input pins as independent, so it would price each access at the product of two enables' duties, half its energy, and ``make power`` refuses that (run r22-1 in the record).

Clock plan and placement
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's clock plan holds.
The gates of the read capture registers hang on their channel's tap wherever they stand, as the capture registers did, and the clock-tree stage stops if a domain has neither on ``clk``.
The macro lead still counts from the earliest capture register, whose clock now passes its gate, so the lead at the read path is unchanged.
The gate and its leaf buffers lengthen the capture registers' clock path below the tap by about 0.2 ns, which the 5% variation of the read-path budget above charges about 0.01 ns.
The timing-driven placement of release 2.2's netlist put inverters on read data nets, between a macro's pin and its capture register, so those nets are kept from it until the capture registers stand at their pins (``read_nets_kept``).

Power grid
~~~~~~~~~~

Release 2.2 leaves out the Metal4 straps at the centre's edges.
Their via stacks and wires took Metal2 and Metal4 tracks beside the east edge of the centre, where release 2.1's first global route found its tightest area and most of its 12 overflowing edges.
Without them the worst VDD drop lies again at the open end of a centre rail, (1697.3 um, 741.0 um) in run release-2.2, at 11.27 mV against the limit of 19.2 mV, where release 2.1's layout without the straps gave 12.05 mV at its higher power.

Release 1.5
-----------

Release 1.5 is release 2.2's function at 140 MHz on an outline at least 15% smaller than release 1.4's, for a chip with less room for the block.
Its RTL is release 2.2's with the ``IDCODE`` version 8 (0x8C7A5001), synthesized at 7.142 ns with the block's constraints and the port budgets, and its bench and cases are release 2.2's.
It keeps every port, the edge of every pin and the order of the pins along each edge from release 1.4, and release 2.2's clock gates, clock plan, spares, revision cells and fill.
Outline, stack, strips, centre, power grid and decap are derived again below, and ``flow/release_1.5.tcl`` holds the sizes.

Release 1.4's outline was sized for 53% utilization, and its stack of macros takes 1595.76 um of its 1670.76 um core height, with 37.5 um above and below.
A 3:2 die of at most 3,650,000 um² is at most 1559.9 um high, so the stack itself must shorten by more than its margins give, and the strips and the centre together must lose about 197 um of width.
Such a die leaves a core of at most about 3.57 mm², which the macros and cells fill to at least 62%, so release 1.5 cannot keep the 53% starting utilization of release 1.0's outline.

What each region of release 2.2's routed layout holds (same outline as release 1.4) is read by ``scripts/floorplan_regions.py`` (``make r15-floorplan-regions``): the cell and decap area by the region of each cell's centre, and the wires along each channel and gap that cross a cut at a quarter, a half and three quarters of the column, on each horizontal layer.

.. list-table:: Release 2.2's regions
   :header-rows: 1
   :widths: 24 22 18 18 18

   * - region
     - size (um)
     - cells (mm²)
     - decap (mm²)
     - wires along it, most on one layer
   * - channel, each of eight
     - 702.83 by 110.00
     - 0.029 to 0.050, 0.039 on average
     - 0.008 to 0.014
     - 132 on Metal3, 147 on Metal5, of 261 tracks
   * - gap between pairs, each of six
     - 702.83 by 20.52
     - 0
     - 0
     - 1 on Metal3, 6 on Metal5
   * - margin above or below a column
     - 702.83 by 35.6 to 37.8
     - at most 0.002
     - at most 0.001
     - 2
   * - west strip
     - 120.08 by 1670.76
     - 0.006
     - 0.009
     - 
   * - east strip
     - 119.81 by 1670.76
     - 0.010
     - 0.013
     - 
   * - centre
     - 870.61 by 1670.76
     - 0.529
     - 0.217
     - 

Stack and height
~~~~~~~~~~~~~~~~

The gaps and the margins carry almost nothing, so each keeps only what the macro halos need.
A gap is two halos, 10 um (10.06 um once the macros stand on rows), which still gives 23 Metal3 tracks to the few wires that cross it, and the margins are what the rows leave above and below the columns, 6.28 um and 7.56 um, more than one halo.

The channel holds the SRAM interface and part of its slice's logic.
In 94 um, the rows that the halos leave are 21, or 79.38 um and 0.0558 mm² along the macro, and release 2.2's average channel content of 0.039 mm² would fill 70% of them.
That is above the placement density of 0.65, so about 0.003 mm² of an average channel's cells and up to 0.014 mm² of the fullest's move to the channel's centre end, which lies in the centre.
The channel then has 223 tracks on each horizontal layer, and release 2.2's busiest channel needs 147 of them on Metal5 and 132 on Metal3, or 66% and 59%.

The stack is 8 × 136.97 + 4 × 94 + 3 × 10 = 1501.76 um.
With two margins and whole rows the core is 401 rows or 1515.78 um high, and the die, with the margins of 11.34 um, 1538.46 um.

Strips, centre and width
~~~~~~~~~~~~~~~~~~~~~~~~

The 3:2 width is 1.5 × 1538.46 = 2307.69 um, which whole sites make 2307.84 um (ratio 1.5001), or a core of 2287.68 um.
Each strip holds the port registers of its edge in an exclusive region (Port registers above).
The match and edge pins are spread evenly over the middle third of their edge, 505 um, and the regions are 25.4 um and 27.4 um deep, one and a half times their widest cell (16.8 um and 18.24 um), which is more than their density of 0.5 needs over that span.
A strip of 40 um holds that region, a halo, and about 7 um beside the region for the clock and repair buffers, which join no region.
The centre is what remains, 2287.68 − 2 × 40 − 2 × 702.83 = 802.02 um.
It takes release 2.2's 0.529 mm² of centre cells and 0.217 mm² of decap in 1.2157 mm², at 61% with the decap and 43.5% without.
Its eight vector slots are 100.25 um wide, and the 82 pins of a slot need 78.7 um at two Metal2 tracks each, so the vector pins do not bind.

.. list-table:: Release 1.5's outline
   :header-rows: 1
   :widths: 20 46 34

   * - item
     - size
     - note
   * - core
     - 2287.68 um by 1515.78 um, 3.4676 mm²
     - 4766 sites by 401 rows, 64.2% utilization at the start of placement (run r15-3)
   * - die
     - 2307.84 um by 1538.46 um, 3,550,520 um²
     - 17.3% below release 1.4's 4,295,106 um², ratio 1.5001
   * - strips
     - 40 um
     - 
   * - centre
     - 802.02 um
     - 
   * - channel, gap, margin
     - 94 um, 10 um, 6.28 um and 7.56 um
     - after snapping to rows

The utilization counts the synthesized cells, scan flip-flops included, and the macros over the core, as above.
It is higher than the 53% of release 1.0's outline because the smaller outline is the aim of release 1.5, and the trial outlines in the record judge what it leaves for routing.

Pins
~~~~

Every pin keeps its layer, its size, its edge and its place in the order along that edge from release 1.4's layout.
Within its group (the vector pins of one domain, the status pins, the test pins, the match pins and the edge pins), the pins are spread evenly over the group's span of the new edge, and ``clk`` and ``rst_n`` stand at the middle of the south edge as before.
The spans are those of the Pins table above, on the new outline.

Power grid
~~~~~~~~~~

The final grid is release 2.2's, laid out on the new outline by the same script.
The feed trunks stand at one sixth, one half and five sixths of the new width, so the chip's straps land at x = 367.14 um and 402.14 um, 1136.42 um and 1171.42 um, and 1905.70 um and 1940.70 um (VSS and VDD) on both edges.
The farthest cell is about 769 um from the nearest edge and 385 um from the nearest trunk, against 847 um and 423 um in release 1.4, and each path from a tap runs as before: down the 30 um TopMetal1 trunk, across on the Metal5 straps over the macros and the Metal1 rails of the channels and the centre, and up the via stacks under the regular stripes.
The drop of such a grid grows with the power per area times the square of the path lengths, and the outline shrinks both lengths by about 9% while the power per area grows by about 21%, so the drop stays within a few percent of release 1.4's at the same power.
The centre's cells stand about 28% denser than in release 2.2, so the centre's rails carry that much more current per length, and the IR maps of the final layout judge the grid.
They give 15.20 mV on VDD (run release-1.5) against release 1.4's 12.33 mV, at the open east end of a centre rail, where the centre's every second stripe leaves up to 130 um of rail beyond the last via stack beside the merge tree's densest cells, and 7.48 mV on VSS, both within the limit of 19.2 mV.

A strip of 40 um is narrower than the stripe pitch of 75.6 um, and the first layout with such strips (run r15-1, on a 2336.16 um by 1557.36 um outline) had no VDD stripe in either strip, so the rails of the east strip were fed only through the channels' rails and dropped 15.87 mV, against 7.97 mV on VSS.
Each strip therefore carries one TopMetal1 stripe of each net at its middle, in place of any regular stripe whose centre lies in the strip (``strip_stripes``).
The regular stripes over the macro columns stay, because they feed the columns' Metal5 straps.
The strips have no Metal5 straps, so their rails reach the strip stripes on Metal1 alone, at most 20 um.

Decap
~~~~~

The decap rule is release 1.3's, with the regions of the new outline.
``make r15-virus-regions`` lays release 1.5 out without decap in a folder of its own, runs the sign-off's power of the virus on it, and writes the virus's power per 100 um region to ``flow/virus_regions_r15.tsv``, which the decap step of release 1.5 reads.

Fill and timing repair
~~~~~~~~~~~~~~~~~~~~~~

The macros take 43% of the smaller outline, against 36% of release 1.4's, and no metal fill stands over them on Metal1 to Metal4, so Metal2's global density fell to 34.57% with release 1.4's fill rules, under the kit's 35% (M2.j, run r15-4).
Release 1.5 therefore places Metal2's fill shapes at the kit's least space between fill shapes, 0.6 um (MFil.b), in place of the platform's 1.2 um (``FILL_SPACE_TO_FILL``), and keeps every other fill rule and keep-out.

Release 1.5's own setup target is +0.47 ns at the sign-off and +0.40 ns with the fill's bound, against the limit of 0 ns.
The repairs after the clock tree and after routing therefore aim at 0.3 ns of slack (``setup_margin``), as the 160 MHz grade's do.

With release 1.4's fill rules and Metal2's denser fill, the fill held at ground took 0.328 ns from the head-select loop of domain 4 (``release_valid``), and up to 0.49 ns from paths with more slack, mostly through fill beside and over their long wires.
The fill stage therefore times the routed block with the start's sign-off parasitics, and every net of a setup path under 1.0 ns keeps 1.0 um from fill on its own layer and keeps fill off its footprint, grown by the same 1.0 um, on the layers next to it, as the trunk nets do (``CRITICAL_FILL_SLACK``).
That held 1,444 nets clear and cut the loss on ``release_valid`` to 0.049 ns, with the density windows still within the kit's limits.
A path that starts above 1.0 ns can lose at most about 0.5 ns, so it ends above the bound's target of 0.40 ns.

Release 1.6
-----------

Release 1.6 is release 1.5 with two faults of its RTL mended, laid out anew on release 1.5's outline with release 1.5's pins, feed points and settings.
Its ``IDCODE`` is 0x9C7A5001 (version 9), and ``flow/release_1.6.tcl`` holds what differs from release 1.5.

Head buffer
~~~~~~~~~~~

A read decided in cycle ``t`` reaches the head buffer in cycle ``t+4``, and its marker counts against the buffer's size from ``t+1`` until the cycle in which it is popped, so one slot serves at most one marker in five cycles.
With ``HEAD_DEPTH + 2`` slots, a domain at depth 1 therefore sustained three markers in five cycles, and a run of edges in consecutive cycles lost every edge after its third as late.
To decide a read in the cycle after each pop, the buffer must hold the four reads in flight and the marker in the window, so ``u_queue`` and ``u_head_window`` size it at ``HEAD_DEPTH + 4``.
The queue still reads one marker a cycle, so at depths 2 and 3 a domain holds more than one edge a cycle only while the buffer lasts (Interface, Head window).

At depth 1 the two extra entries of each slice add 1,008 flip-flops (two markers of 61 bits and two more bits in each of the one-hot head and tail pointers, eight times) and two clock gates, and synthesis gives 33,460 cells against release 1.5's 31,397.
Depth 1 stays the depth nearest the planned 32,000 cells.
The window's multiplexer grows by one AND-OR level in the head-select loop, which is no longer among the slowest paths after routing.
On release 1.5's outline the synthesized cells and the macros fill 66.3% of the core at the start of placement, which ``flow/release_1.6.tcl`` states as the planned utilization.

Reset flags
~~~~~~~~~~~

Each domain's view of the other domain's reset is a ``tmu_sync`` of the reading clock with that reset as its data input (Clocks and resets, the crossings table), so every register of the memory-test state machine and of the TAP's request logic reads one value of it in each cycle.
The TAP completes a result once ``done`` has read 0 at two ``tck`` edges (``done_previous``), because ``core_in_reset`` can follow ``done_tck`` by one edge, and a core reset that clears the pass bits just before their copy must withdraw the test rather than report it.

A request left pending over ``rst_n`` at its 150 ns minimum is withdrawn by the TAP at the third rising edge of ``tck`` after its flag is set, at most 150 ns plus the core reset's wire into the TAP after ``rst_n`` falls, and the core samples the request again no earlier than two core periods (14.28 ns) after ``rst_n`` rises.
Release 1.6's constraints (``constraints/release_1.6/``, the block's with these changes) hold the core reset's wire into ``u_tap.u_core_reset`` and the request's wire into ``u_mbist.u_request_sync`` to 3.0 ns each, which leaves about 8 ns.
Their hold exceptions from ``rst_n`` reach only ``u_reset_sync``, so the removal of the core reset at ``u_mbist.u_tap_reset`` is timed behind the bypass in test mode.

Layout
~~~~~~

The pins are release 1.5's, shape and place, from ``flow/pins_r15.tsv``, which ``scripts/pin_table.py`` wrote from release 1.5's layout after its floorplan and grid (``make r16-pin-table``, checked by ``make r16-pin-table-check``), so release 1.6 builds without the earlier releases' layouts.
Every other setting is release 1.5's.
The larger head buffers change the routing enough that Metal4's global density fell to 34.14% with release 1.5's fill rules (M4.j), with one 800 um window at 24.79% (M4Fil.h), so Metal4's fill also stands at the kit's least space between fill shapes, 0.6 um (MFil.b), as Metal2's does.

Release 2.3
-----------

Release 2.3 is release 2.2, the 160 MHz grade, with release 1.6's two mends: the head buffer of ``HEAD_DEPTH + 4`` markers and the reset flags sampled by the reading clock, with ``done_previous`` in the TAP.
Its RTL is release 1.6's with ``IDCODE`` 0xAC7A5001 (version 10), so every port behaves as in release 1.6, cycle by cycle, and the head buffer, reset flags and TAP sections of Release 1.6 hold for it unchanged.
It is laid out anew from synthesis on release 2.2's outline with release 2.2's pins, feed points and settings, and ``flow/release_2.3.tcl`` holds what differs from release 2.2.

At 6.25 ns two core periods are 12.5 ns, so a request left pending over ``rst_n`` at its 150 ns minimum has 1.78 ns less margin than at 140 MHz.
Release 2.3's constraints (``constraints/release_2.3/``, the grade's with release 1.6's changes) keep both crossing wires at 3.0 ns, which leaves about 6.5 ns.

The pins are release 2.2's, shape and place, from ``flow/pins_r22.tsv``, which ``scripts/pin_table.py`` wrote from release 1.2's final layout, whose pins releases 2.0 to 2.2 copy (``make r23-pin-table``, checked by ``make r23-pin-table-check``).
On release 2.2's outline the synthesized cells and the macros fill 54.9% of the core at the start of placement, which ``flow/release_2.3.tcl`` states as the planned utilization.
