Integration
===========

Crumhorn-TMU is delivered to the chip as a hard block with a complete power grid up to TopMetal1.
It takes vectors from the pattern sequencer on its north edge, drives edges to the pin electronics on its east edge, exchanges match events with the compare logic on its west edge, and has its clock, reset, test and status ports on its south edge.
The behaviour at the ports is specified in ``doc/interface.rst``, and the derivation of the sizes and budgets below is in ``doc/specification.rst``.

The outline, pin positions and power figures below are planned values.
The first placement of the block fixes the outline and pins, and the hand-off LEF is the reference for them.

Outline and pins
----------------

The die is a rectangle of about 2568 um by 1712 um (3:2, estimate until the first placement).
The block uses Metal1 to TopMetal1 and has no shapes on TopMetal2.

.. list-table:: Pin sides (planned)
   :header-rows: 1
   :widths: 14 56 30

   * - side
     - ports
     - position
   * - north
     - ``vec_valid``, ``vec_ready``, ``vec_data``
     - over the centre of the edge, domains 0 to 3 from the west and 4 to 7 from the east
   * - east
     - ``edge_*``
     - middle third of the edge
   * - west
     - ``match_*``
     - middle third of the edge
   * - south
     - ``clk``, ``rst_n``, ``status_*``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` and ``rst_n`` at the middle, status west and test ports east of them

Pins on the north and south edges are on Metal2, and those on the east and west edges on Metal3.

Power
-----

The chip feeds each rail at six taps on TopMetal1, where its TopMetal2 straps land.
Three taps of each rail lie on the north edge and three on the south edge, near one sixth, one half and five sixths of the die width (x of about 428 um, 1284 um and 2140 um).
At each of these columns the ``VSS`` tap lies west of the ``VDD`` tap.
The hand-off LEF gives the exact tap shapes.

TopMetal2 is reserved for the chip, which may route over the whole block on it.
The chip's straps must cover the taps and drop TopVia2 onto them at both edges, because each trunk of the block is fed from both ends.
The SRAM array supply (``VDDARRAY``) joins ``VDD`` inside the block.

The block's static IR limit is 2% per rail at 1.25 times the power of the virus run, counted from its taps.
The drop of the chip's grid above the taps adds to it and is the chip's share.
The virus run is estimated at 140 mW to 170 mW at the typical corner, which is up to 142 mA per rail, and the middle tap column carries the largest part of it, up to 65 mA (estimates).

Clock and reset
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - port
     - requirement
   * - ``clk``
     - 140 MHz in functional use and during the memory test, 25 MHz during scan shift. Insertion delay inside the block is at most 3.0 ns (budget 2.5 ns at the slow corner) and skew at most 0.6 ns. The chip balances the clocks of the sequencer, the pin electronics and the compare logic to the block's insertion delay, which the Liberty view carries.
   * - ``rst_n``
     - Active low, asserts asynchronously, low for at least 150 ns. Its release is synchronized inside the block and may come at any time.
   * - ``tck``
     - 20 MHz, asynchronous to ``clk``, in every mode.
   * - ``trst_n``
     - Active low, asserts asynchronously, low for at least 150 ns, and held low during scan shift.

The port budgets count from the mean arrival of ``clk`` at the block's port registers.

Pattern sequencer
-----------------

The sequencer must follow these rules on each stream.

- Vectors are at least four cycles apart. The block accepts them two cycles apart, but the throughput and the queue sizing assume four.
- An offered word keeps ``vec_valid`` and its data unchanged until it is accepted.
- After reset and after a memory test all domains are parked, and the sequencer starts with a match event that names the domains it uses.
- The first vector of a new pattern is offered in cycle 4 or later, counted from the match event in cycle 0.
- A word still held at the port during a match event is taken in the drain cycles and discarded, and the sequencer drops it from the old pattern.
- Global configuration registers (``RESTART_LEAD``, ``NOW_LOAD``) are written only on stream 0 and only after domain 0 has been started.
- Domain phases are spread so that no more than four edge groups fall in one cycle.

The sequencer learns of a restart from the match event itself.
The chip therefore delivers ``match_valid`` and ``match_domains`` to the sequencer in the same cycle as to the block.

Signal budgets
--------------

.. list-table:: External budgets at the block's pins
   :header-rows: 1
   :widths: 40 16 44

   * - ports
     - budget
     - meaning for the chip
   * - ``vec_valid``, ``vec_data``
     - 2.9 ns
     - valid at the pins 2.9 ns after the clock edge
   * - ``vec_ready``
     - 2.9 ns
     - 2.9 ns from the pins to the sequencer's registers
   * - ``edge_*``
     - 3.2 ns
     - 3.2 ns from the pins to the pin electronics
   * - ``status_*``
     - 3.6 ns
     - 3.6 ns from the pins to their receivers
   * - ``match_valid``, ``match_domains``
     - 65%, 4.642 ns
     - valid at the pins 4.642 ns after the clock edge
   * - ``match_restart``, ``match_timestamp``
     - 65%, 4.642 ns
     - 4.642 ns from the pins to the compare logic
   * - ``tms``, ``tdi``
     - 20 ns of ``tck``
     - valid 20 ns after the rising edge of ``tck``
   * - ``tdo``
     - 15 ns of ``tck``
     - 15 ns from the pin to the receiver, which samples on the rising edge
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 40% of the shift clock
     - 16 ns at 25 MHz

The match interface leaves the compare logic, which sits across the die, 65% of the cycle in each direction, and the block uses the remaining 2.5 ns for its side.
The block meets its budgets with minimum external delays of 0.
Its inputs may therefore change from the clock edge on, and its outputs do not change before the clock edge.
Each input is assumed to be driven like ``sg13g2_buf_4`` and each output to be loaded with at most 20 fF, so longer chip wires need a buffer near the pin.

Test interface
--------------

Scan uses 16 chains of about 500 flip-flops each (estimate), balanced to within one flip-flop, from ``scan_in[15:0]`` to ``scan_out[15:0]``.
During shift ``test_mode`` and ``scan_en`` are 1, ``clk`` runs at 25 MHz, ``rst_n`` is held high and ``trst_n`` is held low.
During capture ``scan_en`` is 0 and ``test_mode`` stays 1, and ``rst_n`` then acts directly on the flip-flops.
``test_mode`` is static and is 0 in functional use and during the memory test.
The ``tck`` domain and the SRAMs are not on the chains.

The test access port follows IEEE 1149.1 with a 4-bit instruction register and no boundary-scan register, and its instructions are listed in ``doc/interface.rst``.
``tdo`` has no high-impedance state, so a chip that shares ``tdo`` with other controllers selects it outside the block.
A memory test of all 16 SRAMs runs as follows.

1. Shift ``MBIST_START`` into the instruction register and update the data register with 1.
2. Read ``MBIST_STATUS`` until ``busy`` is 0 and ``done`` is 1. A request made during ``rst_n`` or during a test sets ``refused`` instead.
3. Read the 16 ``pass`` bits, one per macro, two per domain.
4. Restart the domains with a match event, since the test leaves them parked.

Hand-off views
--------------

``make handoff`` builds the views of the routed block into ``build/handoff/`` from the final database in ``build/finish/``.
It then reads the views back in a fresh run of the layout tool and compares their pins with the ports of the netlist and the pins of the routed block, and it compares the GDS byte for byte with the final layout.
It fails on any mismatch, and otherwise writes ``build/handoff/views.txt`` with the size of each file and what was checked.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - files
     - content
   * - ``crumhorn_tmu.gds``
     - copy of the final layout with the SRAM and cell layouts merged, Metal1 to TopMetal1
   * - ``crumhorn_tmu.v``
     - final Verilog netlist with the scan chains stitched, without fill cells and supply ports
   * - ``crumhorn_tmu.lef``
     - abstract with the outline, the signal pins, the supply pins ``VDD`` and ``VSS`` on their TopMetal1 taps, and an obstruction over the block on each layer from Metal1 to TopMetal1
   * - ``crumhorn_tmu_slow_1p08V_125C.lib``, ``crumhorn_tmu_typ_1p20V_25C.lib``, ``crumhorn_tmu_fast_1p32V_m40C.lib``
     - timing model of the block in functional use at each corner, with the insertion delay of ``clk`` and ``tck``
   * - ``crumhorn_tmu_slow_1p08V_125C.spef``, ``crumhorn_tmu_typ_1p20V_25C.spef``, ``crumhorn_tmu_fast_1p32V_m40C.spef``
     - parasitics of the routed block at each corner
   * - ``crumhorn_tmu_func.sdc``, ``crumhorn_tmu_shift.sdc``, ``crumhorn_tmu_mbist.sdc``
     - constraints of each mode as the timer holds them once the clock tree is built

The parasitics are extracted with the OpenRCX rules of the IHP SG13G2 platform (``rcx_patterns.rules``, the same file as the kit's ``IHP_rcx_patterns.rules``).
These rules hold one typical model, which gives the typical file.
The slow file (maximum RC) and the fast file (minimum RC) scale every capacitance by 1.12 and 0.88 through their ``*C_UNIT`` line, as the sign-off extraction does.
Resistance is the same in all three, with the via resistances of the technology LEF.

The SDC files are written by the timer rather than copied from ``constraints/``.
The committed files compute the reference of each port budget from the block's clock arrivals with a procedure of the sign-off installation, so they can only be read beside the routed block and that installation.
The written files hold the same clocks, budgets, exceptions, derates and case analysis with every value resolved.
Each input and output delay counts from a register clock pin inside the block (``-reference_pin``), and every name matches ``crumhorn_tmu.v``.

Each Liberty view is written in a run of the layout tool with only its own corner's libraries and parasitics loaded, because with several corners loaded every view takes the slow corner's delays.
The check therefore requires the insertion delay and the minimum period of ``clk`` to fall from the slow view to the fast one.
The views are written from ``crumhorn_tmu_func.sdc`` without its ``set_driving_cell`` lines, since the timing model would otherwise add the clock port's driver to every arc.
They carry the block's 5% OCV derates.
Paths between ``clk`` and ``tck`` stay inside the block and do not appear in the views.
The SRAM has no Liberty view at -40 C, so its -55 C view stands in at the fast corner.

The power reports and IR maps are built by their own targets.
``make power`` writes ``build/power/power.tsv`` for the sustained run (``+test=sustained``) and the virus run (``+test=virus``), and ``make ir-maps`` writes the static IR map of each rail (``VDD.png``, ``VSS.png``) and ``summary.txt`` into ``build/irmap/`` from the sign-off run of the virus.
