Grid work: first and final grid
===============================

Both grids were laid out on the same netlist by run final-1, ``make signoff`` from a clean checkout of commit ``b8fbe1c``.
The final grid is the flow's own, and ``make ir-first`` laid out the first grid again with ``GRID_VARIANT=first`` and ran the sign-off's power and IR checks on it.
Both IR runs take the virus run's activity at the typical corner, with every SRAM access at its full energy (run record "SRAM access power"): 121.4 mW on the first grid and 121.6 mW on the final one.
The sources are each grid's own six feed points per rail.

Maps
----

The maps share one colour scale, from 0 to 19.2 mV, which is the specification's limit at the virus's own power (2% at 1.25 times that power).

.. list-table::
   :header-rows: 1

   * - rail
     - first grid
     - final grid
   * - ``VDD``
     - ``ir_first_grid_vdd.png``
     - ``ir_final_grid_vdd.png``
   * - ``VSS``
     - ``ir_first_grid_vss.png``
     - ``ir_final_grid_vss.png``

Cause and fix
-------------

Trial runs on the layout of commit ``e8dc839`` had shown the first grid at 17.41 mV on ``VDD`` (1.45%), with the worst point in the east strip at mid-height and the rows of the east pin channels at 12 mV to 14 mV, while the centre stayed below 8 mV.
The current of the outer columns reaches the strips and the channel rows across the macros on the 2 um Metal5 straps, after running from the edges on the 10 um feed stripes.
The final grid widens the feed stripes into 30 um trunks and the macro straps to 4 um, and takes every other regular TopMetal1 stripe out of the centre, as derived in the specification (Power grid and IR drop, First and final grid).

The first trials of the final grid (runs grid-E1 and grid-E2) cut the drop to 10.6 mV and 11.1 mV but overflowed global routing at 236 and 255 gcell edges against 23 for the first grid.
The overflow lay along the edges of the trunks on Metal2 to Metal4: the via stacks from the rails were as wide as the 30 um trunks and blocked the lower layers at every row.
The stacks now keep the width of a regular stripe's (``add_pdn_connect -max_columns 5``), which brought the overflow to 6 edges (run grid-E3) and cost 0.9 mV of the worst drop against the full-width stacks (run check-1, 9.38 mV).
Trial E2, with the centre's regular stripes kept, dropped 11.13 mV against 10.59 mV for E1 without them, so the thinner centre costs nothing that the noise between placements does not hide.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - first grid
     - final grid
   * - worst ``VDD`` drop and place
     - 14.56 mV (1.21%), east strip at (2412, 748) um
     - 10.29 mV (0.86%), east strip at (2429, 756) um
   * - worst ``VSS`` drop and place
     - 12.01 mV (1.00%), east strip at (2412, 752) um
     - 8.13 mV (0.68%), centre at (1603, 745) um
   * - mean drop of the cells, ``VDD``
     - 7.60 mV
     - 4.23 mV
   * - limit at the virus's power, and the margin to it
     - 19.2 mV, 4.6 mV
     - 19.2 mV, 8.9 mV (target of the grid 14.4 mV)
   * - TopMetal1 tracks blocked by the grid, centre and pin channels
     - 22.3% and 23.7%
     - 15.4% and 27.1%
   * - Metal5 tracks blocked by the grid, centre and pin channels
     - 1.4% and 1.4%
     - 0.6% and 1.1%
   * - TopMetal1 and Metal5 tracks used by signal wires, centre
     - 4.8% and 9.4%
     - 4.2% and 9.4%
   * - global-route overflow, first pass and after repair (gcell edges)
     - 22 and 14
     - 6 and 7
   * - setup WNS, slow corner: ``func``, ``shift``, ``mbist`` (TNS 0 in each)
     - +0.358, +1.417, +0.358 ns
     - +0.570, +1.597, +0.570 ns
   * - hold WNS, fast corner: ``func``, ``shift``, ``mbist`` (TNS 0 in each)
     - +0.045, +0.045, +0.045 ns
     - +0.024, +0.024, +0.024 ns

Track shares come from ``scripts/grid_tracks.py`` on the routed DEF of each grid, where a track counts as blocked where a grid shape or via pad lies within a signal wire's clearance of it.
The slack of the first grid is from the sign-off's slack check on its layout (``signoff run build/first_grid/crumhorn_tmu.toml --only slack``), that of the final grid from run final-1.
Every mode met setup and hold, so each TNS is 0.

Not checked
-----------

The first grid's layout was not taken through DRC, LVS or the other sign-off checks, since it is only the reference of the map.
The maps are static and count no glitch power, as the sign-off's power check notes.
The hold slack of the final grid, +0.024 ns at the SRAM data inputs of domain 7, is thinner than the first grid's +0.045 ns; both are positive in every mode and corner.
