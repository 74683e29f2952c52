Integration
===========

Crumhorn-TMU is delivered to the chip as a hard block in IHP SG13G2 with its own power grid up to TopMetal1.
It takes period vectors from the pattern sequencer on its north edge, drives edges to the pin electronics on its east edge, exchanges match events with the compare logic on its west edge, and has its clock, reset, test and status ports on its south edge.
The behaviour at the ports is given in the Interface document, and the derivation of the sizes and budgets in the Specification.

The figures below come from run final-1, ``make signoff`` from a clean checkout of commit ``b8fbe1c``, and name the make target or sign-off check that measured them.
``make handoff`` builds the same views again from any later build of that commit.

Outline and layers
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die (the outline of the abstract)
     - 2536.32 um by 1693.44 um, origin at the lower left corner
   * - layers used by the block
     - Metal1 to TopMetal1, each blocked over the whole outline in the abstract
   * - layers left to the chip
     - TopVia2 and TopMetal2, with no shape of the block on them
   * - signal pins
     - 888, Metal2 on the north and south edges, Metal3 on the east and west edges

These figures are checked by ``make handoff`` against the routed DEF.
Every pin lies inside the outline and touches its edge.

Pins by side
------------

.. list-table:: Pin positions of the routed block (``make handoff``)
   :header-rows: 1
   :widths: 12 40 12 36

   * - side
     - ports
     - layer
     - position (um)
   * - north
     - ``vec_data[639:0]``, ``vec_valid[7:0]``, ``vec_ready[7:0]``
     - Metal2
     - x from 835.2 to 1701.1, domains 0 to 3 in the west half
   * - east
     - ``edge_valid[3:0]``, ``edge_fraction[31:0]``, ``edge_type[19:0]``, ``edge_domain[11:0]``, ``edge_merged[31:0]``, ``edge_overflow``
     - Metal3
     - y from 658.6 to 877.0
   * - west
     - ``match_valid``, ``match_domains[7:0]``, ``match_restart``, ``match_timestamp[47:0]``
     - Metal3
     - y from 1044.1 to 1129.0
   * - south
     - ``clk``, ``rst_n``
     - Metal2
     - x of 1265.8 and 1270.6
   * - south
     - ``status_active``, ``status_error``, ``status_late``, ``status_overflow`` (8 bits each)
     - Metal2
     - x from 835.2 to 1257.6
   * - south
     - ``scan_out[15:0]``
     - Metal2
     - x from 1278.7 to 1296.0
   * - south
     - ``scan_en``, ``tdi``, ``tms``, ``tck``, ``tdo``, ``trst_n``, ``test_mode``
     - Metal2
     - x from 1491.8 to 1559.0
   * - south
     - ``scan_in[15:0]``
     - Metal2
     - x from 1684.8 to 1701.1

The count per side is 656 north, 101 east, 58 west and 73 south.
The exact shape of each pin is in the abstract.

Supplies and feed points
------------------------

The block has one supply, ``VDD`` at 1.2 V, and its ground ``VSS``.
The SRAM array supply ``VDDARRAY`` is joined to ``VDD`` inside the block.
The chip feeds each rail at six points on TopMetal1, three on the north edge and three on the south edge, where its TopMetal2 straps land with TopVia2.
Each feed point lies on a TopMetal1 trunk 30 um wide that runs from edge to edge, so each trunk is fed from both ends.
The abstract gives each rail six pin shapes, a 10 um square centred on each end of its three trunks, and no other supply shape.

.. list-table:: Feed points (``make grid``, ``build/grid/feed_points.txt``, and the sign-off configuration's power sources)
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - west column, x (um)
     - middle column, x (um)
     - east column, x (um)
   * - ``VSS``
     - 405.22
     - 1250.66
     - 2096.10
   * - ``VDD``
     - 440.22
     - 1285.66
     - 2131.10

The x value is the centre of the trunk, and the squares span y from 0 to 10 um on the south edge and from 1683.44 to 1693.44 um on the north edge.
The chip's straps must cover all twelve squares, because the block's IR figures assume that every feed point is at the supply voltage.

IR drop and its share
~~~~~~~~~~~~~~~~~~~~~

The limit of the static drop is 2% per rail at 1.25 times the power of the virus run (``+test=virus``).
The drops of the block and of the chip's grid above the feed points add, so the chip's grid gets what the block leaves of the 2%.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - figure
     - value
     - source
   * - virus power, typical corner, whole run
     - 121.6 mW
     - sign-off power check, run final-1
   * - virus and sustained power, typical corner, full traffic
     - 129.2 mW and 118.4 mW
     - ``make power``, run final-1
   * - current per rail at the virus's power
     - 101 mA
     - 121.6 mW at 1.2 V
   * - block drop at the virus's power, ``VDD`` and ``VSS``
     - 10.29 mV (0.86%) and 8.13 mV (0.68%)
     - sign-off IR check, run final-1
   * - the same at 1.25 times the virus's power
     - 12.86 mV (1.07%)
     - scaled from the line above
   * - left to the chip's grid above the feed points
     - 0.93% (11.1 mV)
     - 2% less the block's 1.07%

The block takes 1.07% of the 2%, at its worst point in the east strip, which leaves 0.93% (11.1 mV) at 1.25 times the virus's power for the chip's grid between its supply and the feed points.
The drop is static, and the sign-off's solver feeds all six points of a rail at the supply voltage, so the chip's straps must hold each feed point within that share.
The split of the rail current between the six feed points is not given, because the solver's current file joins the points of a rail into one terminal.
The IR maps of both grids are in ``runs/`` (``ir_first_grid_*.png``, ``ir_final_grid_*.png``, record ``grid.rst``).

Clock
-----

``clk`` enters at the south centre and drives every register and the clock pins of the 16 SRAMs through a trunk and tree built inside the block.
The chip must balance the clocks of the sequencer, the pin electronics and the compare logic to the block's insertion delay, which the timing views carry on their ``clk`` pin.

.. list-table:: Insertion delay and skew over every register and macro clock pin (``make clock-tree``, run final-1)
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - corner
     - clock
     - insertion (ns)
     - skew (ns)
     - earliest arrival (ns)
   * - slow
     - ``clk``
     - 2.187
     - 0.389
     - 1.798
   * - slow
     - ``tck``
     - 0.791
     - 0.249
     - 0.542
   * - typical
     - ``clk``
     - 1.413
     - 0.257
     - 1.156
   * - typical
     - ``tck``
     - 0.509
     - 0.160
     - 0.348
   * - fast
     - ``clk``
     - 0.954
     - 0.172
     - 0.782
   * - fast
     - ``tck``
     - 0.340
     - 0.105
     - 0.236

The limits are 3.0 ns of insertion and 0.6 ns of skew for ``clk`` at each corner.
``make clock-tree`` times the routed DEF with the typical extraction of the routing stage at each corner's Liberty.
The sign-off's clock check gives a mean arrival at the port registers of 2.030 ns, 1.305 ns and 0.891 ns from slow to fast, and the timing views carry the clock tree path on their ``clk`` pin (``make handoff``).

Port budgets
------------

Every budget counts from the mean arrival of the clock at the block's registers, so the chip's timer must see the block's insertion delay for the budgets to hold.
Each input is assumed to be driven like ``sg13g2_buf_4`` and each output to be loaded with at most 20 fF, so longer chip wires need a buffer near the pin.
The minimum external delays are 0, so inputs may change from the clock edge on.

.. list-table:: External delays by interface and mode (constraints of each mode)
   :header-rows: 1
   :widths: 36 12 18 18 16

   * - ports
     - clock
     - ``func`` and ``mbist`` (ns)
     - ``shift`` (ns)
     - direction
   * - ``vec_valid``, ``vec_data``
     - ``clk``
     - 2.9
     - 16.0
     - in
   * - ``vec_ready``
     - ``clk``
     - 2.9
     - 16.0
     - out
   * - ``edge_*``
     - ``clk``
     - 3.2
     - 16.0
     - out
   * - ``status_*``
     - ``clk``
     - 3.6
     - 16.0
     - out
   * - ``match_valid``, ``match_domains``
     - ``clk``
     - 4.642 (65%)
     - 16.0
     - in
   * - ``match_restart``, ``match_timestamp``
     - ``clk``
     - 4.642 (65%)
     - 16.0
     - out
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - ``clk``
     - 2.857 (40%)
     - 16.0 (40%)
     - in
   * - ``scan_out``
     - ``clk``
     - 2.857 (40%)
     - 16.0 (40%)
     - out
   * - ``tms``, ``tdi``
     - ``tck``
     - 20.0
     - 20.0
     - in
   * - ``tdo``
     - ``tck``
     - 15.0
     - 15.0
     - out, launched on the falling edge

``clk`` runs at 7.142 ns in ``func`` and ``mbist`` and at 40 ns in ``shift``, and ``tck`` at 50 ns in every mode.
The two clocks are asynchronous, and no path between them leaves the block.
``rst_n`` and ``trst_n`` have no budget, because they are released through synchronizers inside the block, except in test mode (see Reset).
The match interface gives the compare logic 65% of the cycle in each direction and leaves the block 2.5 ns.

Pattern sequencer
-----------------

.. list-table:: Rules at each vector stream (Interface, sections Stream words, Merge and lanes, Realignment and Parked domains)
   :header-rows: 1
   :widths: 40 60

   * - rule
     - reason
   * - vectors at least four cycles apart
     - the block takes them two cycles apart, but the throughput and the queue sizing assume four
   * - an offered word is held unchanged until accepted
     - valid and ready handshake
   * - first vector of a new pattern in cycle 4 of its match event or later
     - words accepted in cycles 1 to 3 of the event are discarded
   * - ``RESTART_LEAD`` and ``NOW_LOAD`` written on stream 0 only, after domain 0 has been started
     - global registers
   * - domain phases spread so that at most four edge groups fall in one cycle
     - further groups are dropped and flagged as overflow

The sequencer learns of a restart from the match event itself, so the chip delivers ``match_valid`` and ``match_domains`` to the sequencer in the same cycle as to the block.

Reset
-----

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - reset
     - minimum length
     - release
   * - ``rst_n``
     - 150 ns (three ``tck`` periods)
     - asserts at once, released through two ``clk`` stages; when ``rst_n`` rises within cycle ``r``, cycle ``r+2`` is the first cycle after reset and a match event in it is taken
   * - ``trst_n``
     - 150 ns
     - asserts at once, released through two ``tck`` stages; the TAP controller ignores the first two rising edges of ``tck`` after ``trst_n`` rises and acts on ``tms`` from the third

``clk`` and ``tck`` must run during both resets and until they are released, because each release passes a synchronizer.
``tck`` may stay stopped while ``trst_n`` is held low.
``tms`` must be held at 1 on the two ignored edges of ``tck``.
Each reset acts alone, and the other domain samples it through two flip-flops of its own clock: the TAP refuses a memory test from the third rising edge of ``tck`` after ``rst_n`` falls, and the core takes no memory test start from the third rising edge of ``clk`` after ``trst_n`` falls, one edge later when the reset falls, or ends, less than 7.2 ns before an edge (releases 1.6 and 2.3; earlier releases see both at once).
After ``rst_n`` every domain is parked, and the sequencer starts with a match event that names the domains it uses, offering its first vector in cycle 4 of that event or later.
The timing of an ``rst_n`` release is exact when it rises at least 1 ns away from a rising edge of ``clk``, and may be one cycle later otherwise.

In test mode (``test_mode`` at 1) both resets bypass their synchronizers and act on the flip-flops directly.
The tester must then release ``rst_n`` at or after a rising edge of ``clk`` at the pin, and ``trst_n`` at or after a rising edge of ``tck``, and keep the next edge at least 7.142 ns away.
The block's constraints check removal for a release at that edge and bound each bypassed reset tree to 7.142 ns, which the layout meets with about 1 ns to spare (sign-off slack in the ``shift`` mode).

Test access port
----------------

The TAP follows IEEE 1149.1 for its controller states, with ``tms`` and ``tdi`` sampled on the rising edge of ``tck`` and ``tdo`` changed on the falling edge.
The instruction register is 4 bits long, and the block has no boundary-scan register.
``tdo`` has no high-impedance state, so a chip that shares ``tdo`` with other controllers must select it outside the block.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001
     - 32 bits, one value for each release (Interface, Test access port), selected after TAP reset
   * - ``MBIST_START``
     - 1000
     - 1 bit, Update-DR with 1 requests a memory test
   * - ``MBIST_STATUS``
     - 1001
     - 20 bits, read only: ``pass[15:0]``, ``done`` (16), ``busy`` (17), ``core_in_reset`` (18), ``refused`` (19)
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

Memory test
~~~~~~~~~~~

All 16 SRAMs are tested together through their own test ports with a March C- sequence over all 256 words.

1. Shift ``MBIST_START`` into the instruction register and update its data register with 1.
2. Wait for the test, or poll ``MBIST_STATUS`` until ``busy`` is 0 and ``done`` is 1. A request made while ``core_in_reset`` reads 1 or during a test sets ``refused`` instead.
3. Read the 16 ``pass`` bits, one per macro, where macros ``2d`` and ``2d+1`` are the low and high word of domain ``d``.
4. Restart the domains with a match event, since the test leaves them parked with their queues overwritten.

The sequence makes 2,560 SRAM operations, one per ``clk`` cycle (one write, four read and write pairs and one read over 256 words), with about 15 further cycles to quiesce the slices, start and drain.
At 140 MHz the test therefore takes about 18.4 us from the request's arrival in the core, and ``done`` reaches the TAP two ``tck`` periods later.
The figure is counted from the sequence in the Interface document, section Memory test, and the bench run ``+test=mbist`` runs the test to its end on the RTL.
``vec_ready`` stays 0 and match events are ignored while the test runs, so the sequencer must wait for ``done``.

Scan
----

Every ``clk`` flip-flop is on one of 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``.
The ``tck`` domain and the SRAMs are not on the chains.

.. list-table:: Chains (``make stitch``, ``build/stitch/chains.txt``, run final-1)
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - flip-flops on chains
     - 7,314
   * - chain length
     - 458 on chains 0 and 2, 457 on the others
   * - shift clock
     - ``clk`` at 25 MHz (40 ns)
   * - one load or unload
     - 458 cycles, 18.3 us

.. list-table:: Control inputs by phase
   :header-rows: 1
   :widths: 20 14 14 14 14 24

   * - phase
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``trst_n``
     - ``clk``
   * - functional and memory test
     - 0
     - 0
     - as needed
     - as needed
     - 140 MHz
   * - shift
     - 1
     - 1
     - 1
     - 0
     - 25 MHz
   * - capture
     - 1
     - 0
     - acts directly on the flip-flops
     - 0
     - capture pulses

``test_mode`` is static: it is set before the first shift and held through every load, capture and unload, and it bypasses the reset synchronizer so that the tester controls ``rst_n``.
``trst_n`` is held low for the whole scan test, so the TAP stays in reset, and ``test_mode`` releases the two flip-flops of the core's copy of the TAP reset so that they shift with their chain.
``make scan-shift`` shifts a pattern through every chain of the stitched netlist in the simulator with the TAP held in reset.

Hand-off views
--------------

``make handoff`` builds the views of release 1.2 from its final database and reads each one back in the program that would take it at the chip, and it fails on any mismatch.
The views are written to ``build/eco2/layout/handoff``, and ``views.txt`` there lists each file with the program that read it, what was checked and the result.
``make handoff-1.1`` builds those of release 1.1 in ``build/eco1/layout/handoff``, ``make handoff-2.0`` those of the 160 MHz grade in ``build/grade_160/eco2/layout/handoff``, and ``make handoff-1.3`` those of release 1.3 in ``build/release_1.3/eco2/layout/handoff``.
``make handoff-views`` builds the views of release 1.0 in ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - file
     - read back by
     - checked against the routed block
   * - ``crumhorn_tmu.gds``
     - KLayout
     - same bytes as the final layout, one top cell, every cell laid out, extent, a label over every pin, nothing on TopVia2 or TopMetal2
   * - ``crumhorn_tmu.v``
     - the timer
     - logical netlist without fill and antenna cells or supply ports, ports and cell counts equal to the routed DEF, every cell linked to its Liberty
   * - ``crumhorn_tmu_physical.v``
     - the router
     - netlist for the chip's LVS with every cell, fill and antenna diodes included, and ``VDD`` and ``VSS`` on every supply pin
   * - ``crumhorn_tmu.lef``
     - the router
     - outline, every pin's shape, layer and side, the twelve feed squares over the feed points, obstructions on Metal1 to TopMetal1
   * - ``crumhorn_tmu_slow_1p08V_125C.lib``, ``crumhorn_tmu_typ_1p20V_25C.lib``, ``crumhorn_tmu_fast_1p32V_m40C.lib``
     - the timer
     - pins, corner, arcs, and the slack at every port through the view against the routed block
   * - ``crumhorn_tmu_slow_1p08V_125C.spef``, ``crumhorn_tmu_typ_1p20V_25C.spef``, ``crumhorn_tmu_fast_1p32V_m40C.spef``
     - the timer
     - capacitance unit of the corner, every loaded net annotated
   * - ``crumhorn_tmu_func.sdc``, ``crumhorn_tmu_shift.sdc``, ``crumhorn_tmu_mbist.sdc``
     - the timer
     - read with no unmatched name, clock periods of the mode

``make handoff-bad`` shows the checks failing on an abstract without the pin ``vec_data[17]`` and on a slow timing view without the setup arc of ``match_valid``.

Timing views
~~~~~~~~~~~~

Each timing view is written in a run of its own with one corner's libraries and parasitics loaded, because with several corners loaded every view takes the slow corner's delays.
The views model functional use with the constraints of ``func`` and without input drivers, since the chip gives each pin its own.
They hold no OCV derate, so the chip must apply its derate to the block's arcs as to its own cells.
The check places each view as the only cell of a wrapper, times every port through it with the block's 5% derate, a ``sg13g2_buf_4`` driver and a 20 fF load, and compares each slack with the same port of the routed block timed with the logical netlist and the same parasitics.

.. list-table:: Largest slack difference through the views (``make handoff``, run final-1)
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - setup
     - hold
   * - slow
     - −9.9 ps (``tdo``)
     - −8.3 ps (``tdi``)
   * - typical
     - −5.8 ps (``tdo``)
     - −5.9 ps (``tdi``)
   * - fast
     - −5.8 ps (``tdo``)
     - −5.4 ps (``tdi``)

A negative difference means the view is the more pessimistic, and the check fails beyond 20 ps.
The resets' recovery arcs are not compared, since inside the block their paths are bounded by a maximum delay that ignores the clock latency, which a view cannot hold.
Paths between ``clk`` and ``tck`` stay inside the block and are not in the views.
The SRAM has no Liberty view at −40 °C, so its −55 °C view stands in at the fast corner.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The parasitics are extracted with the OpenRCX rules of the IHP SG13G2 platform, which hold one typical model and give the typical file.
The slow and fast files scale every capacitance by 1.12 and 0.88 through their ``*C_UNIT`` line, as the sign-off extraction does, and keep the resistance.
The antenna diodes are left out before extraction, so the files name only cells of the logical netlist, and the diodes' own capacitance is not in them.

The constraint files are written by the timer with every value resolved.
Their input and output delays count from a register clock pin inside the block (``-reference_pin``), so they serve to time the block alone with its netlist and parasitics, and the chip times the block through its views.

Changes in release 1.1
----------------------

Release 1.1 is ECO 1 on the layout of release 1.0, with the same outline, pins and placement.
For the chip it changes the following:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.0
     - release 1.1
   * - ``IDCODE``
     - 0x1C7A5001
     - 0x2C7A5001
   * - worst hold slack inside the block, fast corner
     - +0.024 ns
     - +0.081 ns
   * - port hold figures of the timing views, zero outside delay
     - reference
     - 12 to 13 ports moved by more than 1 ps at each corner; the largest change is 0.066 ns less hold needed at ``vec_data[479]`` (fast corner), and the worst port figure at each corner moved by at most 0.017 ns toward less hold needed
   * - port setup figures of the timing views
     - reference
     - 14 ports moved; the largest loss is 0.070 ns at ``vec_data[560]`` (fast corner), with over 7 ns left there; the worst port figure is unchanged
   * - abstract (LEF)
     - reference
     - the same text apart from the antenna figures of ``status_error[0]``, whose net was rerouted

The figures come from the port comparisons of ``make handoff`` in runs release-1 and release-1.1.
The supply feed points, clock insertion (2.040 ns at the slow corner in the view) and IR share are unchanged.

Changes in release 1.2
----------------------

Release 1.2 is ECO 2 on the layout of release 1.1: the block is delivered filled.
Its cells, wires, pins, outline and logic are those of release 1.1.
The rows hold wider plain fillers, Metal1 to TopMetal1 carry floating metal fill, and the GDS carries Activ and GatPoly fill in its top cell (Specification, Fill).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.1
     - release 1.2
   * - GDS
     - no fill shape
     - fill on Activ, GatPoly and Metal1 to TopMetal1 (datatype 22), fillers ``sg13g2_fill_1`` to ``fill_8``
   * - physical netlist
     - fillers ``fill_1`` and ``fill_2``
     - 133,897 fillers of four widths
   * - logical netlist, abstract (LEF)
     - reference
     - the same text
   * - parasitics and timing views
     - reference
     - extracted with the fill in, as the view's extractor counts floating fill (about 5% more capacitance); clock insertion 2.072 ns at the slow corner in the view (2.040 ns before)
   * - port setup figures of the timing views
     - reference
     - 882 ports moved at each corner; the largest loss is 0.238 ns at ``status_late[0]`` (slow corner), and the worst port figure went from 3.723 ns to 3.567 ns at the slow corner
   * - port hold figures of the timing views, zero outside delay
     - reference
     - the largest change is 0.051 ns more hold needed at ``vec_valid[2]`` (slow corner), and the worst port figure moved by 0.041 ns (slow), 0.025 ns (typical) and 0.013 ns (fast) toward more hold needed
   * - constraint files
     - reference
     - the same delays and clocks; the port delays name other register clock pins as their reference, picked by the new extraction's clock arrivals
   * - worst slack inside the block, sign-off
     - setup +0.570 ns, hold +0.081 ns
     - the same, since the sign-off's extraction does not see fill; with the fill grounded, setup +0.513 ns and hold +0.081 ns (``runs/eco_2.rst``)

The figures come from the port comparisons of ``make handoff`` in runs release-1.1 and eco2-run-1.

.. list-table:: Views that each release needs at the chip
   :header-rows: 1
   :widths: 16 84

   * - release
     - views to take
   * - 1.0
     - every view
   * - 1.1
     - every view; the abstract too, although only the antenna figures of ``status_error[0]`` changed with its rerouted net, because the chip's antenna check reads them
   * - 1.2
     - the GDS, the physical netlist, the timing views, the parasitics and the constraint files; the logical netlist and the abstract are those of release 1.1

Density and fill
----------------

The block is delivered filled, and it meets the kit's density rules in its own windows.
The kit bounds density in its KLayout density deck (``density.drc``) and in the SG13G2 layout rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25.
It counts a layer's drawing and filler, less slits.
Every layer has a global minimum over the chip, and all but GatPoly have a global maximum.
Activ and Metal1 to Metal5 also have limits in every 800 um by 800 um window, stepped by 400 um (AFil.g2 and AFil.g3, MnFil.h and MnFil.k).
``make density`` measures these on the block's GDS with the SRAM layouts in, over the outline.
It places 24 windows, starting from the lower left corner, with a last column and row flush with the east and north edges, as the deck does.

.. list-table:: Density of release 1.2's GDS (run eco2-run-1, ``make density`` on the filled GDS)
   :header-rows: 1
   :widths: 14 12 12 12 22 28

   * - layer
     - outline (%)
     - of it fill (%)
     - over the macros (%)
     - windows, lowest to highest (%)
     - kit's limits (%)
   * - Activ
     - 35.18
     - 1.20
     - 41.19
     - 30.10 to 38.54
     - AFil.g 35 to AFil.g1 55, windows AFil.g2 25 to AFil.g3 65
   * - GatPoly
     - 24.49
     - 0.96
     - 19.43
     - no window rule
     - GFil.g at least 15
   * - Metal1
     - 42.66
     - 16.41
     - 38.11
     - 39.06 to 51.16
     - M1.j 35 to M1.k 60, windows M1Fil.h 25 to M1Fil.k 75
   * - Metal2
     - 36.87
     - 19.36
     - 40.25
     - 25.86 to 43.86
     - M2.j 35 to M2.k 60, windows M2Fil.h 25 to M2Fil.k 75
   * - Metal3
     - 38.68
     - 18.26
     - 44.80
     - 28.64 to 42.99
     - M3.j 35 to M3.k 60, windows M3Fil.h 25 to M3Fil.k 75
   * - Metal4
     - 39.53
     - 19.21
     - 45.71
     - 27.95 to 42.97
     - M4.j 35 to M4.k 60, windows M4Fil.h 25 to M4Fil.k 75
   * - Metal5
     - 44.84
     - 33.65
     - 56.90
     - 36.22 to 49.00
     - M5.j 35 to M5.k 60, windows M5Fil.h 25 to M5Fil.k 75
   * - TopMetal1
     - 35.06
     - 17.34
     - 33.85
     - no window rule
     - TM1.c 25 to TM1.d 70
   * - TopMetal2
     - empty
     - 
     - 
     - no window rule
     - TM2.c 25 to TM2.d 70

Every window and global figure of Activ to TopMetal1 lies within the kit's limits, and the sign-off's run of the kit's density deck on the same GDS flags only TM2.c.
The macros cover 35.86% of the outline.
The thinnest margins are Activ's global figure (0.18 points) and Metal2's north-centre window, x 800 to 1600 um and y 893 to 1693 um (0.86 points).

Where the chip's fill may enter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None inside the outline on Activ to TopMetal1.
The block's own fill is placed, checked and timed with the block, and fill added over it would change its density, its coupling and its timing views.
The chip's filler must therefore take the block's outline (its prBoundary, 2536.32 um by 1693.44 um at the block's origin) as a keep-out on Activ, GatPoly and Metal1 to TopMetal1.
The block carries no nofill marker of its own, because a marker over the whole outline would break the kit's largest nofill areas (GFil.i, for one).
TopMetal2 is the chip's layer, and the chip's straps and fill may cover the whole outline on it.
The block's GDS has no shape on TopMetal2, and its global density there is for the chip to meet.

What the chip's density check needs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- It must run on the merged chip GDS after fill, with this GDS in the block's place, SRAM layouts included. The abstract blocks every layer over the whole outline and says nothing of density.
- The chip's windows fall on the chip's grid, not the block's. A window that lies wholly in the outline sees only the block, and the block's own windows above show how far each layer lies from its limits.
- Windows that cross the block's edge mix the block with the chip. The block's outermost 10 um holds its ring of Activ fill and metal fill, and only the pins' wires and the TopMetal1 stripes cross the edge.
- The global rules hold over the whole chip. The block is 4.30 mm² of it and meets every global limit but TopMetal2's by itself.
- The fill floats. The block's parasitics and timing views of release 1.2 count it as their extractor does, and the sign-off's bound with the fill grounded is in ``runs/eco_2.rst``.

The 160 MHz grade
-----------------

Release 2.0 is the block's 160 MHz grade, built anew from synthesis with a core clock of 6.25 ns (Specification, The 160 MHz grade).
The chip can take it in place of release 1.2 without a floorplan change.

.. list-table:: What the two grades share at the chip
   :header-rows: 1
   :widths: 30 70

   * - item
     - both grades
   * - outline, rows, layers
     - 2536.32 um by 1693.44 um, Metal1 to TopMetal1, TopMetal2 left to the chip
   * - pins
     - the same shapes, layers, places and order; ``make handoff-2.0`` compares the abstracts
   * - supply feed points
     - the same twelve TopMetal1 squares, three on each of the north and south edges for each rail
   * - abstract (LEF)
     - the same outline, pins, pin order, supply taps and obstructions; only the antenna figures of the pins differ, since they follow each netlist's wires
   * - fill
     - the block is delivered filled with the same rules, and the chip's fill must not enter the outline on Activ to TopMetal1
   * - ports
     - the same behaviour cycle by cycle in ``clk`` cycles (Interface, Test access port)

.. list-table:: What differs
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 1.2, 140 MHz
     - release 2.0, 160 MHz
   * - core clock in ``func`` and ``mbist``
     - 7.142 ns
     - 6.25 ns
   * - ``IDCODE``
     - 0x2C7A5001
     - 0x3C7A5001
   * - match port budget, 65% of the period
     - 4.64 ns
     - 4.06 ns; the compare logic must deliver ``match_valid`` and ``match_domains`` 0.54 ns sooner than for release 1.2, since a 4.6 ns outside delay would miss by 0.005 ns
   * - worst setup and hold inside the block, sign-off
     - +0.570 ns, +0.081 ns
     - +0.258 ns, +0.076 ns
   * - clock insertion and skew, slow corner (``make clock-tree``)
     - 2.187 ns, 0.389 ns
     - 1.963 ns, 0.570 ns
   * - power of the power virus and of the sustained workload, typical corner (``make power``)
     - 129.2 mW, 118.4 mW
     - 147.9 mW, 135.6 mW
   * - static IR drop at the virus's own power, VDD and VSS
     - 10.29 mV, 8.14 mV
     - 11.46 mV, 9.95 mV
   * - timing views, parasitics, constraints, netlists, GDS
     - release 1.2's
     - the grade's own, from ``make handoff-2.0``

The macros of the grade are clocked 0.38 ns to 0.46 ns ahead of the registers of their channel at the clock tree's estimate, so the earliest clock pin of the block is a macro's, and the skew over all clock pins at the slow corner is 0.570 ns with the flow's extraction and 0.594 ns with the sign-off's.
The chip's balancing uses the insertion delay that the grade's timing views carry on ``clk``, as for release 1.2.
The chip's power grid and its IR budget must take the grade's higher power, 18.7 mW more for the virus at the typical corner.

.. list-table:: Views of each grade
   :header-rows: 1
   :widths: 16 28 56

   * - grade
     - make target
     - folder in ``build/``
   * - 140 MHz, release 1.2
     - ``make handoff``
     - ``eco2/layout/handoff``
   * - 160 MHz, release 2.0
     - ``make handoff-2.0``
     - ``grade_160/eco2/layout/handoff``

A chip that may take either grade needs one floorplan, one abstract and one set of fill keep-outs, and a timing, power and IR sign-off with the views of the grade it takes.

Release 1.3
-----------

Release 1.3 is the 140 MHz block built anew from synthesis with spare cells, revision cells and decap (Specification, Spare cells, Revision cells and Decoupling capacitance).
It takes release 1.2's place in the chip without a floorplan change: the outline, pins, pin order, supply taps, obstructions, SRAM places and orientations and the power grid are those of release 1.2, and ``make handoff-1.3`` compares its abstract with release 1.2's.
Its ports behave as release 1.2's cycle by cycle, and ``IDCODE`` reads 0x4C7A5001.

Spare cells
~~~~~~~~~~~

The block holds 104 spare clusters, ``spare_c000`` to ``spare_c103``, numbered in rows from the south-west corner.
Each cluster holds a flip-flop with reset (``spare_cNNN_flop``, ``sg13g2_dfrbp_1``), an inverter, a NAND2 and a NOR2, and two of XOR2, MUX2, AOI21, OAI21 and a buffer in turn, 624 spares in all, with two ``sg13g2_tielo`` cells (``spare_cNNN_tie0`` and ``tie1``) that hold every spare input low.
Every register of the block lies within 150 um (Manhattan) of a spare flip-flop.
The netlist and the DEF carry the spares by these names, and ``build/release_1.3/eco2/layout/spare_check/spare_cells.rst`` lists each cluster with its place and kinds.

A metal-only fix uses a spare by cutting its inputs from their tie net and wiring them, and its output, on Metal1 to TopMetal1 and the vias between them.
The fix re-routes only the nets that it touches, and the front-end masks stay as they are.
A spare flip-flop's clock is tied low, so a fix connects its ``CLK`` to a leaf net of the tree that is not behind a clock gate and has fewer than eight sinks, and its ``RESET_B`` to the reset net of its neighbours.
A used spare flip-flop is not on a scan chain.
After a fix, the chip's timing must be taken from the block's new views, since the new wires change the paths that they join.

Revision cells
~~~~~~~~~~~~~~

The version field of ``IDCODE`` (bits 31 to 28) comes from four pairs of tie cells beside the TAP, ``u_tap.g_revision[N].u_revision.u_high`` and ``u_low`` for bit N.
A metal-only revision of the block steps the version by moving the net of each changed bit to the other cell of its pair, and the chip's test program tells the revisions apart by ``IDCODE``.

Decap
~~~~~

The block holds 26,626 decap cells (25,030 ``sg13g2_decap_8`` and 1,596 ``sg13g2_decap_4``), 0.917 nF between ``VDD`` and ``VSS``, placed where the power virus draws most.
They add 20.4 uW of leakage at the typical corner, and the spares add 0.14 uW.
The chip may count this capacitance in its own decap budget near the block, but no dynamic IR analysis was run on the block, so it gives no figure of droop.
The decap cells are physical cells without signal pins; they stand in the logical netlist as instances without connections and in the physical netlist with their supply pins.

Views of each release
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - release
     - make target
     - folder in ``build/``
   * - 1.0
     - ``make handoff-views``
     - ``handoff``
   * - 1.1
     - ``make handoff-1.1``
     - ``eco1/layout/handoff``
   * - 1.2
     - ``make handoff``
     - ``eco2/layout/handoff``
   * - 2.0, 160 MHz
     - ``make handoff-2.0``
     - ``grade_160/eco2/layout/handoff``
   * - 1.3
     - ``make handoff-1.3``
     - ``release_1.3/eco2/layout/handoff``
   * - 1.4
     - ``make handoff-1.4``
     - ``release_1.4/layout/handoff``
   * - 2.1, 160 MHz
     - ``make handoff-2.1``
     - ``release_2.1/eco2/layout/handoff``

The views of one release must never be mixed with the GDS or netlist of another, since each release's netlist, wires and timing differ.

Release 1.4
-----------

Release 1.4 is a metal-only revision of release 1.3 (Specification, Metal-only revision).
Its cells, their places and the base layers are release 1.3's, so a wafer that has passed its base layers takes it.
Its abstract equals release 1.3's in outline, pins, pin order, supply taps and obstructions, and ``make handoff-1.4`` compares them.

Change at the interface
~~~~~~~~~~~~~~~~~~~~~~~

An accepted match event whose ``match_domains`` is 0 no longer pulses ``match_restart`` and leaves ``match_timestamp`` as it was (``doc/interface.rst``, Realignment).
The event still takes its place in the pipeline, so the events around it keep their cycles, and every other behaviour of the ports is release 1.3's cycle by cycle.
A chip that sends an empty event to learn that the block is alive must now watch another output, since no pulse follows.
``IDCODE`` reads 0x5C7A5001 (version 5), against 0x4C7A5001 for release 1.3, so the test program tells the two apart.

Masks
~~~~~

The revision draws new Via1, Metal2, Via2 and Metal3, four masks.
Every other mask, Metal1, Via3 to TopMetal1 and all front-end layers with the Activ and GatPoly fill, is release 1.3's, as ``make r14-mask-report`` shows mask by mask in ``build/release_1.4/mask_report/masks.rst``.
A mask there is the drawing and fill datatypes of its layer, as the kit's density rules join them, and pin and label datatypes are compared apart.
TopMetal2 stays empty, as in every release.

Spares
~~~~~~

The revision uses ten spares: five NOR2, two NAND2, two inverters and one MUX2, of clusters 045, 046, 060, 072, 073, 074, 075 and 082.
No spare flip-flop is used, so all 104 remain, with 614 spares in all, and every register still lies within 150 um of an unused spare flip-flop.
``build/release_1.4/layout/spare_check/spare_cells.rst`` counts the spares left by kind, and the release record lists the clock leaf that each cluster's flip-flop would take.

Release 2.1
-----------

Release 2.1 is the 160 MHz grade built anew from synthesis on release 1.4's function (Specification, Release 2.1).
It takes release 2.0's place in the chip without a floorplan change: the outline, pins, pin order, supply taps, obstructions, SRAM places and orientations and the feed trunks are release 2.0's, and ``make handoff-2.1`` compares its abstract with release 2.0's.
Release 2.3 replaces it for a chip at 160 MHz (below).
Release 2.0 stays buildable as released, but its skew at the slow corner is 0.624 ns with the parasitics of the sign-off (version 1.6d), over the limit of 0.6 ns (``signoff/pending``), and it has neither spares nor release 1.4's function.

Change at the interface
~~~~~~~~~~~~~~~~~~~~~~~

Against release 2.0, an accepted match event whose ``match_domains`` is 0 no longer pulses ``match_restart`` and leaves ``match_timestamp`` as it was, as in release 1.4 (``doc/interface.rst``, Realignment).
``IDCODE`` reads 0x6C7A5001 (version 6), against 0x3C7A5001 for release 2.0 and 0x5C7A5001 for release 1.4.
Every other behaviour of the ports is release 2.0's cycle by cycle, and the port budgets are the grade's, with the match interface at 65% of 6.25 ns (4.06 ns).

.. list-table:: Release 2.0 and release 2.1 at the chip
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 2.0
     - release 2.1
   * - ``IDCODE``
     - 0x3C7A5001
     - 0x6C7A5001
   * - an event that names no domain
     - restarts nothing but pulses ``match_restart``
     - no pulse, ``match_timestamp`` kept
   * - spares, revision cells, decap
     - none
     - 636 spares in 106 clusters, 8 revision tie cells, 26,463 decap cells (0.913 nF)
   * - clock skew, slow corner, sign-off's parasitics
     - 0.624 ns
     - 0.387 ns
   * - worst setup and hold inside the block, sign-off
     - +0.258 ns, +0.076 ns
     - +0.199 ns, +0.078 ns
   * - power of the virus in the sign-off's analysis
     - 139.0 mW
     - 140.4 mW

Spares and revision cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The clusters, kinds and names are those of release 1.3 (Release 1.3, Spare cells), 106 clusters, ``spare_c000`` to ``spare_c105``, with 636 spares and 212 tie cells.
Every spare flip-flop is clocked by the tree and held in reset with ``D`` and ``RESET_B`` on its cluster's tie cell, so a metal fix that uses one reconnects its data, reset and output pins and leaves its clock as it is.
The revision cells stand beside the TAP as in release 1.3 and give version 6 (0110).

Views
~~~~~

The views of release 2.1 come from ``make handoff-2.1`` in ``build/release_2.1/eco2/layout/handoff``.
The chip's balancing takes the insertion delay that its timing views carry on ``clk``, and its power grid and IR budget take the grade's power.

Release 2.2
-----------

Release 2.2 is release 2.1 with its clock power recovered, built anew from synthesis (Specification, Release 2.2).
It takes release 2.1's place in the chip without a floorplan change: the outline, pins, pin order, supply taps, obstructions, SRAM places and orientations and the feed trunks are release 2.1's, and ``make handoff-2.2`` compares its abstract with release 2.1's.
Release 2.3 replaces it in the same slot (below).

Change at the interface
~~~~~~~~~~~~~~~~~~~~~~~

Every port behaves as in release 2.1, cycle by cycle, in every mode, and the port budgets are the grade's.
``IDCODE`` reads 0x7C7A5001 (version 7), against 0x6C7A5001 for release 2.1.
The block draws less power in both workloads, so the chip's power grid and IR budget may keep release 2.1's figures.

Spares and revision cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The spares follow release 2.1's rule, clusters of the kinds of release 1.3 with every spare flip-flop clocked by the tree and held in reset.
Their number and places come from release 2.2's own placement.
The revision cells give version 7 (0111).

Views
~~~~~

The views of release 2.2 come from ``make handoff-2.2`` in ``build/release_2.2/eco2/layout/handoff``.

Release 1.5
-----------

Release 1.5 is release 2.2's function at 140 MHz on an outline 17.3% smaller than release 1.4's, built anew from synthesis (Specification, Release 1.5).
A chip at 140 MHz that keeps release 1.4's slot takes release 1.4, whose outline, pins and taps are those of every release before it.
A chip at 140 MHz with the smaller slot takes release 1.6 (below), which replaces release 1.5 in the same slot, and a chip at 160 MHz takes release 2.3.
Release 1.5 keeps every port, the edge of every pin and the order of the pins along each edge, but the outline, the pin positions, the feed points, the ``IDCODE`` and the power change, so the chip's floorplan and grid must take them from release 1.5's abstract.

.. list-table:: Release 1.4 and release 1.5 at the chip
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.4
     - release 1.5
   * - die
     - 2536.32 um by 1693.44 um (4,295,106 um²)
     - 2307.84 um by 1538.46 um (3,550,520 um²)
   * - vector pins, north
     - 656 over the centre, eight slots of 108.8 um
     - 656 over the centre, eight slots of 100.25 um, spread evenly in each slot
   * - match pins, west
     - 58 packed near the middle of the edge, y = 1044.1 um to 1129.0 um
     - 58 spread evenly over the middle third, y = 517.4 um to 1021.0 um
   * - edge pins, east
     - 101 packed near the middle of the edge, y = 656.0 um to 877.0 um
     - 101 spread evenly over the middle third, y = 515.3 um to 1023.1 um
   * - status and test pins, south
     - status from x = 835.2 um, test to x = 1701.1 um, ``clk`` and ``rst_n`` at the middle
     - 32 status pins over x = 760.8 um to 1138.1 um, 39 test pins east of the middle up to x = 1548.0 um, ``clk`` and ``rst_n`` at the middle (1151.52 um and 1156.32 um)
   * - feed points, TopMetal1, at y = 1.00 um and at the top edge less 1 um
     - VSS x = 405.22, 1250.66, 2096.10 um; VDD x = 440.22, 1285.66, 2131.10 um
     - VSS x = 367.14, 1136.42, 1905.70 um; VDD x = 402.14, 1171.42, 1940.70 um
   * - ``IDCODE``
     - 0x5C7A5001
     - 0x8C7A5001
   * - function
     - release 1.4's
     - release 2.2's, which is release 1.4's with clock gates, cycle by cycle the same at the ports
   * - power, sustained and virus, typical corner (``make power``)
     - 118.2 mW and 128.9 mW
     - 110.5 mW and 121.6 mW (91.8 mW and 101.7 mW slow, 138.6 mW and 152.3 mW fast)
   * - static IR drop at the virus's power
     - VDD 12.33 mV, VSS 7.36 mV
     - VDD 15.20 mV, VSS 7.48 mV

The pins keep their layers and sizes, Metal2 on the north and south edges and Metal3 on the east and west edges, each on a routing track and at least two tracks from its neighbours.
The supply trunks are 30 um wide, so the chip's TopMetal2 straps land on the same shapes of the abstract as before, at the new positions.
The IR drop is larger than release 1.4's at a lower power, because the same grid feeds more power per area over the smaller outline and the worst point is the open end of a centre rail at the centre's east edge.
The block's part of the chip's IR budget is therefore 15.20 mV at the virus's power, 1.27% of the supply.

Spares and revision cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The spares follow release 2.1's rule on release 1.5's own placement: 600 spares in 100 clusters, ``spare_c000`` to ``spare_c099``, every spare flip-flop clocked by the tree and held in reset.
The revision cells give version 8 (1000).

Views
~~~~~

The views of release 1.5 come from ``make handoff-1.5`` in ``build/release_1.5/eco2/layout/handoff``.
Its abstract check holds the outline to release 1.5's, the ports, their order, direction and use to release 1.4's abstract, and requires a supply shape on each of the six feed points of each rail.

Release 1.6
-----------

Release 1.6 is release 1.5 with two faults mended, built anew from synthesis (Specification, Release 1.6), and it takes release 1.5's place in the chip without a floorplan change.
Its outline, ports, pins (shape and place), feed points and trunks are release 1.5's: ``make r16-pins-check`` holds every pin of the filled layout to the table taken from release 1.5's layout, and ``make handoff-1.6`` holds its abstract to release 1.5's outline and to a supply shape on each feed point.

.. list-table:: Release 1.5 and release 1.6 at the chip
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.5
     - release 1.6
   * - ``IDCODE``
     - 0x8C7A5001
     - 0x9C7A5001
   * - one domain's edges in consecutive cycles
     - the first three of a run, later ones late
     - one edge a cycle, however long the run (Interface, Head window)
   * - the other domain's reset
     - seen at once
     - sampled by two flip-flops of the reading clock, acting from the third edge (Interface, Resets)
   * - power, sustained and virus, typical corner (``make r16-power``)
     - 110.5 mW and 121.6 mW
     - 111.9 mW and 124.0 mW (92.9 mW and 103.7 mW slow, 140.2 mW and 155.2 mW fast)
   * - static IR drop of the block
     - VDD 15.20 mV, VSS 7.48 mV, at the whole virus run's 113.5 mW
     - VDD 14.05 mV, VSS 8.44 mV, at the virus's own 124.5 mW

The block's part of the chip's IR budget is 14.05 mV at the virus's power, 1.17% of the supply, and 1.46% at 1.25 times that power, which leaves 0.54% (6.44 mV) of the 2% to the chip's grid.
The grid's current density is within the kit's limits at 1.25 times the virus's power, the follow-pin rails at most 0.471 of the limit by the rail model (release notes, Sign-off outcome).
A ``rst_n`` or ``trst_n`` of the chip must still last at least 150 ns, and ``tck`` may stay stopped while ``trst_n`` is held low.

Spares and revision cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The spares follow release 2.1's rule on release 1.6's own placement: 654 spares in 109 clusters, every spare flip-flop clocked by the tree and held in reset.
The revision cells give version 9 (1001).

Views
~~~~~

The views of release 1.6 come from ``make handoff-1.6`` in ``build/release_1.6/eco2/layout/handoff``.

Release 2.3
-----------

Release 2.3 is release 2.2 with release 1.6's two mends, built anew from synthesis (Specification, Release 2.3), and it takes release 2.2's place in the chip without a floorplan change.
A chip at 160 MHz should take release 2.3, and a chip at 140 MHz release 1.4 in release 1.4's slot or release 1.6 in the smaller one.
Its outline, ports, pins (shape and place), feed points and trunks are release 2.2's: ``make r23-pins-check`` holds every pin of the filled layout to the table of release 2.2's pins, and ``make handoff-2.3`` holds its abstract to release 2.2's outline and to a supply shape on each feed point.
Its SRAMs stand at release 2.2's places and orientations, which ``scripts/check_floorplan.py --macros-from`` found on run r23-2's layout against release 1.2's layout, whose places releases 2.0 to 2.2 keep; ``make release`` does not repeat that check, because it builds no earlier layout.

.. list-table:: Release 2.2 and release 2.3 at the chip
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 2.2
     - release 2.3
   * - ``IDCODE``
     - 0x7C7A5001
     - 0xAC7A5001
   * - one domain's edges in consecutive cycles
     - the first three of a run, later ones late
     - one edge a cycle, however long the run (Interface, Head window)
   * - the other domain's reset
     - seen at once
     - sampled by two flip-flops of the reading clock, acting from the third edge (Interface, Resets)
   * - power, sustained and virus, typical corner (``make r23-power``)
     - 126.7 mW and 139.5 mW
     - 127.4 mW and 141.1 mW (105.8 mW and 118.1 mW slow, 159.6 mW and 176.6 mW fast)
   * - static IR drop of the block
     - VDD 11.27 mV, VSS 8.88 mV, at the whole virus run's 130.1 mW
     - VDD 18.04 mV, VSS 11.07 mV, at the virus's own 141.6 mW

The block's part of the chip's IR budget is 18.04 mV at the virus's power, 1.50% of the supply, and 1.88% at 1.25 times that power, which leaves 0.12% (1.45 mV) of the 2% to the chip's grid, against 0.83% left by release 2.2's figure.
The grid's current density is within the kit's limits at 1.25 times the virus's power, the follow-pin rails at most 0.634 of the limit by the rail model.
A ``rst_n`` or ``trst_n`` of the chip must still last at least 150 ns, and ``tck`` may stay stopped while ``trst_n`` is held low.

Spares and revision cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The spares follow release 2.1's rule on release 2.3's own placement: 684 spares in 114 clusters, every spare flip-flop clocked by the tree and held in reset.
The revision cells give version 10 (1010).

Views
~~~~~

The views of release 2.3 come from ``make handoff-2.3`` in ``build/release_2.3/eco2/layout/handoff``.

Limits and what was not checked
-------------------------------

- The views have not been used by a chip-level run, and the chip's LVS has not been run with the physical netlist.
- The clock gates of releases 2.2, 1.5, 1.6 and 2.3 are checked by the bench cases, which see the same ports as with release 2.1's RTL, and the sequential proof of release 2.2's RTL against release 2.1's (``make r22-equivalence``) proves only the timeline, the head windows and the merge tree and stays undecided at the queue's gates.
- The views model functional use only. Shift and the memory test run at the same or a lower clock rate and are timed inside the block by sign-off.
- The power figures are given at three corners (Specification, Power grid and IR drop), and the IR case at the typical corner, as the sign-off takes it. The SRAM power rests on the kit's single access energy and is an estimate.
- The IR drop is static and counts no glitch power. The current of each feed point is not given.
- Parasitics of the slow and fast corners are scaled from one typical extraction, not extracted from corner models.
- Release 2.0 keeps setup with the fill grounded at +0.040 ns and skew at 0.570 ns against 0.6 ns with the flow's extraction and 0.624 ns with the sign-off's parasitics of version 1.6d (``runs/grade_160.rst``, ``runs/release_2_1.rst``). Its parasitics and timing views count the fill as their extractor does, as release 1.2's do.
- The hold slack at the SRAM data inputs was +0.024 ns at the fast corner in release 1.0 (run final-1). From release 1.1 on the worst hold slack in the block is +0.081 ns.
- The SRAMs are black boxes to DRC and LVS, as the kit delivers them. The kit's extra DRC rules ran apart on the layouts of releases 1.0 and 1.2 (``make drc-extra-1.0``, ``make drc-extra``).
- The density rules were checked on the block alone, filled (see Density and fill). No density check has run on a chip with the block in it.
- ``tdo`` has no high-impedance state, and the block has no boundary-scan register.
