First pass to GDS
=================

The placed block of commit ``038d2c1`` went through scan stitching, the clock tree, timing and hold repair, routing and fill to GDS in about three minutes on eight threads, and the whole sign-off ran on the result.

Flow
----

The scan stage stitched 16 chains of 457 and 458 flip-flops by location, with ``scan_en`` on a tree of 1,358 buffers.
The clock tree is a trunk of 24 ``sg13g2_buf_16`` on Metal5 and TopMetal1 from the south-centre pin to 17 taps at the channel heights, with 32 balance cells ahead of the early taps and 1,569 buffers below the taps.
Hold repair added 1,410 cells, 1,053 after the tree and 357 after global route, almost all on the flop-driven SRAM inputs.

.. list-table::
   :header-rows: 1

   * - after
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - hold TNS (ns)
   * - global placement, ideal clocks
     - +0.578
     - -0.267
     - -87.9
   * - clock tree and repair
     - +0.716
     - +0.100
     - 0
   * - global route, before repair
     - +0.764
     - -0.091
     - -2.16
   * - detailed route, extracted
     - +0.793
     - +0.063
     - 0

Global route ended with 13 gcell edges over by one track each, all with free tracks nearby, around the merge tree.
Detailed routing left no violation, no open and no antenna fault, with 3.12 m of signal wire.
``clk`` reached its 7,346 register and macro clock pins in 1.750 to 2.131 ns at the slow corner (skew 0.381 ns) and 0.756 to 0.910 ns at the fast corner (``make clock-tree``), inside the 3.0 ns and 0.6 ns limits.

Sign-off
--------

The first whole run failed two checks.

::

   FAIL  crossings    2 of 4 items passed
        fail unlisted/func: 26 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.second_stage (clk), ...
   FAIL  slack        59 of 60 items passed
        fail recovery/shift/slow_1p08V_125C: -1.4593 ns (at least 0), rst_n to g_domain[4].u_domain.u_head_window.g_entry[1].marker[55]$_DFF_PP0_/RESET_B; 2464 of 7383 endpoints miss

The crossings were the five structures of the design (the request and done synchronizers, both reset pins, the core reset into the TAP, and the held pass bits), and they are now listed with their schemes.

In shift mode ``test_mode`` bypasses the reset synchronizer, so ``rst_n`` drives every ``clk`` reset pin through a tree of 6.3 ns.
Its bound of one core period also counted the 2.05 ns clock arrival of the register that served as reference for the input delay.
A first fix timed ``rst_n`` in shift mode like the other inputs at 40% of the 40 ns period, which passed recovery but left the paths from ``rst_n`` into the held TAP without a bound.
The reset inputs now count their delay from the clock edge at the pin, so the bound covers the tree alone, and slack, sdc, constrained and exceptions pass in every mode and corner (timing run of commit ``351779d``: worst setup +0.595 ns, the shift-mode reset tree, worst hold +0.047 ns).

Every other check that had finished passed: lock, design, size (30,324 of 64,000 cells), structure, equiv, rtl, bench, coverage, mutants, gatesim, placement, macros, grid, antenna, routing, parasitics, electrical, corners, clocks, power, ir and lvs.

Power and IR
------------

``make power`` simulated both workloads on the final netlist over 16 us and read their activity, every pin annotated, into one analysis at the typical corner.

.. list-table::
   :header-rows: 1

   * - run
     - total (mW)
     - clock (mW)
     - macros (mW)
   * - ``+test=virus``
     - 84.8
     - 15.4
     - 34.7
   * - ``+test=sustained``
     - 77.2
     - 15.4
     - 34.2

The static drop of the virus on the first grid, fed at the six points of each rail, is 9.37 mV on VDD (0.78%) and 9.34 mV on VSS, against the limit of 1.6% (19.2 mV).
The worst point lies at the east edge of the centre at mid-height (``ir_first_grid_vdd.png``, ``ir_first_grid_vss.png``).
The plan estimated 140 to 170 mW and 12 to 16 mV, so the SRAMs draw about half the estimate and the first grid already meets the limit with 9.8 mV to spare.

The kit's DRC deck found no violation in the GDS (check drc, 3 of 3 items, after 2 hours 3 minutes, most of it in the deck's extra rules on one core each).
The verdict lines of the run are in ``signoff_full1.txt``.
Not done in this pass: the grid work that the plan foresees, a final grid designed from this map and the congestion map.

Worst paths
-----------

The sign-off folder of this run was emptied by the runs that followed, so its five worst setup and hold paths cannot be listed; the records of runs full-2 and final-1 list theirs.
